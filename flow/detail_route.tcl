# ============================================================================
# detail_route.tcl : detailed route of the tile
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/5_1_grt.odb
read_timing_libraries SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {![grt::have_routes]} {
  error "no global route in 5_1_grt.odb"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -output_maze $build_dir/5_2_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# ASAP7 has no antenna rules, so this reads nothing unless the kit changes
check_antennas -report_file $report_dir/5_2_antennas.rpt

if {![design_is_routed]} {
  error "the tile has unrouted nets"
}

set markers [regexp -all -line {^violation type} [exec cat $report_dir/5_2_route_drc.rpt]]
set summary [open $report_dir/5_2_route.txt w]
puts $summary [format "%-28s %8d" "router violations" $markers]
close $summary
puts "detailed route: $markers violations left"

write_db $build_dir/5_2_route.odb
