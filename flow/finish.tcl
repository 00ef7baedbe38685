# ============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/5_2_route.odb
read_timing_libraries SS

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each flavor's rows of implant need fill of their own
set all_fill_cells {}
foreach flavor {L SL R} {
  foreach cell $fill_cells {
    lappend all_fill_cells [regsub {_L$} $cell "_$flavor"]
  }
}
filler_placement $all_fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_dir/stream_gds.py $level $build_dir/6_final.def $layer_properties \
  [join [concat $tech_lef $cell_lefs]] [join $cell_gds] $build_dir/6_final.gds 2>@1]
