# ============================================================================
# top_copy_gates.tcl : a gate of its own in front of each register copy
# ============================================================================

# Sourced by top_cts.tcl on the placed database, before the tree. The valid
# flops of the distribution register's copies have a synchronous reset and
# take their D from a gate that synthesis shares among all eight copies, an
# AND2 or NOR2 with the reset for each of the eight issue and four
# completion valid bits (top-r19). The placer puts that gate in the strip,
# so the wire from a tile's issue_wake_valid ran down to the strip and back
# up to the copy beside another tile: from tile 7 to the copy of tile 5
# through five buffers to the gate and four back, -248.9 ps after the tree
# (top-r19). Each copy here gets a clone of the gate, placed among the
# copy's flops and fed from the nets ahead of the shared gate's input
# buffers, and the buffers left without a load are removed.

set copy_block [ord::get_db_block]

proc copy_gate_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc copy_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc copy_gate_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "copy gates: [$inst getName] has no output"
}

# The net ahead of any buffers that drive this one
proc copy_gate_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [copy_gate_driver $net]
    if {$driver eq "NULL" || ![copy_gate_is_buffer [$driver getInst]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  error "copy gates: buffer chain of more than 32 cells before [$net getName]"
}

# Shared gates and the copy flops they feed, by copy
set copy_gates [dict create]
foreach inst [$copy_block getInsts] {
  if {![regexp {^(u_wake_dist)\.g_copy\\?\[(\d+)\\?\]\.} [$inst getName] -> unit index]} {
    continue
  }
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    continue
  }
  set net [$d getNet]
  set driver NULL
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [copy_gate_driver $net]
    if {$driver eq "NULL" || ![copy_gate_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  set master [$gate getMaster]
  # The inverters behind the completion pin register's QN stay shared: the
  # pin register is the top's own, and its wire is the same either side of
  # an inverter
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE|INV)} [$master getName]]} {
    continue
  }
  dict lappend copy_gates [$gate getName] [list $unit.$index $inst]
}

set cloned 0
set moved_loads 0
dict for {gate_name loads} $copy_gates {
  set copies [lsort -unique [lmap load $loads {lindex $load 0}]]
  if {[llength $copies] < 2} {
    continue
  }
  set gate [$copy_block findInst $gate_name]
  set master [$gate getMaster]
  foreach copy $copies {
    set flops {}
    foreach load $loads {
      if {[lindex $load 0] eq $copy} {
        lappend flops [lindex $load 1]
      }
    }
    set name "${gate_name}_copy_[string map {. _} $copy]"
    set clone [odb::dbInst_create $copy_block $master $name]
    if {$clone eq "NULL"} {
      error "copy gates: cannot create $name"
    }
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set clone_iterm [$clone findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set new_net [odb::dbNet_create $copy_block "${name}_net"]
        $clone_iterm connect $new_net
      } else {
        $clone_iterm connect [copy_gate_source $net]
      }
    }
    set x 0
    set y 0
    foreach flop $flops {
      set d [$flop findITerm D]
      $d disconnect
      $d connect $new_net
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
      incr moved_loads
    }
    $clone setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }
  # A gate whose loads were all copies is left without one
  set gate_net [[copy_gate_driver_of $gate] getNet]
  if {[llength [$gate_net getITerms]] == 1 && [llength [$gate_net getBTerms]] == 0} {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gate_net
  }
}

# Buffers whose loads all went to the clones
set removed 0
for {set round 0} {$round < 32} {incr round} {
  set idle {}
  foreach inst [$copy_block getInsts] {
    if {![copy_gate_is_buffer $inst]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "copy gates: $cloned clones of [dict size $copy_gates] gates ahead of copy flops, $moved_loads flop inputs moved, $removed idle buffers removed"
if {$cloned == 0} {
  error "copy gates: no gate is shared among register copies"
}
