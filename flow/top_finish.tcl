# ============================================================================
# top_finish.tcl : top fill, final views and GDS with the tiles merged
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

# The tiles are merged from the routed tile's GDS, named apart from the
# tile views because the top reads its own copies of those
set tile_gds [expr {[info exists ::env(TILE_GDS)] ? $::env(TILE_GDS) : "$project_root/build/sched_tile/views/sched_tile.gds"}]
if {![file exists $tile_gds]} {
  error "no tile GDS at $tile_gds"
}

read_db $build_dir/5_2_route.odb
read_timing_libraries SS
read_block_libraries SS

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

# The tree stage names each tile clock pin's buffer and its output net
# alike (u_tile1_clk_pin66380), which Verilog forbids in one scope, so
# Icarus refused the written netlist. Such nets take a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    set name [$net getName]
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "net $name, named as an instance, could not be renamed"
    }
    incr renamed
  }
}
puts "finish: $renamed nets named as instances renamed"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

file delete -force $build_dir/6_final.spef
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
if {![file exists $build_dir/6_final.spef]} {
  error "no parasitics were extracted"
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set summary [open $report_dir/6_finish.txt w]
puts $summary [format "%-28s %d" "nets renamed" $renamed]
puts $summary [format "%-28s %s" "tile GDS" $tile_gds]
puts $summary [format "%-28s %s" "tile GDS date" [clock format [file mtime $tile_gds] -gmt 1]]
close $summary

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_dir/stream_gds.py $level $build_dir/6_final.def $layer_properties \
  [join [concat $tech_lef $cell_lefs $tile_build_dir/sched_tile.lef]] [join [concat $cell_gds $tile_gds]] \
  $build_dir/6_final.gds 2>@1]
