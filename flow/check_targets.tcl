# ============================================================================
# check_targets.tcl : placed design against floorplan and scan targets
# ============================================================================

# Exits with 1 on any miss and on any missing input. Failing example, with
# clk moved to the east edge of a copy of the placed tile:
#   read_db build/sched_tile/4_place.odb
#   place_pin -pin_name clk -layer M4 -location {165.56 30} -pin_size {0.05 0.05} -force_to_die_boundary
#   write_db /tmp/bad_tile/4_place.odb
# then LEVEL=sched_tile BUILD_DIR=/tmp/bad_tile openroad -exit flow/check_targets.tcl
# reports "FAIL pin sides  clk on east, expected south" and exits with 1.

set failures {}
set lines {}

proc result {name passed detail} {
  lappend ::lines [format "%-6s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend ::failures $name
  }
}

proc finish {} {
  set text [join $::lines \n]
  puts $text
  if {[info exists ::report_dir] && [file isdirectory $::report_dir]} {
    set file [open $::report_dir/check_$::mode.txt w]
    puts $file $text
    close $file
  }
  if {[llength $::failures] > 0} {
    puts "check_targets: [llength $::failures] failed: [join $::failures {, }]"
    exit 1
  }
  puts "check_targets: all passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set settings [file join [file dirname [file normalize [info script]]] settings.tcl]
if {[catch {source $settings} message]} {
  result settings 0 $message
  finish
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]
set stage_db $build_dir/$stage.odb
foreach input [concat $stage_db $sdc_files] {
  if {![file readable $input]} {
    result inputs 0 "missing $input"
    finish
  }
}
result inputs 1 "$stage_db, mode $mode"

read_db $stage_db
read_timing_libraries SS
read_block_libraries SS
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query of the SDC must match something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::loose_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::loose_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND [lrange $args end end]"
    }
    return $found
  }]
}

set unmatched {}
set ::SIGNOFF_MODE $mode
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    result "sdc read" 0 "[file tail $sdc]: $message"
  }
}
result "sdc matches" [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] ? "no match: [join $unmatched {; }]" : "every query matches"}]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]

# Flop that drives a net through buffers and inverters
proc driving_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc gated {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A shift endpoint whose capturing or launching flop is behind a clock gate
proc behind_gate {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [gated [driving_flop [$bterm getNet]]]
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {$inst eq "NULL" || [file tail $name] ne "SI"} {
    return 0
  }
  return [expr {[gated $inst] || [gated [driving_flop [[$inst findITerm SI] getNet]]]}]
}

# With SE held at 1 in shift mode, OpenSTA passes no rising edge through the
# kit's ICG, so the flops behind a gate have no clock here. Those endpoints
# are counted and left out. The sign-off timer does time them.
set setup_warnings [regexp -all -line {^Warning} $setup_text]
set untimed_gated 0
if {$mode eq "shift" && [regexp {Warning: There are (\d+) unconstrained endpoints\.\n((?:  \S.*\n?)*)} $setup_text -> count listed]} {
  set others {}
  foreach endpoint [split [string trim $listed] \n] {
    set endpoint [string trim $endpoint]
    if {[behind_gate $endpoint]} {
      incr untimed_gated
    } else {
      lappend others $endpoint
    }
  }
  if {[llength $others] == 0 && $untimed_gated == $count} {
    incr setup_warnings -1
  }
}
result "check_setup" [expr {$setup_warnings == 0}] \
  [expr {$setup_warnings ? [string range [string trim $setup_text] 0 300] : \
    ($untimed_gated ? "clean but $untimed_gated endpoints behind clock gates, untimed in OpenSTA" : "clean")}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
# Fill and decap cells of the finished tile are not counted
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / $core_area}]
if {$level eq "sched_tile"} {
  result utilization [expr {abs($utilization - $target_utilization) <= 0.04}] \
    [format "%.1f %% of the core, target %.0f %% +-4" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$::die xMin]}] \
    east  [expr {[$::die xMax] - [$box xMax]}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

if {$level eq "sched_tile"} {
  set expected_sides {
    clk south  rst_in south  tile_id* south  grp_* south  wake_* south  issue_wake_* south
    issue_valid east  issue_op* east
    scan_* west  test_mode west
  }
} else {
  set expected_sides {}
}

set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  foreach {pattern side} $expected_sides {
    if {[string match $pattern $name]} {
      set actual [pin_side $bterm]
      if {$actual ne $side} {
        lappend misplaced "$name on $actual, expected $side"
      }
      break
    }
  }
}
result "pins placed" [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "unplaced: [lrange $unplaced 0 9]" : "all"}]
result "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {; }] : "as planned"}]

# Signal pins and wires up to the top layer, supply pins on their own layer
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_routing} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > \
          [[$tech findLayer $supply_pin_layer] getRoutingLevel]} {
        lappend high_wires [$net getName]
      }
    }
  }
}
result "signal layers" [expr {[llength $high_pins] == 0 && $max_routing_layer eq [dict get {sched_tile M6 sched_top M7} $level]}] \
  "top routing layer $max_routing_layer, [llength $high_pins] pins above it"
result "supply layers" [expr {[dict keys $supply_layers] eq [list $supply_pin_layer] && [llength $high_wires] == 0}] \
  "supply pins on [dict keys $supply_layers], [llength [lsort -unique $high_wires]] nets above $supply_pin_layer"

# ----------------------------------------------------------------------------
# Cell mix, macros and supplies
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set macros {}
set unpowered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
      break
    }
  }
}
set slvt_share [expr {double($slvt) / max(1, $cells)}]
result "SLVT share" [expr {$slvt_share <= $slvt_share_limit}] \
  [format "%.1f %% of %d cells, limit %.0f %%" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_share_limit}]]
result "supplies" [expr {[llength $unpowered] == 0}] \
  [expr {[llength $unpowered] ? "unconnected: [lrange $unpowered 0 9]" : "every cell on VDD and VSS"}]

foreach supply {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $supply} message]}]
  result "grid $supply" $passed [expr {$passed ? "connected" : $message}]
}

set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$macro getName] unplaced or outside the die"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {[$macro getName] < [$other getName] &&
        [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $illegal] == 0}] \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 9] {; }] : "[llength $macros] placed legally"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Follow buffers and inverters back to the net's first driver
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "[$inst getName] $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

set plain {}
set loose_enables {}
set loose_gates {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    lappend flops $inst
    if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} {
      lappend loose_enables [$inst getName]
    }
  } elseif {[string match ICG* $master]} {
    if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} {
      lappend loose_gates [$inst getName]
    }
  }
}
result "scan flops" [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $plain] plain: [lrange $plain 0 4]"
result "scan enables" [expr {[llength $loose_enables] == 0}] \
  [expr {[llength $loose_enables] ? "not on scan_en: [lrange $loose_enables 0 4]" : "every SE on scan_en"}]
result "clock gate test enables" [expr {[llength $loose_gates] == 0}] \
  [expr {[llength $loose_gates] ? "not on scan_en: [lrange $loose_gates 0 4]" : "every gate's SE on scan_en"}]

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# SI pins, scan outputs and the tiles' scan inputs that a net reaches
# through buffers and inverters
proc chain_loads {net} {
  set pins {}
  set ports {}
  set tile_pins {}
  set nets [list $net]
  while {[llength $nets] > 0 && [llength $pins] + [llength $ports] + [llength $tile_pins] < 64} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend tile_pins "[$inst getName]/$pin"
        }
      } elseif {$pin eq "SI"} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $pins $ports $tile_pins]
}

# Chains: from each scan_in port through SI and QN to its own scan_out
# port. The level's own chains are numbered from its first own chain, by
# clock in the order of the settings.
set chain_clocks {}
dict for {domain count} $scan_chains {
  lappend chain_clocks {*}[lrepeat $count $domain]
}
set expected_chains [llength $chain_clocks]
set chain_limit 1200
set chained 0
set broken {}
set long {}
set mixed {}
set sampling {}
set lengths {}
for {set offset 0} {$offset < $expected_chains} {incr offset} {
  set chain [expr {$scan_first_chain + $offset}]
  set clock [lindex $chain_clocks $offset]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set last NULL
  while {$length <= 5000} {
    lassign [chain_loads $net] pins ports tile_pins
    if {[llength $pins] == 1 && [llength $ports] == 0 && [llength $tile_pins] == 0} {
      set last [[lindex $pins 0] getInst]
      incr length
      dict set domains [clock_root [[$last findITerm CLK] getNet]] 1
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    break
  }
  lappend lengths $length
  incr chained $length
  if {[llength $pins] != 0 || [llength $tile_pins] != 0 || $ports ne [list "scan_out\[$chain\]"]} {
    lappend broken "chain $chain broken after $length flops"
  }
  if {$length == 0 || $length > $chain_limit} {
    lappend long "chain $chain has $length flops"
  }
  if {$length > 0 && [dict keys $domains] ne [list $clock]} {
    lappend mixed "chain $chain on clocks {[dict keys $domains]}, expected $clock"
  }
  if {$last ne "NULL" && [string match "port *" [source_of [[$last findITerm D] getNet]]]} {
    lappend sampling "chain $chain ends on [$last getName], which samples a port"
  }
}
result "scan chain count" [expr {[llength $lengths] == $expected_chains && $chained == [llength $flops]}] \
  "$expected_chains expected from scan_in\[$scan_first_chain\], [llength $lengths] traced, $chained of [llength $flops] flops on them"
result "scan chains" [expr {[llength $broken] == 0}] \
  [expr {[llength $broken] ? [join [lrange $broken 0 5] {; }] : "each from its scan_in to its scan_out"}]
result "scan chain lengths" [expr {[llength $long] == 0}] \
  "lengths [join $lengths {, }], limit $chain_limit"
result "scan chain clocks" [expr {[llength $mixed] == 0}] \
  [expr {[llength $mixed] ? [join [lrange $mixed 0 5] {; }] : "clocks {[lsort -unique $chain_clocks]} as planned"}]
result "scan chain ends" [expr {[llength $sampling] == 0}] \
  [expr {[llength $sampling] ? [join [lrange $sampling 0 5] {; }] : "no last flop samples a port"}]

set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
result "scan ports" [expr {$scan_ports == $scan_first_chain + $expected_chains}] \
  "$scan_ports scan_in ports, [expr {$scan_first_chain + $expected_chains}] expected"

# Loads of a net as text
proc load_names {pins ports tile_pins} {
  set names [concat [lmap iterm $pins {string cat [[$iterm getInst] getName] /SI}] $ports $tile_pins]
  return [expr {[llength $names] ? [join $names {, }] : "nothing"}]
}

# The top's first scan ports pass through the tiles' own chains. With N
# chains a tile, port kN + i reaches only scan_in[i] of tile k, and that
# tile's scan_out[i] reaches only the scan_out port of the same index.
if {$level eq "sched_top"} {
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sched_tile" && [regexp {(\d+)$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  set tile_chains 0
  if {[dict size $tiles] > 0} {
    set master [[lindex [dict values $tiles] 0] getMaster]
    while {[$master findMTerm "scan_in\[$tile_chains\]"] ne "NULL"} {
      incr tile_chains
    }
  }
  set tile_problems {}
  if {[dict size $tiles] * $tile_chains != $scan_first_chain} {
    lappend tile_problems "[dict size $tiles] tiles of $tile_chains chains for $scan_first_chain ports"
  }
  for {set chain 0} {$chain < $scan_first_chain && $tile_chains > 0} {incr chain} {
    set index [expr {$chain / $tile_chains}]
    set pin [expr {$chain % $tile_chains}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {![dict exists $tiles $index] || $port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend tile_problems "no tile $index or no scan_in\[$chain\]"
      continue
    }
    set tile [dict get $tiles $index]
    set expected "[$tile getName]/scan_in\[$pin\]"
    lassign [chain_loads [$port getNet]] pins ports tile_pins
    if {[llength $pins] != 0 || [llength $ports] != 0 || $tile_pins ne [list $expected]} {
      lappend tile_problems "scan_in\[$chain\] reaches [load_names $pins $ports $tile_pins], expected $expected"
    }

    set output [$tile findITerm "scan_out\[$pin\]"]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend tile_problems "[$tile getName]/scan_out\[$pin\] is not connected"
      continue
    }
    lassign [chain_loads [$output getNet]] pins ports tile_pins
    if {[llength $pins] != 0 || [llength $tile_pins] != 0 || $ports ne [list "scan_out\[$chain\]"]} {
      lappend tile_problems "[$tile getName]/scan_out\[$pin\] reaches [load_names $pins $ports $tile_pins], expected scan_out\[$chain\]"
    }
  }
  result "tile scan ports" [expr {[llength $tile_problems] == 0}] \
    [expr {[llength $tile_problems] ? [join [lrange $tile_problems 0 5] {; }] : \
      "scan_in\[0\] to scan_in\[[expr {$scan_first_chain - 1}]\] through [dict size $tiles] tiles of $tile_chains chains"}]
}

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------

if {$level eq "sched_top"} {
  set top_checks $flow_dir/check_top_targets.tcl
  if {![file readable $top_checks]} {
    result "top floorplan" 0 "missing $top_checks"
  } else {
    set ::env(CHECK_DB) $stage_db
    set passed [expr {![catch {exec openroad -exit -no_splash $top_checks 2>@1} output]}]
    regsub {\n?child process exited abnormally$} $output {} output
    puts $output
    set summary [lindex [split [string trim $output] \n] end]
    set misses [regexp -all -inline -line {^MISS\s+(.*)$} $output]
    set misses [lmap {line item} $misses {regsub -all {\s+} [string trim $item] " "}]
    set passed [expr {$passed && [string match "check_top_targets: 0 misses" $summary]}]
    result "top floorplan" $passed [expr {[llength $misses] ? "$summary: [join [lrange $misses 0 5] {; }]" : $summary}]
  }
}

finish
