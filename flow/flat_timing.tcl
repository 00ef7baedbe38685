# ============================================================================
# flat_timing.tcl : block timed flat, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

if {$mode ni {func shift}} {
  error "flat_timing: unknown mode $mode"
}
if {$corner ni {SS FF}} {
  error "flat_timing: unknown corner $corner"
}

proc memory {} {
  set status [open /proc/[pid]/status]
  regexp {VmRSS:\s+(\d+)} [read $status] -> kilobytes
  close $status
  format "%.1f GB resident" [expr {$kilobytes / 1048576.0}]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# With scan_en held at 1, OpenSTA passes no clock through the kit's clock
# gates, whose clock arcs carry a when condition on ENA and SE, and shift
# mode would leave the flops behind them untimed. Their Liberty is read from
# a run-time copy without the condition.
foreach library [corner_libraries $corner] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set source [open $library]
    set original [read $source]
    close $source
    set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} $original]
    if {[string first "cell (ICG" $original] >= 0 && $text eq $original} {
      error "flat_timing: no clock gate condition found in $library"
    }
    set library [file rootname $library]_gates.lib
    set copy [open $library w]
    puts -nonewline $copy $text
    close $copy
  }
  read_liberty $library
}

# Tiles that are not read flat link to the tile's view of this corner
if {$::env(FLAT_TILE_VIEW) ne ""} {
  read_liberty $::env(FLAT_TILE_VIEW)
}

if {$level eq "sched_top"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
link_design $level
puts "flat_timing: $level linked, [memory]"

proc instances {master} {
  lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $master" *] {get_full_name $cell}]
}

set tiles {}
if {$level eq "sched_top"} {
  set tiles [instances sched_tile_flat]
  set views [instances sched_tile]
  if {[llength $tiles] != $::env(FLAT_TILE_COUNT) || [llength $tiles] + [llength $views] != 8} {
    error "flat_timing: [llength $tiles] tiles flat and [llength $views] by their view, $::env(FLAT_TILE_COUNT) and 8 expected"
  }
}

# ----------------------------------------------------------------------------
# Parasitics of each level
# ----------------------------------------------------------------------------

# Networks are reduced as they are read, to save memory.
# The tile alone times to the same 0.1 ps either way.
proc read_parasitics {} {
  read_spef -reduce $::env(FLAT_SPEF)
  foreach tile $::tiles {
    read_spef -reduce -path $tile $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics
puts "flat_timing: parasitics read, [memory]"

# ----------------------------------------------------------------------------
# Constraints of the level
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
foreach sdc $sdc_files {
  read_sdc $sdc
}

# A port load set after the parasitics is timed wrongly until they are read
# again, and the SDC sets its loads after the mean arrival is measured.
read_parasitics
puts "flat_timing: constraints read, [memory]"

# A driver with no load has no wire, so the extractor writes no parasitics
# for it: at the top the 27 unread input ports of the interface
# specification (5.1) and gates whose loads all went to the copy gates'
# clones. Such drivers are listed and left out of the count; every driver
# with a load must have parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat_timing: no parasitic annotation report"
}
proc load_count {name} {
  # A port's net carries the port's name
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  foreach load [get_ports -quiet -of_objects $net] {
    if {[get_property $load direction] eq "output"} {
      incr loads
    }
  }
  return $loads
}
set unannotated 0
set unloaded {}
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set in_list 0
    continue
  }
  set name [string trim $line]
  if {!$in_list || $name eq ""} {
    continue
  }
  if {[load_count $name] == 0} {
    lappend unloaded $name
  } else {
    incr unannotated
  }
}
if {$unannotated + [llength $unloaded] != $listed} {
  error "flat_timing: $listed unannotated drivers reported, [expr {$unannotated + [llength $unloaded]}] read"
}
set unloaded_file [open $out_dir/unloaded_drivers.txt w]
puts $unloaded_file [join $unloaded \n]
close $unloaded_file

# ----------------------------------------------------------------------------
# Boundary pins and their owners
# ----------------------------------------------------------------------------

# At the tile alone the ports stand in for the tile pins of the top
if {$level eq "sched_top"} {
  set boundary [get_pins -of_objects [get_cells $tiles]]
} else {
  set boundary [concat [all_inputs -no_clocks] [all_outputs]]
}

proc owner {pin} {
  if {$::level eq "sched_tile"} {
    return [expr {[$pin is_top_level_port] ? "outside" : "tile"}]
  }
  if {[regexp {^(u_tile[0-9]+)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}

# A path's pins run back from the endpoint through the launching clock tree,
# which is left out here, since every tile's clock comes from the top.
proc path_owners {path_end} {
  set names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  set first [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
  set last  [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]
  if {$first < 0 || $last < 0} {
    error "flat_timing: path without its startpoint or endpoint"
  }
  set owners {}
  foreach pin [lreverse [lrange [[$path_end path] pins] [expr {min($first, $last)}] [expr {max($first, $last)}]]] {
    set owner [owner $pin]
    if {[lindex $owners end] ne $owner} {
      lappend owners $owner
    }
  }
  return $owners
}

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}
proc ns {seconds} {
  format %.3f [expr {[sta::time_sta_ui $seconds] / 1000.0}]
}

set summary [dict create level $level mode $mode corner $corner tiles [llength $tiles] \
  unannotated_drivers $unannotated unloaded_unannotated [llength $unloaded]]
dict set summary setup_wns_ps      [ps [sta::worst_slack_cmd max]]
dict set summary setup_tns_ns      [ns [sta::total_negative_slack_cmd max]]
dict set summary setup_violations  [sta::endpoint_violation_count max]
dict set summary hold_worst_ps     [ps [sta::worst_slack_cmd min]]
dict set summary hold_tns_ns       [ns [sta::total_negative_slack_cmd min]]
dict set summary hold_violations   [sta::endpoint_violation_count min]
puts "flat_timing: timed, [memory]"

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 100 -format end >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 100 -format end >> $out_dir/hold.rpt

# ----------------------------------------------------------------------------
# Paths across a tile boundary
# ----------------------------------------------------------------------------

set crossing [open $out_dir/crossing.txt w]
puts $crossing [format "%-5s %10s  %-10s %-10s %s" check "slack (ps)" from to "startpoint / endpoint"]
foreach {check side} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -through $boundary]
  if {[llength $path_ends] == 0} {
    error "flat_timing: no $check path across the boundary"
  }
  dict set summary crossing_${check}_ps [ps [[lindex $path_ends 0] slack]]
  foreach path_end $path_ends {
    set owners [path_owners $path_end]
    puts $crossing [format "%-5s %10s  %-10s %-10s %s / %s" $check [ps [$path_end slack]] \
      [lindex $owners 0] [lindex $owners end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 -through $boundary > $out_dir/crossing_$check.rpt
}
close $crossing

# ----------------------------------------------------------------------------
# Hold inside a tile
# ----------------------------------------------------------------------------

# Worst hold with both ends in the same tile, to compare with the tile alone
if {$level eq "sched_top"} {
  set tile_clock_pins {}
  set tile_data_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[owner $pin] ne "top"} {
      lappend tile_clock_pins $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[owner $pin] ne "top"} {
      lappend tile_data_pins $pin
    }
  }
  set path_ends [find_timing_paths -path_delay min -from $tile_clock_pins -to $tile_data_pins \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
} else {
  set path_ends [find_timing_paths -path_delay min -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 1 -endpoint_path_count 1]
}
set inside {}
foreach path_end $path_ends {
  if {[llength [path_owners $path_end]] == 1} {
    set inside $path_end
    break
  }
}
if {$inside eq ""} {
  error "flat_timing: no hold path inside a tile"
}
dict set summary tile_hold_ps [ps [$inside slack]]
dict set summary tile_hold_endpoint [get_full_name [get_property $inside endpoint]]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set file [open $out_dir/summary.txt w]
dict for {key value} $summary {
  puts $file [format "%-22s %s" $key $value]
}
close $file
puts "flat_timing: $mode $corner done"
