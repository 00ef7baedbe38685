# ============================================================================
# top_tile_grid.tcl : tiles moved onto the top's routing tracks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/4_place.odb
read_timing_libraries SS
read_block_libraries SS

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# ----------------------------------------------------------------------------
# Grid of tile origins
# ----------------------------------------------------------------------------

# The tile's pins lie on its own M4 and M5 tracks, which repeat from its
# origin with the same offsets as the top's. A tile whose origin is not a
# multiple of both pitches has its pins between the top's tracks, and the
# detailed router then finds no access point on them (DRT-0073). Origins
# also stay on the site and row grid.
proc track_pitch {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$axis eq "x"} {
    return [lindex [$grid getGridPatternX 0] 2]
  }
  return [lindex [$grid getGridPatternY 0] 2]
}

set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu  [ord::microns_to_dbu $row_height]
set grid_x [lcm $site_dbu [track_pitch $pin_layer_vertical x]]
set grid_y [lcm $row_dbu  [track_pitch $pin_layer_horizontal y]]

set core [$block getCoreArea]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_tile"} {
    lappend tiles $inst
  }
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# Supply vias onto the tiles' M6 pins move with their tile along the M7
# straps, which run over the whole tile, so they shift in y alone. Their x
# stays on the straps, and the check below proves each still lands on a pin.
set moves [dict create]
foreach inst $tiles {
  lassign [$inst getLocation] x y
  set new_x [expr {$grid_x * round(double($x) / $grid_x)}]
  set new_y [expr {$grid_y * round(double($y) / $grid_y)}]
  if {$new_x < [$core xMin]} {
    set new_x [expr {$new_x + $grid_x}]
  }
  if {$new_y < [$core yMin]} {
    set new_y [expr {$new_y + $grid_y}]
  }
  dict set moves [$inst getName] [list $x $y $new_x $new_y]
}

# M6 supply pins of one net of a tile placed at (x, y), in the top's frame
proc tile_supply_pins {inst net_name x y} {
  set pins {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "M6"} {
        lappend pins [list [expr {[$geometry xMin] + $x}] [expr {[$geometry yMin] + $y}] \
          [expr {[$geometry xMax] + $x}] [expr {[$geometry yMax] + $y}]]
      }
    }
  }
  return $pins
}

proc box_on_pins {x0 y0 x1 y1 pins} {
  foreach rect $pins {
    lassign $rect px0 py0 px1 py1
    if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

# A tile that moves in x takes the ends of its M6 pins with it, so a via at
# the end of a pin can fall off it. Such a via would land on the tile's own
# M6 wiring, and it is removed; the report counts them.
set moved_vias 0
set removed_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set shifts {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      set tech_via NULL
      if {$via eq "NULL"} {
        set tech_via [$sbox getTechVia]
        set bottom [[$tech_via getBottomLayer] getName]
      } else {
        set bottom [[$via getBottomLayer] getName]
      }
      if {$bottom ne "M6"} {
        continue
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach inst $tiles {
        set box [$inst getBBox]
        if {$via_x > [$box xMin] && $via_x < [$box xMax] && $via_y > [$box yMin] && $via_y < [$box yMax]} {
          lassign [dict get $moves [$inst getName]] x y new_x new_y
          set dy [expr {$new_y - $y}]
          set pins [tile_supply_pins $inst $net_name $new_x $new_y]
          set lands [box_on_pins [$sbox xMin] [expr {[$sbox yMin] + $dy}] [$sbox xMax] [expr {[$sbox yMax] + $dy}] $pins]
          lappend shifts $sbox [expr {$via ne "NULL" ? $via : $tech_via}] $via_x [expr {$via_y + $dy}] $lands
          break
        }
      }
    }
    foreach {sbox via via_x via_y lands} $shifts {
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      if {$lands} {
        odb::dbSBox_create $swire $via $via_x $via_y $shape
        incr moved_vias
      } else {
        incr removed_vias
      }
    }
  }
}

set moved_tiles 0
foreach inst $tiles {
  lassign [dict get $moves [$inst getName]] x y new_x new_y
  if {$x == $new_x && $y == $new_y} {
    continue
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus FIRM
  incr moved_tiles
  puts [format "%-10s (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
    [microns $x] [microns $y] [microns $new_x] [microns $new_y]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every via onto M6 inside a tile must lie within one of that tile's M6
# supply pins of its own net
set stray 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach inst $tiles {
    if {[$inst getOrient] ne "R0"} {
      error "tile grid: [$inst getName] is not at R0"
    }
    lassign [$inst getLocation] x y
    set pins {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M6"} {
          lappend pins [list [expr {[$geometry xMin] + $x}] [expr {[$geometry yMin] + $y}] \
            [expr {[$geometry xMax] + $x}] [expr {[$geometry yMax] + $y}]]
        }
      }
    }
    set box [$inst getBBox]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        lassign [$sbox getViaXY] via_x via_y
        if {!($via_x > [$box xMin] && $via_x < [$box xMax] && $via_y > [$box yMin] && $via_y < [$box yMax])} {
          continue
        }
        set landed 0
        foreach rect $pins {
          lassign $rect x0 y0 x1 y1
          if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          incr stray
        }
      }
    }
  }
}

set pin_misses 0
foreach inst $tiles {
  lassign [$inst getLocation] x y
  if {$x % $grid_x != 0 || $y % $grid_y != 0} {
    incr pin_misses
  }
}

puts [format "tile grid %.3f x %.3f um: %d tiles moved, %d supply vias moved, %d removed at pin ends, %d off their pins" \
  [microns $grid_x] [microns $grid_y] $moved_tiles $moved_vias $removed_vias $stray]
# Only the vias at the pins' ends may go; more would starve a tile's grid
if {$removed_vias > 0.02 * ($moved_vias + $removed_vias)} {
  error "tile grid: $removed_vias of [expr {$moved_vias + $removed_vias}] supply vias fell off the tile pins"
}
if {$stray > 0 || $pin_misses > 0} {
  error "tile grid: $stray supply vias off the tile pins, $pin_misses tiles off the grid"
}

# ----------------------------------------------------------------------------
# Legalize and save
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db $build_dir/4_0_tile_grid.odb
