# ============================================================================
# top_floorplan.tcl : L-shaped top outline, tiles, notch and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set tile_dir [expr {[info exists ::env(TILE_BUILD_DIR)] ? $::env(TILE_BUILD_DIR) : "$project_root/build/sched_tile"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_dir/sched_tile.lef
read_timing_libraries SS
read_liberty $tile_dir/sched_tile_ss.lib
read_verilog $build_dir/1_synth.v
link_design $level

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Round up to the next multiple of a pitch
proc snap_up {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set tile_master [$db findMaster sched_tile]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set channel       10.8
set inner_margin  10.8
set strip_height  [expr {444 * $row_height}]
set east_width    [expr {750 * $site_width}]

set column_step [snap_up [expr {$tile_width + $channel}] $site_width]
set row_step    [snap_up [expr {$tile_height + $channel}] $row_height]

set core_x0    $core_margin
set core_y0    $core_margin
set west_x     $core_x0
set column_a_x [expr {$west_x + $column_step}]
set column_b_x [expr {$column_a_x + $column_step}]
set tile_y0    [expr {$core_y0 + $strip_height}]
set core_x1    [expr {$column_b_x + [snap_up $tile_width $site_width] + $east_width}]
set core_y1    [expr {$tile_y0 + 3 * $row_step + [snap_up $tile_height $row_height]}]
set die_width  [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]

# The notch runs from the inner edges to the north-east corner of the die
set notch_x [expr {$west_x + [snap_up [expr {$tile_width + $inner_margin}] $site_width]}]
set notch_y [expr {$tile_y0 + $row_step + [snap_up [expr {$tile_height + $inner_margin}] $row_height]}]

set die_area   [expr {$die_width * $die_height}]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]

set derivation [open $report_dir/floorplan.txt w]
puts $derivation [format "%-28s %10.3f x %.3f um" "tile" $tile_width $tile_height]
puts $derivation [format "%-28s %10.3f um" "channel across columns" [expr {$column_step - $tile_width}]]
puts $derivation [format "%-28s %10.3f um" "channel within a column" [expr {$row_step - $tile_height}]]
puts $derivation [format "%-28s %10.3f um" "south strip height" $strip_height]
puts $derivation [format "%-28s %10.3f um" "east region width" $east_width]
puts $derivation [format "%-28s %10.3f x %.3f um" "core" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $derivation [format "%-28s %10.3f x %.3f um" "die (bounding box)" $die_width $die_height]
puts $derivation [format "%-28s %10.3f %.3f um" "notch corner" $notch_x $notch_y]
puts $derivation [format "%-28s %10.1f um2" "notch area" $notch_area]
puts $derivation [format "%-28s %10.1f um2" "block area (L)" [expr {$die_area - $notch_area}]]
puts $derivation [format "%-28s %10.1f %%" "notch fraction" [expr {100.0 * $notch_area / $die_area}]]
close $derivation
puts [exec cat $report_dir/floorplan.txt]

initialize_floorplan \
  -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles 4 to 7 stack up the west column, tiles 0 to 3 fill two columns of
# two in the south-east block
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "expected 8 instances of sched_tile, found [llength $tiles]"
}

foreach inst $tiles {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "tile [$inst getName] has no index in its name"
  }
  switch -- [expr {$index / 2}] {
    0       { set x $column_a_x; set row $index }
    1       { set x $column_b_x; set row [expr {$index - 2}] }
    default { set x $west_x;     set row [expr {$index - 4}] }
  }
  place_macro -macro_name [$inst getName] \
    -location [list $x [expr {$tile_y0 + $row * $row_step}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch belongs to the neighbouring register file. It is closed to
# cells on every row and to wires and straps on every metal layer.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
    [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# The row whose upper edge lies on the notch's south edge ends at the notch
# too: its upper rail would run half inside the notch, and the grid builder
# leaves that stretch of rail out, so 31 cells east of the notch corner had
# no VSS (early top IR run on top-r19, PSM-0069).
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[microns [lindex $origin 1]] + $row_height < $notch_y - 1e-6} {
    continue
  }
  set site_count [expr {round(($notch_x - [microns [lindex $origin 0]]) / $site_width)}]
  set name        [$row getName]
  set site_object [$row getSite]
  set orient      [$row getOrient]
  set spacing     [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $site_count $spacing
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) [lindex $tap_halo 0]
set ::env(MACRO_ROWS_HALO_Y) [lindex $tap_halo 1]
source $platform_dir/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Pins on the inner edges
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_property $port name]
    }
  }
  return [lsort -dictionary $names]
}

# Inner-edge pins lie inside the die rectangle, so each is placed on its own
# with its shape ending exactly on the notch edge.
set pin_depth 0.24
proc place_notch_pins {names edge start pitch} {
  global block notch_x notch_y pin_depth pin_layer_horizontal pin_layer_vertical
  set layer [expr {$edge eq "south" ? $pin_layer_vertical : $pin_layer_horizontal}]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [microns $origin]
  set step   [microns $step]
  set position [expr {$origin + $step * round(($start - $origin) / $step)}]
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $position [expr {$notch_y - $pin_depth / 2}]]
      set size     [list 0.024 $pin_depth]
    } else {
      set location [list [expr {$notch_x - $pin_depth / 2}] $position]
      set size     [list $pin_depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

# Issue ports 0 to 3 sit on the south edge of the notch above their own
# column, and ports 4 to 7 on its west edge, lowest first
set issue_pins {}
for {set index 0} {$index < 8} {incr index} {
  set names [list "issue_valid\[$index\]"]
  for {set bit [expr {104 * $index}]} {$bit < 104 * ($index + 1)} {incr bit} {
    lappend names "issue_op\[$bit\]"
  }
  lappend issue_pins $names
}

set south_pitch 0.48
set west_pitch  0.24

# The tile's issue pins are on its east edge, so each column's ports end at
# the column's east edge. Ports from the west end pulled the output buffers
# to the west of the tiles, and the issue nets crossed the tiles, which
# have no horizontal track on the top's layers (top-r15).
foreach {first column_x} [list 0 $column_a_x 2 $column_b_x] {
  set column_pins [concat [lindex $issue_pins $first] [lindex $issue_pins [expr {$first + 1}]]]
  set column_end  [expr {$column_x + $tile_width - 2.0}]
  place_notch_pins $column_pins south [expr {$column_end - [llength $column_pins] * $south_pitch}] $south_pitch
}

set west_pins [concat {*}[lrange $issue_pins 4 7]]
set west_start [expr {$notch_y + ($die_height - $core_margin - $notch_y - [llength $west_pins] * $west_pitch) / 2}]
place_notch_pins $west_pins west $west_start $west_pitch

# Completion tags enter above the east region, nearest the strip
set east_region_x [expr {$column_b_x + [snap_up $tile_width $site_width]}]
place_notch_pins [port_names {cmpl_*}] south [expr {$east_region_x + 2.0}] $south_pitch

# ----------------------------------------------------------------------------
# Pins on the outer edges
# ----------------------------------------------------------------------------

# Clocks and resets enter the south edge where the two arms meet
set corner_x [expr {$west_x + $tile_width + ($column_a_x - $west_x - $tile_width) / 2 - 1.5}]
foreach name {clk axi_clk rst_n axi_rst_n} {
  place_pin -pin_name $name -layer $pin_layer_vertical \
    -location [list $corner_x 0] -pin_size [list 0.024 $pin_depth] \
    -force_to_die_boundary
  set corner_x [expr {$corner_x + 1.0}]
}

set strip_top [expr {$tile_y0 - 1.0}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $core_y0 [expr {$notch_y - 1.0}]] \
  -pin_names [port_names {disp_*}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $core_y0 $strip_top] \
  -pin_names [port_names {s_axi_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_x0 [expr {$west_x + $tile_width - 5.0}]] \
  -pin_names [port_names {scan_* test_mode}]

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/2_floorplan.odb
