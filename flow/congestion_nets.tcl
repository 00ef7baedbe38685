# ============================================================================
# congestion_nets.tcl : which logic owns the nets in overflowed route bins
# ============================================================================

# Sourced by top_global_route.tcl when the route overflows. Every net that
# the global router lists in an overflowed bin is traced back from its
# driver through unnamed gates (the synthesized netlist keeps names only
# for registers) to the nearest register or port, and the bin's overflow
# is shared among its nets. The summary lists the owners by that share,
# and the owners of each 50 um square of the die.

proc congestion_owner {block net} {
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port [$bterm getName]"
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [string map {"\\" ""} [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
          return "tile output [[$iterm getMTerm] getName]"
        }
        if {[regexp {^(u_[^.\[]+(?:\.[^.\[]+)?)} $name -> owner]} {
          return $owner
        }
        if {[regexp {^clkbuf|^clkload|^cts} $name]} {
          return "clock tree"
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return "no register within 12 gates"
}

proc congestion_nets {report_file summary_file} {
  set block [ord::get_db_block]
  set handle [open $report_file]
  set text [read $handle]
  close $handle

  set owner_of [dict create]
  set share [dict create]
  set zone_share [dict create]
  set markers 0
  foreach marker [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {srcs: ([^\n]*)} $marker -> sources]
        || ![regexp {overflow:([0-9]+)} $marker -> overflow]
        || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x y]} {
      error "congestion marker not understood: [string range $marker 0 200]"
    }
    incr markers
    set nets [regexp -all -inline {net:(\S+)} $sources]
    if {[llength $nets] == 0} {
      error "congestion marker without nets at ($x, $y)"
    }
    set weight [expr {double($overflow) / ([llength $nets] / 2)}]
    set zone [format "(%3d, %3d)" [expr {int($x / 50) * 50}] [expr {int($y / 50) * 50}]]
    foreach {match name} $nets {
      if {![dict exists $owner_of $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {"\\" ""} $name]]
        }
        if {$net eq "NULL"} {
          error "net $name of the congestion report is not in the database"
        }
        dict set owner_of $name [congestion_owner $block $net]
      }
      set owner [dict get $owner_of $name]
      if {![dict exists $share $owner]} {
        dict set share $owner 0.0
      }
      if {![dict exists $zone_share $zone $owner]} {
        dict set zone_share $zone $owner 0.0
      }
      dict set share $owner [expr {[dict get $share $owner] + $weight}]
      dict set zone_share $zone $owner [expr {[dict get $zone_share $zone $owner] + $weight}]
    }
  }

  set out [open $summary_file w]
  puts $out "$markers overflowed bins, [dict size $owner_of] nets; overflow shared among each bin's nets"
  puts $out ""
  puts $out [format "%-48s %10s" owner overflow]
  foreach {owner value} [lsort -stride 2 -index 1 -real -decreasing $share] {
    puts $out [format "%-48s %10.1f" $owner $value]
  }
  puts $out ""
  puts $out "50 um squares by lower left corner (um), three largest owners each"
  set zones {}
  dict for {zone owners} $zone_share {
    set total 0.0
    foreach value [dict values $owners] {
      set total [expr {$total + $value}]
    }
    lappend zones [list $zone $total $owners]
  }
  foreach entry [lsort -index 1 -real -decreasing $zones] {
    lassign $entry zone total owners
    set top {}
    foreach {owner value} [lrange [lsort -stride 2 -index 1 -real -decreasing $owners] 0 5] {
      lappend top [format "%s %.1f" $owner $value]
    }
    puts $out [format "%s %8.1f  %s" $zone $total [join $top ", "]]
  }
  close $out
}
