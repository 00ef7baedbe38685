# ============================================================================
# report.tcl : timing, area and picture of a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db $build_dir/$stage.odb

# Hold is read at FF too once the tree is built
set tree_built [expr {$stage ne "4_place"}]
if {$tree_built} {
  read_corner_libraries $repair_corners
  set ::clock_tree_built 1
} else {
  read_timing_libraries SS
  read_block_libraries SS
}

set ::SIGNOFF_MODE func
foreach sdc $sdc_files {
  read_sdc $sdc
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {[file exists $build_dir/$stage.spef]} {
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/$stage.spef
  }
} elseif {[string match 5_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing at SS, functional mode
# ----------------------------------------------------------------------------

set timing_file $report_dir/${stage}_timing.txt
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set summary [open $timing_file w]
puts $summary [format "%-28s %s" "mode" "func, SS, 5% OCV, 30 ps setup uncertainty"]
puts $summary [format "%-28s %10.1f ps" "worst negative slack" [expr {min(0.0, $worst_slack)}]]
puts $summary [format "%-28s %10.1f ps" "total negative slack" $total_slack]
if {$tree_built} {
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $summary [format "%-28s %10.1f ps" "worst hold slack, SS and FF" $hold_slack]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 >> $timing_file
report_checks -path_delay max -group_path_count 100 -format end >> $timing_file

set register_clock_pins [all_registers -clock_pins]
set register_data_pins  [all_registers -data_pins]
foreach {title from to} [list \
  "inputs to registers"    [all_inputs -no_clocks] $register_data_pins \
  "registers to registers" $register_clock_pins    $register_data_pins \
  "registers to outputs"   $register_clock_pins    [all_outputs]] {
  set section [open $timing_file a]
  puts $section "\nWorst path, $title"
  close $section
  report_checks -path_delay max -from $from -to $to -digits 1 >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file

# ----------------------------------------------------------------------------
# Area and cell mix
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6 / ([$block getDbUnitsPerMicron] ** 2) * 1e6}]

set cells 0
set taps 0
set flops 0
set cell_area 0.0
set flavors [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / ([$block getDbUnitsPerMicron] ** 2.0)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
}

set area_file [open $report_dir/${stage}_area.txt w]
puts $area_file [format "%-28s %10.1f um2" "core area" $core_area]
puts $area_file [format "%-28s %10.1f um2" "cell area with taps" $cell_area]
puts $area_file [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
puts $area_file [format "%-28s %10d" "cells without taps" $cells]
puts $area_file [format "%-28s %10d" "tap cells" $taps]
puts $area_file [format "%-28s %10d" "flip-flops" $flops]
foreach flavor {L SL R} {
  puts $area_file [format "%-28s %10d %6.1f %%" "cells in $flavor" [dict get $flavors $flavor] \
    [expr {100.0 * [dict get $flavors $flavor] / max(1, $cells)}]]
}
close $area_file

puts [exec cat $report_dir/${stage}_area.txt]
puts [exec head -4 $timing_file | tail -3]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The GUI writes no image on this machine, so the picture is drawn by KLayout
set def_file $build_dir/$stage.def
write_def $def_file

set render_script $build_dir/render.py
set render [open $render_script w]
puts $render {import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 800)}
close $render

set ::env(LEFS) [concat $tech_lef $cell_lefs]
set ::env(DEF)  $def_file
set ::env(PNG)  $report_dir/$stage.png
exec klayout -b -r $render_script
file delete $def_file $render_script
