# ============================================================================
# top_anchors.tcl : register clusters fixed ahead of global placement
# ============================================================================

# Sourced by global_place.tcl after the database is read. The registers of
# the steering loop and the scoreboard's entries are set in compact fields
# of the strip and held there through global placement, so that the logic
# between them gathers around them. Left free, the loop's registers went to
# the west end beside the AXI registers, 400 um from the steering ring, and
# the scoreboard's entries spread over 370 um of the strip (run top-r6).
# Detailed placement may move them again afterwards. The scoreboard's field
# runs into the east region's corner, because its read network filled the
# strip's horizontal tracks under column B (top-r12). A box's upper edge
# may be given from the strip's top (top-3), since the strip's height
# follows the floorplan.
#
# The steering field's middle lies at x = 285 um, where the longest wire to
# a column's broadcast copy is about the same for the west column (pins from
# x = 1 um) and column B (pins to x = 557 um). At x = 300 to 350 um
# (top-r20) the west column's copy was the worst endpoint, 300 um away.
#
# The distribution and broadcast copies are fixed below their tiles too
# (top_copy_places.tcl), so that global placement puts their input cones
# against them.
#
# The top places at a density of 0.45 instead of the tile's 0.62. At 0.62
# the scoreboard's read network and entries filled x = 375 to 575 um of the
# strip at about 55% in 25 um bins, while the strip west of x = 250 um held
# 1%, and the global route of top-r20 overflowed there (8,095 at 0.62 and
# 4,824 at 0.45 in top-r21b and top-r21). With the fields as grids, 0.35
# placed at -80.9 ps after 9,596 s of global placement (top-r23), against
# -47.4 ps after 9,011 s at 0.45 (top-r23b).
set place_density 0.45

set anchor_fields {
  steer {
    patterns {u_steer.remain_q* u_steer.cap_one_q* u_steer.cap_two_q* u_steer.pref_q*
              u_steer.prev_tile_q* u_steer.this_tile_q* u_steer.rotate_q* u_steer.occupancy_q*
              u_steer.keep_q* u_steer.enabled_q* u_steer.leave_q*}
    box {260 6 310 54}
  }
  scoreboard {
    patterns {u_scoreboard.entry_q*}
    box {370 3 590 top-3}
  }
}

set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# The strip ends below the lowest tile
set strip_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_bottom [expr {double([[$inst getBBox] yMin]) / $dbu_per_um}]
    if {$strip_top eq {} || $tile_bottom < $strip_top} {
      set strip_top $tile_bottom
    }
  }
}
if {$strip_top eq {}} {
  error "anchor fields: no tile placed, so the strip has no top"
}

# Rows of the core by their lower edge
set row_list {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lappend row_list [list [lindex $origin 1] [$row getOrient] [[$row getSite] getWidth] [$row getBBox]]
}
set row_list [lsort -integer -index 0 $row_list]

set anchored {}

dict for {field spec} $anchor_fields {
  set insts {}
  foreach inst [$block getInsts] {
    foreach pattern [dict get $spec patterns] {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  if {[llength $insts] == 0} {
    error "anchor field $field matches no instance"
  }
  set insts [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]

  lassign [dict get $spec box] x0 y0 x1 y1
  if {[regexp {^top-([0-9.]+)$} $y1 -> top_margin]} {
    set y1 [expr {$strip_top - $top_margin}]
  }
  set rows {}
  foreach row $row_list {
    lassign $row y orient site_width bbox
    if {$y >= $y0 * $dbu_per_um && $y + [$bbox dy] <= $y1 * $dbu_per_um
        && [$bbox xMin] <= $x0 * $dbu_per_um && [$bbox xMax] >= $x1 * $dbu_per_um} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    error "anchor field $field has no full row inside its box"
  }

  # The registers are spread over the box in a grid of equal pitch in x and
  # y, filled row by row in the order of their names compared as strings,
  # which is not the order of their indices: entry_q[1000] follows
  # entry_q[0], and the 80 registers of the scoreboard's group 0 lie over
  # the whole field (record top-r29, section 1). Going round
  # every row of the box put the 1,280 scoreboard registers into four
  # columns of 424 rows each (per_row 4), and the route of top-r21
  # overflowed in 10 um bands at those columns, 400 to 450 of 4,808 in
  # each 10 x 20 um bin of them and nearly none between.
  set rows_in_box [llength $rows]
  set box_w [expr {double($x1 - $x0)}]
  set box_h [expr {double([lindex $rows end 0] - [lindex $rows 0 0] + [[lindex $rows end 3] dy]) / $dbu_per_um}]
  set pitch [expr {sqrt($box_w * $box_h / [llength $insts])}]
  set row_pitch [expr {$box_h / $rows_in_box}]
  set row_step [expr {max(1, int(round($pitch / $row_pitch)))}]
  set used_rows [expr {($rows_in_box - 1) / $row_step + 1}]
  set first_row [expr {(($rows_in_box - 1) - ($used_rows - 1) * $row_step) / 2}]
  set per_row [expr {int(ceil(double([llength $insts]) / $used_rows))}]
  set step [expr {$box_w * $dbu_per_um / $per_row}]
  if {$step < [[[lindex $insts 0] getMaster] getWidth]} {
    error "anchor field $field: $per_row registers do not fit in a row of the box"
  }
  set index 0
  foreach inst $insts {
    set row [lindex $rows [expr {$first_row + ($index / $per_row) * $row_step}]]
    lassign $row y orient site_width bbox
    set column [expr {$index % $per_row}]
    set x [expr {$x0 * $dbu_per_um + ($column + 0.5) * $step}]
    set x [expr {[$bbox xMin] + int(($x - [$bbox xMin]) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation [expr {int($x)}] $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr index
  }
  puts "anchored [llength $insts] registers of $field in $used_rows of [llength $rows] rows (every $row_step), $per_row a row, of ($x0 $y0) to ($x1 $y1) um"
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] top_copy_places.tcl]
set copy_cells [place_copies]
foreach cell $copy_cells {
  $cell setPlacementStatus FIRM
  lappend anchored $cell
}
puts "fixed [llength $copy_cells] copy cells below their tiles for global placement"
