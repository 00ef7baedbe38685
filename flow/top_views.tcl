# ============================================================================
# top_views.tcl : top hand-off views, one corner a session
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/$stage.odb
read_timing_libraries $corner
read_block_libraries $corner

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# The clock ports' driver would be counted into every arc of the model and
# again by the parent's own tree, so the clocks are left undriven here.
set_drive 0 [get_ports {clk axi_clk}]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix -cell_name $level $view_dir/${level}_$suffix.lib

# The other corners write their timing model only. A bare return at the
# script's level is an error in OpenROAD, so the session exits here.
if {$corner ne "SS"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Abstract with the notch closed
# ----------------------------------------------------------------------------

# The notch belongs to the neighbouring register file, so every routing and
# cut layer of the abstract is obstructed over it, and the L is the part of
# the outline left open to the parent's pins.
set block [ord::get_db_block]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M9"} {
    set notch [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
if {$notch eq ""} {
  error "no notch obstruction on M9 in $stage.odb"
}

set lef_file $view_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file.raw

set notch_lines {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "V0" && [$layer getName] ne "Pad"} {
    lappend notch_lines "    LAYER [$layer getName] ;"
    lappend notch_lines [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$notch]
  }
}
set text [exec cat $lef_file.raw]
set macro_end [string first "END $level" $text]
set obs_start [string last "  OBS" $text $macro_end]
if {$obs_start < 0} {
  set insert_at $macro_end
  set insertion "  OBS\n[join $notch_lines \n]\n  END\n"
} else {
  set insert_at [string first "  END" $text $obs_start]
  set insertion "[join $notch_lines \n]\n"
}
set text "[string range $text 0 $insert_at-1]$insertion[string range $text $insert_at end]"
set lef [open $lef_file w]
puts -nonewline $lef $text
close $lef
file delete $lef_file.raw

# Every layer listed must carry the notch rectangle in the written abstract
set written [exec cat $lef_file]
set missing 0
foreach {line rect} $notch_lines {
  if {[string first "$line\n$rect" $written] < 0} {
    incr missing
  }
}
if {$missing > 0} {
  error "views: $missing layers of $lef_file lack the notch obstruction"
}
puts "views: [expr {[llength $notch_lines] / 2}] layers obstructed over the notch in $lef_file"

# ----------------------------------------------------------------------------
# Netlist, parasitics, constraints and GDS
# ----------------------------------------------------------------------------

write_sdc -no_timestamp $view_dir/$level.sdc
foreach {source target} [list \
    $build_dir/$stage.v    $view_dir/$level.v \
    $build_dir/$stage.spef $view_dir/$level.spef \
    $build_dir/$stage.gds  $view_dir/$level.gds] {
  if {![file exists $source]} {
    error "views: $source is missing"
  }
  file copy -force $source $target
}
