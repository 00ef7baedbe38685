# ============================================================================
# top_grt_repair.tcl : slew and capacitance repair on the top's global route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/5_1_grt_route.odb
read_timing_libraries SS
read_block_libraries SS
if {![grt::have_routes]} {
  error "no global route in 5_1_grt_route.odb"
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source $flow_dir/top_route_layers.tcl
set_dont_use $repair_dont_use

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Once the critical nets keep their short routes, other nets take the
# detours: the timing-driven route of top-r23b left 841 pins above the slew
# limit and 28 above the capacitance limit on its parasitics. repair_design
# buffers them, the new cells are legalized, and only the changed nets are
# routed again. In a session of its own on that saved route this left 74
# and 0 in 421 s, with setup at -65.8 ps (from -68.2 ps); hold fell from
# -9.7 to -31.5 ps and is left to the ECO stage. The same steps in the
# route's own session, after its rip-up passes, took 5,250 s on top-r24's
# route and left 1,975 pins above the slew limit and -1,484.9 ps at the
# broadcast copies, so the repair runs here, in a session of its own.
proc route_figures {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -global_routing
set before [route_figures]
puts "before the repair: setup, total, hold, slew pins, cap pins: $before"

set congestion_report $report_dir/5_1b_repair_congestion.rpt
file delete -force $congestion_report $build_dir/5_1_grt.odb
set repair_start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
set repair_seconds [expr {[clock seconds] - $repair_start}]

set markers 0
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  set markers [regexp -all -line {^violation type} [exec cat $congestion_report]]
}

estimate_parasitics -global_routing
set after [route_figures]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing_file $report_dir/5_1b_grt_repair_timing.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $timing_file
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -violators >> $timing_file

set summary [open $report_dir/5_1b_grt_repair.txt w]
puts $summary [format "%-34s %12s %12s" "func, SS, global route parasitics" before after]
foreach title {"worst negative slack, ps" "total negative slack, ps" "worst hold slack, ps"} first [lrange $before 0 2] second [lrange $after 0 2] {
  puts $summary [format "%-34s %12.1f %12.1f" $title $first $second]
}
foreach title {"pins above the slew limit" "pins above the cap limit"} first [lrange $before 3 4] second [lrange $after 3 4] {
  puts $summary [format "%-34s %12d %12d" $title $first $second]
}
puts $summary [format "%-34s %12d" "repair and reroute, s" $repair_seconds]
puts $summary [format "%-34s %12d" "congestion markers" $markers]
close $summary
puts [exec cat $report_dir/5_1b_grt_repair.txt]

if {$markers > 0} {
  write_db $build_dir/5_1_grt_overflow.odb
  error "the repair's incremental route overflows, $markers congestion markers in $congestion_report"
}

write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
