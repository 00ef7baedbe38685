# ============================================================================
# read_network_map.tcl : where the scoreboard read's first level lies
# ============================================================================

# Usage: openroad -exit -no_splash flow/read_network_map.tcl with DB set to
# a placed database of the top. Every OA222*, OA22x* or OA33* cell with an
# input that comes from a scoreboard entry register (traced back through
# buffers, inverters and hold cells, at most six deep) is a first-level
# cell; its read port is that of the first dispatch read_lower register
# among its inputs (sixteen a port). Prints, for each port, the number of
# its cells and the quartiles of their x, and the x range of the entries.
# Fails when no such cell is found. Used for run records; no stage reads it.

if {![info exists ::env(DB)]} {
  error "read_network_map: set DB to a placed database"
}
read_db $::env(DB)
set block [ord::get_db_block]

proc source_of {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      continue
    }
    set inst [$other getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_* [$inst getName]]} {
      return [$inst getName]
    }
    if {$depth < 6 && ([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [source_of $input [expr {$depth + 1}]]
        }
      }
    }
    return $master
  }
  return "port"
}

array set xs {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match OA222* $master] && ![string match OA22x* $master] && ![string match OA33* $master]} {
    continue
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sources [source_of $iterm 0]
    }
  }
  if {![string match *entry_q* $sources]} {
    continue
  }
  incr cells
  set port none
  foreach name $sources {
    if {[regexp {^u_dispatch\.read_lower\\?\[([0-9]+)\\?\]} $name -> index]} {
      set port [expr {$index / 16}]
      break
    }
  }
  lappend xs($port) [expr {[lindex [$inst getLocation] 0] / 1000.0}]
}
if {$cells == 0} {
  error "read_network_map: no first-level cell found"
}

set entry_x {}
foreach inst [$block getInsts] {
  if {[string match u_scoreboard.entry_q* [$inst getName]]} {
    lappend entry_x [expr {[lindex [$inst getLocation] 0] / 1000.0}]
  }
}
puts "first-level cells: $cells"
puts [format "%6s %6s %8s %8s %8s" port cells "x q1" "x median" "x q3"]
foreach port [lsort -dictionary [array names xs]] {
  set sorted [lsort -real $xs($port)]
  set n [llength $sorted]
  puts [format "%6s %6d %8.1f %8.1f %8.1f" $port $n [lindex $sorted [expr {$n / 4}]] \
    [lindex $sorted [expr {$n / 2}]] [lindex $sorted [expr {3 * $n / 4}]]]
}
puts [format "entries: %d from x = %.1f to %.1f um" [llength $entry_x] \
  [tcl::mathfunc::min {*}$entry_x] [tcl::mathfunc::max {*}$entry_x]]
