# ============================================================================
# global_route.tcl : global route with an overflow stop
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/4_cts.odb
read_timing_libraries SS

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Congestion is allowed here only so that its report is written, and any
# overflow then stops the stage.
set congestion_report $report_dir/5_1_congestion.rpt
file delete -force $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  set markers [regexp -all -line {^violation type} [exec cat $congestion_report]]
  error "global route overflows, $markers congestion markers in $congestion_report"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# Timing is not repaired here. With the tile's libraries loaded, repair after
# the tree stalled in its first iteration, so the last hold repair is left to
# the ECO stage on extracted parasitics.
write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
