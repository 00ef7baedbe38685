# ============================================================================
# cts.tcl : clock tree and design repair at SS
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/4_place.odb

set session_corners SS
read_timing_libraries SS

set ::SIGNOFF_MODE impl
foreach sdc $sdc_files {
  read_sdc $sdc
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Dummy loads are left out, because the tree builder finds no master for
# the inverter it picks from the multi-corner libraries (CTS-0118).
clock_tree_synthesis \
  -root_buf $cts_buffer \
  -buf_list $cts_buffer \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Port delays now count from the tree's mean arrival
source $flow_dir/fixed_budgets.tcl

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
repair_design

estimate_parasitics -placement
# Setup is not repaired after the tree. repair_timing -setup stalled in its
# first iteration for over 10 minutes, with one corner or two, with the
# clock gates' enable paths (200 ps short) at the head of its list.

# ----------------------------------------------------------------------------
# Legalize and save
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/4_1_cts.odb
