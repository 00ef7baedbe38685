# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_1_global_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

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
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

# First driver of a net that is not a buffer or inverter
proc data_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# A flop that samples a port or another domain may be a synchronizer's first
# stage, and such a flop must not drive scan_out.
proc first_stage {inst domain} {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "inst" && [string match SDF* [[$source getMaster] getName]]} {
    return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center_y {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domain_flops $domain [concat $inst [center $inst]]
}

foreach domain [dict keys $domain_flops] {
  if {![dict exists $scan_chains $domain]} {
    error "scan stitch: [llength [dict get $domain_flops $domain]] flops on clock $domain, which has no chains"
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each domain is cut into bands of equal count by height. Within a band the
# lower half runs east and the upper half back west, so that a chain starts
# and ends near the scan ports on the west edge.
set chains {}
set first_index $scan_first_chain
dict for {domain count} $scan_chains {
  if {![dict exists $domain_flops $domain]} {
    error "scan stitch: clock $domain has chains but no flops"
  }
  set flops [lsort -integer -index 2 [dict get $domain_flops $domain]]
  set total [llength $flops]

  set ports {}
  for {set chain $first_index} {$chain < $first_index + $count} {incr chain} {
    lappend ports [list $chain [port_center_y "scan_in\[$chain\]"]]
  }
  set ports [lsort -integer -index 1 $ports]

  for {set band 0} {$band < $count} {incr band} {
    set start [expr {$band * $total / $count}]
    set end   [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $flops $start $end]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach entry [concat $outward $inward] {
      lappend order [lindex $entry 0]
    }

    # Move a first stage away from the end of the chain
    for {set position [expr {[llength $order] - 1}]} {$position > 0} {incr position -1} {
      if {![first_stage [lindex $order $position] $domain]} {
        break
      }
    }
    if {$position != [llength $order] - 1} {
      set last [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $last
    }

    lappend chains [list [lindex [lindex $ports $band] 0] $domain $order]
  }
  incr first_index $count
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Net of a scan input, after its port buffer if there is one
proc scan_input_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Input pin that ties a scan output low, found through its buffers
proc scan_output_pin {name} {
  set net [[$::block findBTerm $name] getNet]
  set pin NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      return $pin
    }
    if {![string match BUF* $master]} {
      break
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  error "scan stitch: $name is not tied low through buffers"
}

set tie_net [$block findNet scan_tie_low]
foreach chain $chains {
  lassign $chain index domain order
  set previous [scan_input_net "scan_in\[$index\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_qn_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set output_pin [scan_output_pin "scan_out\[$index\]"]
  if {$output_pin eq "NULL"} {
    set output_pin [$block findBTerm "scan_out\[$index\]"]
  }
  set old_net [$output_pin getNet]
  $output_pin disconnect
  $output_pin connect $previous
  if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
    odb::dbNet_destroy $old_net
  }
}

# The tie that held every SI low until now
if {$tie_net ne "NULL"} {
  set loads [expr {[llength [$tie_net getITerms]] - 1}]
  if {$loads > 0} {
    error "scan stitch: $loads pins left on scan_tie_low"
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}

set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  error "scan stitch: [llength $loose] flops off every chain: [lrange $loose 0 4]"
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report [format "%-6s %-8s %6s %10s  %-44s %s" chain clock flops "wire (um)" "first flop" "last flop"]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain order
  set length 0
  set previous [center [lindex $order 0]]
  foreach inst [lrange $order 1 end] {
    set here [center $inst]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  puts $chain_report [format "%-6d %-8s %6d %10.0f  %-44s %s" $index $domain [llength $order] \
    [expr {double($length) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report
puts [exec cat $report_dir/scan_chains.txt]

write_db $build_dir/4_2_scan_stitch.odb
