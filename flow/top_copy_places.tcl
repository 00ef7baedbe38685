# ============================================================================
# top_copy_places.tcl : places of the distribution and broadcast copies
# ============================================================================

# Sourced twice: by top_anchors.tcl, which fixes the copies at these places
# for global placement, and by top_wake_copies.tcl after it, which puts them
# there again (where global placement left them, since it moves no fixed
# cell) and swaps nothing twice, since the flops are x4 by then. In
# top-r20 the copies were moved here only after global placement, which had
# placed the steering cone for copies in the channels, and the cone was left
# up to 300 um away from the west column's copy (-154.5 ps after placement).
# The procedures read the globals block, tap_halo and row_height.

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [$::block getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Fan-out of a copy flop
# ----------------------------------------------------------------------------

# The flop reaches its tile pins through inverters and buffers. The cells
# on the way and the tile pins reached are returned.
proc copy_fanout {inst} {
  set q [$inst findITerm QN]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    error "copy flop [$inst getName] has no output net"
  }
  set chain [list $inst]
  set pins {}
  set nets [list [$q getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] getName] eq "sched_tile"} {
          lappend pins $iterm
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$other getMaster] getName]]} {
          lappend chain $other
          foreach output [$other getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $pins] == 0} {
    error "copy flop [$inst getName] reaches no tile pin"
  }
  return [list $chain $pins]
}

# An x1 scan flop drove the copy's wire at over 200 ps of slew (top-r5)
proc strengthen {inst} {
  set strong [[ord::get_db] findMaster [regsub {x[0-9]+_} [[$inst getMaster] getName] {x4_}]]
  if {$strong ne "NULL"} {
    $inst swapMaster $strong
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Left free, global placement pulls each copy toward the middle of its
# fan-in, which spans the die. Each flop goes below the tile pin that it
# drives, outside the tap halo, and detailed placement legalizes it there,
# because the tile's wake_ budget leaves time for little more than that
# wire.
proc move_below {chain target rows} {
  global moved first_row row_height placed_cells
  set x [expr {[$target xMin] - [[[lindex $chain 0] getMaster] getWidth] / 2}]
  foreach cell $chain {
    set row [expr {$moved % $rows + $first_row}]
    set y [expr {[$target yMin] - [dbu [expr {$row * $row_height}]]}]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    lappend placed_cells $cell
    incr moved
  }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Every copy flop and the cells of its chain go to their places; the cells
# moved are returned.
proc place_copies {} {
  global block tap_halo row_height moved first_row placed_cells
  set row_count [expr {round([lindex $tap_halo 1] / $row_height) + 2}]
  set first_row [expr {round([lindex $tap_halo 1] / $row_height) + 1}]
  set moved 0
  set placed_cells {}
  set wake_copies 0
  set broadcast_copies 0
  set broadcast_moves [dict create]
  set tile_master [[ord::get_db] findMaster sched_tile]
  foreach inst [$block getInsts] {
    if {[regexp {^u_wake_dist\.g_copy\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
      lassign [copy_fanout $inst] chain pins
      foreach iterm $pins {
        set tile [$iterm getInst]
        if {![regexp {(\d+)$} [$tile getName] -> tile_index] || $tile_index != $index} {
          error "copy $index of [$inst getName] drives tile [$tile getName]"
        }
      }
      strengthen $inst
      move_below $chain [[lindex $pins 0] getBBox] $row_count
      incr wake_copies
    } elseif {[regexp {^u_broadcast\.g_copy\\?\[(\d+)\\?\]\.} [$inst getName]]} {
      # A broadcast copy drives the same pin of every tile in its column,
      # and the pins line up, since the tiles stack at one x. The flop goes
      # below the lowest tile, into the strip, so that its wire rises
      # straight up the column on M7. Placed in the channel above the lowest
      # tile, the copies took their inputs up over that tile and spread them
      # sideways where only M2, M4 and M6 run, and that channel overflowed
      # (top-r19, 13,643).
      lassign [copy_fanout $inst] chain pins
      set lowest [lindex $pins 0]
      set column_x [[$lowest getInst] getOrigin]
      foreach iterm $pins {
        if {[lindex [[$iterm getInst] getOrigin] 0] != [lindex $column_x 0]} {
          error "broadcast copy flop [$inst getName] drives tiles of more than one column"
        }
        if {[[$iterm getBBox] yMin] < [[$lowest getBBox] yMin]} {
          set lowest $iterm
        }
      }
      strengthen $inst
      dict lappend broadcast_moves [lindex $column_x 0] [list $chain [$lowest getBBox]]
      incr broadcast_copies
    }
  }

  # A column's broadcast copy is over 900 flops with their output inverters.
  # At half density (top-r20) the copies made the hottest band of the early
  # IR run (top-ir3, 2.696% on VDD, worst at (91.2, 118.5) um below the west
  # column), so each copy gets as many rows below the tile as hold it at a
  # quarter of their area, which halves its current per row
  foreach {column moves} $broadcast_moves {
    set width 0
    foreach move $moves {
      lassign $move chain target
      foreach cell $chain {
        incr width [[$cell getMaster] getWidth]
      }
    }
    set tile_width [$tile_master getWidth]
    set rows [expr {max($row_count, int(ceil(4.0 * $width / $tile_width)))}]
    puts "broadcast copy of the column at x = [microns $column]: [llength $moves] flops in $rows rows"
    foreach move $moves {
      lassign $move chain target
      move_below $chain $target $rows
    }
  }

  if {$wake_copies == 0} {
    error "no distribution register copy found"
  }
  if {$broadcast_copies == 0} {
    error "no broadcast register copy found"
  }
  puts "placed $wake_copies distribution register copy flops, $broadcast_copies broadcast register copy flops and their output buffers ($moved cells) below their tiles"
  return $placed_cells
}
