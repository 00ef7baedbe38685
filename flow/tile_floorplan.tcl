# ============================================================================
# tile_floorplan.tcl : tile outline, rows, tracks, taps and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_timing_libraries SS
read_verilog $build_dir/1_synth.v
link_design $level

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# The outline is frozen (settings.tcl), and the synthesized utilization is
# reported against it
set core_width  $tile_core_width
set core_height $tile_core_height
foreach {name value pitch} [list width $core_width $site_width height $core_height $row_height] {
  if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
    error "tile core $name $value um is off the grid of $pitch um"
  }
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set derivation [open $report_dir/floorplan.txt w]
puts $derivation [format "%-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $derivation [format "%-28s %10.2f" "target utilization" $target_utilization]
puts $derivation [format "%-28s %10.3f x %.3f um" "core (frozen)" $core_width $core_height]
puts $derivation [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $derivation [format "%-28s %10.1f %%" "synthesized utilization" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $derivation
puts [exec cat $report_dir/floorplan.txt]

initialize_floorplan \
  -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) [lindex $tap_halo 0]
set ::env(MACRO_ROWS_HALO_Y) [lindex $tap_halo 1]
source $platform_dir/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_property $port name]
    }
  }
  return [lsort -dictionary $names]
}

# The south edge faces the top's broadcast and distribution registers
set south_pins [port_names {clk rst_in tile_id* grp_* wake_* issue_wake_*}]
set east_pins  [port_names {issue_valid issue_op*}]
set west_pins  [port_names {scan_* test_mode}]

set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -region right:*  -pin_names $east_pins
set_io_pin_constraint -region left:*   -pin_names $west_pins

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/2_floorplan.odb
