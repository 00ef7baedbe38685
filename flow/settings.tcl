# ============================================================================
# settings.tcl : flow settings by level and stage
# ============================================================================

# ----------------------------------------------------------------------------
# Run environment
# ----------------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sched_tile"}]
if {$level ni {sched_tile sched_top}} {
  error "unknown LEVEL $level"
}

set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_root/build/$level"}]
set report_dir  $build_dir/reports
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
file mkdir $report_dir

# Both levels reuse the shared wrappers in rtl/, whatever the RTL folder
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$project_root/rtl"}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lib_cache    $build_dir/lib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set site       asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Liberty of one corner (SS or FF) and flavor (L, SL, R), unpacked once
# because ABC reads no compressed Liberty
proc liberty_files {corner flavor {groups {AO INVBUF OA SEQ SIMPLE}}} {
  set vt [dict get {L LVT SL SLVT R RVT} $flavor]
  file mkdir $::lib_cache
  set files {}
  foreach group $groups {
    set source [lindex [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    set target $::lib_cache/[file rootname [file tail $source]]
    if {[file extension $source] ne ".gz"} {
      set target $::lib_cache/[file tail $source]
    }
    if {![file exists $target]} {
      if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $target.part
      } else {
        file copy -force $source $target.part
      }
      file rename -force $target.part $target
    }
    lappend files $target
  }
  return $files
}

# LVT is the main flavor and SLVT serves repair. Only the RVT sequential
# library is read, for the instantiated clock gate.
proc corner_libraries {corner} {
  return [concat \
    [liberty_files $corner L] \
    [liberty_files $corner SL] \
    [liberty_files $corner R SEQ]]
}

proc read_timing_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

# Several corners in one session, for setup repair at SS and hold at FF
proc read_corner_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
    if {$::level eq "sched_top"} {
      read_liberty -corner $corner $::tile_build_dir/sched_tile_[string tolower $corner].lib
    }
  }
}

# The top reads the placed tile's abstract, one Liberty file a corner
set tile_build_dir [expr {[info exists ::env(TILE_BUILD_DIR)] ? $::env(TILE_BUILD_DIR) : "$project_root/build/sched_tile"}]

proc read_block_libraries {corner} {
  if {$::level eq "sched_top"} {
    read_liberty $::tile_build_dir/sched_tile_[string tolower $corner].lib
  }
}

# ----------------------------------------------------------------------------
# Design by level
# ----------------------------------------------------------------------------

set shared_rtl [list \
  $project_root/rtl/sched_pkg.sv \
  $project_root/rtl/clock_gate.sv \
  $project_root/rtl/reset_sync.sv]

set tile_rtl [concat $shared_rtl [lsort [glob -nocomplain $rtl_dir/tile_*.sv]] $rtl_dir/sched_tile.sv]

# The top reads the tile as a black box of its own ports
if {$level eq "sched_tile"} {
  set rtl_files $tile_rtl
  set blackbox_rtl {}
} else {
  set rtl_files [concat $shared_rtl [lsort [glob -nocomplain $rtl_dir/top_*.sv]] $rtl_dir/sched_top.sv]
  set blackbox_rtl [list sched_tile $tile_rtl]
}

set sdc_files [list \
  $project_root/constraints/$level.sdc \
  $project_root/constraints/${level}_scan.sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps 1000
set synth_dont_use  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set tie_high        {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization 0.52

# The tile outline is frozen from the frozen netlist (floorplan
# specification, section 2.5): the core that the cells of run tile-r8 fill
# to 52% after the tree, at the planned aspect ratio of 145 to 57, on the
# row and site grid. Earlier runs sized the core from each synthesized
# netlist with a growth allowance of 0.27.
set tile_core_width    175.770
set tile_core_height   68.850
set core_margin        1.08

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_halo             {2 2}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer [dict get {sched_tile M6 sched_top M9} $level]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains of each clock in this order, numbered from the level's first own
# chain. The top's first 32 scan ports belong to the tiles.
set scan_chains      [dict get {sched_tile {clk 4} sched_top {clk 12 axi_clk 1}} $level]
set scan_first_chain [dict get {sched_tile 0 sched_top 32} $level]

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer  [dict get {sched_tile M6 sched_top M7} $level]
set place_density      0.62
set place_routability  [dict get {sched_tile 1 sched_top 0} $level]
set repair_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* ICG* SDFL*}
set setup_margin_ps    0
set slvt_share_limit   0.35

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffer     BUFx12_ASAP7_75t_L
set repair_corners {SS FF}

# Hold is repaired at FF with a margin for the 4 to 6 ps that flat timing
# of the top reads worse inside a block than the block alone.
set hold_margin_ps  10
set cts_setup_margin_ps 10

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set global_route_adjustment 0.25
set fill_cells [list \
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]
set extraction_rules $platform_dir/rcx_patterns.rules
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set layer_properties $platform_dir/KLayout/asap7.lyt
