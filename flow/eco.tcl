# ============================================================================
# eco.tcl : last setup, slew and hold repairs on the routed tile
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/6_final.odb

set session_corners {SS FF}
read_corner_libraries $session_corners

# Port delays keep their reference pins here, as in sign-off, because the
# parasitics come from the SPEF and are not estimated again.
set ::SIGNOFF_MODE impl
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $repair_dont_use

# The SPEF of the finish stage, since an extraction in this session would
# drop the router's patches before the detailed route
foreach corner $session_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

set block [ord::get_db_block]

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# Setup as in func, hold at both corners with the scan controls free
proc misses {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [list $setup $total $hold [slew_violations]]
}

set before_misses [misses]
puts "before the ECO: setup, total, hold, slew violations: $before_misses"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation] [signal_nets $inst]]
}

remove_fillers
global_route -start_incremental

# Setup by threshold voltage, as after the tree
set_case_analysis 0 [get_ports {scan_en test_mode}]
set swapped_total 0
for {set round 0} {$round < 3} {incr round} {
  set slow_cells {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $cts_setup_margin_ps} {
      lappend slow_cells [sta::sta_to_db_inst [$pin instance]]
    }
  }
  set swapped 0
  foreach inst [lsort -unique $slow_cells] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
    if {!$clock_cell && $twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  incr swapped_total $swapped
  puts "threshold round $round: $swapped cells to SLVT, worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  if {$swapped == 0} {
    break
  }
}

unset_case_analysis [get_ports {scan_en test_mode}]

# The SE pins of tile-r5 read 88 ps on estimated wires and 322 ps extracted,
# so slew is repaired here on the extracted wires.
repair_design -slew_margin 10

# Paths still short after the swaps run through SLVT cells already (a wake_
# input to the issue register missed by 2 to 3 ps in tile-r12 and tile-r13),
# so they take larger cells. Sizing alone adds no cell to the routed tile.
# It follows the slew repair, whose global-route trees do not follow the
# pins of a resized cell, and comes before the hold cells.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_size_down -max_passes 10
puts "sizing: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold, with the chain on a pin whose setup slack allows it
set hold_prefix eco_hold
set hold_parasitics spef
source $flow_dir/hold_cells.tcl

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

# Only new and resized cells move. A threshold swap keeps the footprint and
# the pins, so its wires stay.
set unchanged {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] width location nets
    if {$width == [[$inst getMaster] getWidth] && $location eq [$inst getLocation] &&
        $nets eq [signal_nets $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
      }
      continue
    }
  }
  lappend touched {*}[signal_nets $inst]
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend touched {*}[lindex $record 2]
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Cells that legalization moved count as touched too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend touched {*}[signal_nets $inst]
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental

detailed_route \
  -output_drc $report_dir/7_eco_drc.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "the tile has unrouted nets after the ECO"
}
set markers [regexp -all -line {^violation type} [exec cat $report_dir/7_eco_drc.rpt]]

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

set all_fill_cells {}
foreach flavor {L SL R} {
  foreach cell $fill_cells {
    lappend all_fill_cells [regsub {_L$} $cell "_$flavor"]
  }
}
filler_placement $all_fill_cells
check_placement -verbose
global_connect

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_eco.spef
foreach corner $session_corners {
  read_spef -corner $corner $build_dir/7_eco.spef
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_dir/stream_gds.py $level $build_dir/7_eco.def $layer_properties \
  [join [concat $tech_lef $cell_lefs]] [join $cell_gds] $build_dir/7_eco.gds 2>@1]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set after_misses [misses]
set summary [open $report_dir/7_eco.txt w]
puts $summary [format "%-34s %10s %10s" "" before after]
foreach title {"setup WNS at SS, func, ps" "setup TNS at SS, func, ps" "hold WNS at SS and FF, ps" "slew violations"} \
    first $before_misses second $after_misses {
  puts $summary [format "%-34s %10.1f %10.1f" $title $first $second]
}
puts $summary [format "%-34s %10d" "cells swapped to SLVT" $swapped_total]
puts $summary [format "%-34s %10d" "hold cells inserted" $inserted]
puts $summary [format "%-34s %10d" "nets routed again" [llength $touched]]
puts $summary [format "%-34s %10d" "router violations" $markers]
close $summary
puts [exec cat $report_dir/7_eco.txt]

if {$markers > 0} {
  error "the ECO's detailed route left $markers violations"
}
