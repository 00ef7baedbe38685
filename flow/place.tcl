# ============================================================================
# place.tcl : repair at SS and detailed placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/4_2_scan_stitch.odb
read_timing_libraries SS
read_block_libraries SS

# Scan controls stay free here, so repair sees functional and shift paths
set ::SIGNOFF_MODE impl
foreach sdc $sdc_files {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Parasitics and cell choice
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform's clock wire estimate is far above M5, where the tree will run
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

# The constant inputs left after stitching get local ties
set tie_cell [lindex $tie_low 0]
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -max_fanout 16 $tie_library/$tie_cell/[lindex $tie_low 1]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# At the top, repair left the resolve and steering paths about 22 cells deep
# in LVT with 0.3% SLVT (top-r8), so the cells on paths within the margin
# take their SLVT twins and repair then sizes what is left. The top's SDC
# already holds test_mode in impl mode, so only scan_en is held here.
if {$level eq "sched_top"} {
  source [file join [file dirname [info script]] vt_swap.tcl]
  swap_lvt_on_slow_paths $cts_setup_margin_ps 4 [expr {$slvt_share_limit - 0.05}] scan_en
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Buffers keep a site free on each side in the tile. Repair stacked about
# fifteen wake-tag repeaters against one rail between two M5 straps, the
# tile's worst static drop (tile-r12, 0.409% against 0.4%).
if {$level eq "sched_tile"} {
  set buffer_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match BUF* [$master getName]]} {
        lappend buffer_masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $buffer_masters -left 1 -right 1
}
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and ties join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/4_place.odb
