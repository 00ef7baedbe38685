# ============================================================================
# abstract.tcl : tile LEF and Liberty for one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_db $build_dir/4_place.odb
read_timing_libraries $corner

# Timing views carry no driver on clk, so the top's own tree is not counted twice
set ::SIGNOFF_MODE func
set ::abstract_view 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix -cell_name $level $build_dir/${level}_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
