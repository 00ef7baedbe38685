# ============================================================================
# hold_cells.tcl : delay cells in front of hold misses
# ============================================================================

# repair_timing -hold stalled in its first iteration after the tree, so hold
# misses are mended here by delay cells in front of the failing pins. Each
# round reads the misses once, inserts a chain sized by the slack, and times
# again. insert_buffer crashes while it makes up a name, so names are given.
set hold_cell    HB4xp67_ASAP7_75t_L
set hold_cell_ps 20.0
set hold_cell_library [get_name [get_property [lindex [get_lib_cells $hold_cell] 0] library]]
set inserted 0
set hold_prefix [expr {[info exists hold_prefix] ? $hold_prefix : "hold"}]

proc hold_misses {} {
  sta::redirect_string_begin
  report_checks -path_delay min -format end -group_path_count 100000 -slack_max [expr {$::hold_margin_ps}] -digits 2
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack] && [string match */* $pin]} {
      lappend misses $pin $slack
    }
  }
  return $misses
}

for {set round 0} {$round < 4} {incr round} {
  if {[info exists hold_parasitics] && $hold_parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $extraction_rules
  } else {
    estimate_parasitics -placement
  }
  set misses [hold_misses]
  puts "hold round $round: [expr {[llength $misses] / 2}] pins within $hold_margin_ps ps"
  if {[llength $misses] == 0} {
    break
  }
  foreach {pin slack} $misses {
    set cells [expr {max(1, int(ceil(($hold_margin_ps - $slack) / $hold_cell_ps)))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -buffer_cell $hold_cell_library/$hold_cell -load_pins [get_pins $pin] \
        -buffer_name ${hold_prefix}_$inserted -net_name ${hold_prefix}_net_$inserted
      incr inserted
    }
  }
}
puts "hold cells inserted: $inserted"

