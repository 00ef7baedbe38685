# ============================================================================
# clock_report.tcl : insertion delay and skew of one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_db $build_dir/$stage.odb
read_timing_libraries $corner
read_block_libraries $corner

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Cones are traced in the netlist up to the first register. Scan ports and
# controls are left out, because func mode holds them by case analysis.
set scan_ports {clk scan_en test_mode scan_in* scan_out* axi_clk}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc functional_port {bterm} {
  foreach pattern $::scan_ports {
    if {[string match $pattern [$bterm getName]]} {
      return 0
    }
  }
  return [expr {[[$bterm getNet] getSigType] ni {POWER GROUND}}]
}

set input_registers {}
set output_registers {}
set visited [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [functional_port $bterm]} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set input_registers [$inst getName] $inst
        }
        continue
      }
      if {[dict exists $visited [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

set visited [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [functional_port $bterm]} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set output_registers [$inst getName] $inst
      continue
    }
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend next [$input getNet]
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------------
# Latency at each register
# ----------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge, in ps
proc latency {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return {}
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Arrivals are read from the vertices, so the timer must be up to date
sta::worst_slack_cmd max

set latencies [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set value [latency $inst]
    if {$value eq ""} {
      lappend unclocked [$inst getName]
    } else {
      dict set latencies [$inst getName] $value
    }
  }
}
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

proc spread {names} {
  set found {}
  foreach name $names {
    if {[dict exists $::latencies $name]} {
      lappend found [dict get $::latencies $name]
    }
  }
  if {[llength $found] == 0} {
    return {0 0 0 0}
  }
  set low  [tcl::mathfunc::min {*}$found]
  set high [tcl::mathfunc::max {*}$found]
  return [list [llength $found] $low $high [expr {max($high - $::mean, $::mean - $low)}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set clock_file [open $report_dir/clock_${stage}_[string tolower $corner].txt w]
puts $clock_file [format "%-34s %s" "stage and corner" "$stage, $corner, func"]
puts $clock_file [format "%-34s %10.1f ps" "mean insertion delay" $mean]
puts $clock_file [format "%-34s %10d" "registers without a clock" [llength $unclocked]]
puts $clock_file ""
puts $clock_file [format "%-34s %8s %10s %10s %14s" "registers" count "min (ps)" "max (ps)" "off mean (ps)"]
foreach {title names} [list \
    "all"                  [dict keys $latencies] \
    "fed by input ports"   [dict keys $input_registers] \
    "driving output ports" [dict keys $output_registers]] {
  lassign [spread $names] count low high off
  puts $clock_file [format "%-34s %8d %10.1f %10.1f %14.1f" $title $count $low $high $off]
}
close $clock_file
puts [exec cat $report_dir/clock_${stage}_[string tolower $corner].txt]
