# ============================================================================
# top_detail_route.tcl : detailed route of the top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/5_1_grt.odb
read_timing_libraries SS
read_block_libraries SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {![grt::have_routes]} {
  error "no global route in 5_1_grt.odb"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router takes its layers from set_routing_layers above (this OpenROAD
# refuses -bottom_routing_layer, DRT-0509). Its passes can be capped, because
# a top that is not met is routed once to reach the GDS and views.
# -droute_end_iter names the last pass, counted from 0: DRT_PASSES=1 once
# gave two passes.
set route_passes [expr {[info exists ::env(DRT_PASSES)] ? $::env(DRT_PASSES) : 64}]
if {![string is integer -strict $route_passes] || $route_passes < 1} {
  error "DRT_PASSES must be a whole number of passes, at least 1"
}
file delete -force $report_dir/5_2_route_drc.rpt
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -output_maze $build_dir/5_2_maze.log \
  -droute_end_iter [expr {$route_passes - 1}] \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $report_dir/5_2_antennas.rpt

# The router writes its report also when it leaves no violation, so a
# missing report stops the stage
set markers [regexp -all -line {^violation type} [exec cat $report_dir/5_2_route_drc.rpt]]
set routed [design_is_routed]
set summary [open $report_dir/5_2_route.txt w]
puts $summary [format "%-28s %8d" "router passes allowed" $route_passes]
puts $summary [format "%-28s %8d" "router violations" $markers]
puts $summary [format "%-28s %8s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
close $summary
puts "detailed route: $markers violations left"

write_db $build_dir/5_2_route.odb
if {!$routed} {
  error "the top has unrouted nets"
}
