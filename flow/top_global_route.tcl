# ============================================================================
# top_global_route.tcl : global route of the top with an overflow stop
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

# The tree's database with the tiles' M6 obstruction on the top
# (top_tile_obstructions.tcl). A placed database so treated can be routed
# too, to judge congestion before the tree.
set source_stage [expr {[info exists ::env(GRT_SOURCE)] ? $::env(GRT_SOURCE) : "5_0_tile_obs"}]
read_db $build_dir/$source_stage.odb
read_timing_libraries SS
read_block_libraries SS

# The tiles must reach the route without their own M6 obstruction, or M7
# over them is halved again
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      error "[$inst getName] still carries its master's M6 obstruction in $source_stage.odb"
    }
  }
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Layers and adjustments
# ----------------------------------------------------------------------------

source $flow_dir/top_route_layers.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Congestion is allowed here only so that its report is written, and any
# overflow then stops the stage.
set congestion_report $report_dir/5_1_congestion.rpt
file delete -force $congestion_report $build_dir/5_1_grt_route.odb $build_dir/5_1_grt_overflow.odb
set congestion_iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 50}]

# The route is timing-driven. In top-r23b the rip-up passes cleared the
# overflow by detouring nets round the strip's crowded band at x = 410 to
# 450 um, critical ones too: a 90 um repeater net of the steering select
# took about 580 um of route, and the route read -485.4 ps against -54.1
# ps on the placement estimate. The worst tenth of the nets by slack (from
# the placement estimate, read here first) keep their short routes during
# the rip-up passes, and the layer assignment weighs wire resistance, so
# that long nets go up to M5 to M7.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement
set critical_nets [expr {[info exists ::env(GRT_CRITICAL_PCT)] ? $::env(GRT_CRITICAL_PCT) : 10}]
global_route -congestion_report_file $congestion_report -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -congestion_report_iter_step 5 \
  -critical_nets_percentage $critical_nets -resistance_aware

set markers 0
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  set markers [regexp -all -line {^violation type} [exec cat $congestion_report]]
}

# Slew and capacitance are repaired on this route's parasitics by the next
# stage (top_grt_repair.tcl), in a session of its own.

# ----------------------------------------------------------------------------
# Timing on the global route
# ----------------------------------------------------------------------------

# The placement estimate gives every signal wire the platform's mean
# resistance (32 ohm/um), while the top's long wires go to M5 to M7 (12 to
# 19 ohm/um). The global route's layers are read here, before any detailed
# route, whether or not the route overflows.
estimate_parasitics -global_routing

set timing_file $report_dir/5_1_grt_timing.txt
set timing [open $timing_file w]
puts $timing [format "%-28s %s" "mode" "func, SS, global route parasitics"]
puts $timing [format "%-28s %10.1f ps" "worst negative slack" [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
puts $timing [format "%-28s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $timing [format "%-28s %10.1f ps" "worst hold slack, SS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $timing
report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $timing_file
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -violators >> $timing_file
puts [exec head -4 $timing_file]

set summary [open $report_dir/5_1_grt.txt w]
puts $summary [format "%-28s %s" "source stage" $source_stage]
puts $summary [format "%-28s %s" "top layer" $route_top_layer]
puts $summary [format "%-28s %s" "layer adjustments" $top_route_adjustments]
puts $summary [format "%-28s %8d" "congestion markers" $markers]
puts $summary [format "%-28s %8d" "slew pins" [sta::max_slew_violation_count]]
puts $summary [format "%-28s %8d" "cap pins" [sta::max_capacitance_violation_count]]
close $summary

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

proc outline_line {kind box} {
  return "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

# An overflowing route is mapped and kept under its own name
if {$markers > 0} {
  set block [ord::get_db_block]
  set outline [open $report_dir/5_1_outline.txt w]
  puts $outline [outline_line die [$block getDieArea]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $outline [outline_line tile [$inst getBBox]]
    }
  }
  puts $outline [outline_line notch [[lindex [$block getObstructions] 0] getBBox]]
  close $outline

  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  puts [exec $python $flow_dir/congestion_map.py $report_dir/5_1_outline.txt $congestion_report \
    $report_dir/5_1_congestion.png 2>@1]

  source $flow_dir/congestion_nets.tcl
  congestion_nets $congestion_report $report_dir/5_1_congestion_nets.txt
  puts [exec head -12 $report_dir/5_1_congestion_nets.txt]
  write_db $build_dir/5_1_grt_overflow.odb
  error "global route overflows, $markers congestion markers in $congestion_report"
}

write_db $build_dir/5_1_grt_route.odb
