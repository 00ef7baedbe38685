# ============================================================================
# check_top_targets.tcl : placed top held to its floorplan
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set notch_fraction_range {22.0 28.0}
set channel_limit        12.0
set top_signal_layer     M7
set corner_tolerance     5.0

set misses 0
proc verdict {ok item detail} {
  global misses
  if {!$ok} {
    incr misses
  }
  puts [format "%-5s %-34s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
}

proc finish {} {
  global misses
  puts [format "check_top_targets: %d miss%s" $misses [expr {$misses == 1 ? "" : "es"}]]
  exit [expr {$misses > 0 ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
if {![file exists $database]} {
  verdict 0 "database" "$database not found"
  finish
}
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
if {$block eq "NULL"} {
  verdict 0 "database" "$database holds no block"
  finish
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sched_tile"} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> index] || [dict exists $tiles $index]} {
    verdict 0 "tile names" "[$inst getName] has no index of its own"
    continue
  }
  dict set tiles $index $inst
}

set indices [lsort -integer [dict keys $tiles]]
verdict [expr {$indices eq {0 1 2 3 4 5 6 7}}] "tile count" "indices {$indices}"
if {$indices ne {0 1 2 3 4 5 6 7}} {
  finish
}

set tile_box [dict create]
foreach index $indices {
  set inst [dict get $tiles $index]
  dict set tile_box $index [box_um [$inst getBBox]]
  set status [$inst getPlacementStatus]
  verdict [expr {[$inst getOrient] eq "R0" && $status in {FIRM LOCKED COVER PLACED}}] \
    "tile $index orientation" "[$inst getOrient] $status"
}

proc tile_edge {index side} {
  lassign [dict get $::tile_box $index] x0 y0 x1 y1
  return [dict get [dict create west $x0 south $y0 east $x1 north $y1] $side]
}

# Columns: 4 to 7 in the west, 0 and 1 then 2 and 3 to the east, each
# stacked upward from the same south row
foreach {name members} {west {4 5 6 7} "column a" {0 1} "column b" {2 3}} {
  set x [tile_edge [lindex $members 0] west]
  set aligned 1
  foreach index $members {
    if {abs([tile_edge $index west] - $x) > 0.001} {
      set aligned 0
    }
  }
  set stacked 1
  foreach lower [lrange $members 0 end-1] upper [lrange $members 1 end] {
    if {[tile_edge $upper south] <= [tile_edge $lower south]} {
      set stacked 0
    }
  }
  verdict [expr {$aligned && $stacked}] "$name tiles" "{$members} at x [format %.3f $x]"
}
set south_row [lsort -unique [lmap index {4 0 2} {format %.3f [tile_edge $index south]}]]
verdict [expr {[llength $south_row] == 1}] "south row of tiles" "y $south_row"
verdict [expr {[tile_edge 4 east] <= [tile_edge 0 west] && [tile_edge 0 east] <= [tile_edge 2 west]}] \
  "column order" "west, a, b from west to east"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set channels {}
foreach {lower upper} {4 5 5 6 6 7 0 1 2 3} {
  lappend channels "$lower-$upper" [expr {[tile_edge $upper south] - [tile_edge $lower north]}]
}
foreach {west east} {4 0 5 1 0 2 1 3} {
  lappend channels "$west-$east" [expr {[tile_edge $east west] - [tile_edge $west east]}]
}
foreach {pair gap} $channels {
  verdict [expr {$gap > 0.0 && $gap <= $channel_limit}] "channel $pair" [format "%.3f um" $gap]
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

set notch {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {![$blockage isSoft] && abs([lindex $box 2] - $die_x1) < 0.001 && abs([lindex $box 3] - $die_y1) < 0.001} {
    set notch $box
  }
}
if {$notch eq ""} {
  verdict 0 "notch" "no hard placement blockage at the north-east corner"
  finish
}
lassign $notch notch_x notch_y

set die_area   [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set notch_area [expr {($die_x1 - $notch_x) * ($die_y1 - $notch_y)}]
set fraction   [expr {100.0 * $notch_area / $die_area}]
lassign $notch_fraction_range low high
verdict [expr {$fraction >= $low && $fraction <= $high}] "notch fraction" \
  [format "%.1f %% of %.1f x %.1f um (limits %.0f to %.0f %%)" $fraction \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $low $high]

verdict [expr {$notch_x >= [tile_edge 7 east] && $notch_y >= [tile_edge 1 north] && $notch_y >= [tile_edge 3 north]}] \
  "notch against the inner edges" [format "corner at %.3f %.3f" $notch_x $notch_y]

foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $layer_name]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers [box_um $box] $notch]} {
      set covered 1
    }
  }
  verdict $covered "notch blocked on $layer_name" ""
}

set intruders {}
foreach row [$block getRows] {
  if {[overlap [box_um [$row getBBox]] $notch]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $notch]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [box_um $box] $notch]} {
        lappend intruders "[$net getName] strap"
      }
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "notch empty" \
  "[llength $intruders] intruders [lrange [lsort -unique $intruders] 0 4]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edges: the outer west and south edges, the east end of the south arm, and
# the two edges facing the notch
proc pin_edge {box} {
  global die_x0 die_y0 die_x1 notch_x notch_y
  lassign $box x0 y0 x1 y1
  set near 0.001
  if {abs($x0 - $die_x0) < $near} { return west }
  if {abs($y0 - $die_y0) < $near} { return south }
  if {abs($x1 - $die_x1) < $near && $y1 <= $notch_y} { return east }
  if {abs($y1 - $notch_y) < $near && $x0 >= $notch_x} { return notch_south }
  if {abs($x1 - $notch_x) < $near && $y0 >= $notch_y} { return notch_west }
  return none
}

set rules {
  {disp_*}                        {east}
  {issue_* cmpl_*}                {notch_south notch_west}
  {s_axi_* scan_* test_mode}      {west south}
  {clk axi_clk rst_n axi_rst_n}   {south}
}
set corner_x0 [expr {[tile_edge 4 east] - $corner_tolerance}]
set corner_x1 [expr {[tile_edge 0 west] + $corner_tolerance}]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

set wrong [dict create]
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set sides {}
  foreach {patterns allowed} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set sides $allowed
        set group $patterns
      }
    }
  }
  if {$sides eq ""} {
    dict lappend wrong "no interface" $name
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    dict lappend wrong $group "$name unplaced"
    continue
  }
  foreach box $boxes {
    set edge  [pin_edge [box_um $box]]
    set level [[$box getTechLayer] getRoutingLevel]
    set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$edge ni $sides || $level > $top_level} {
      dict lappend wrong $group "$name on $edge [[$box getTechLayer] getName]"
    } elseif {$group eq {clk axi_clk rst_n axi_rst_n} && ($x < $corner_x0 || $x > $corner_x1)} {
      dict lappend wrong $group "$name at x [format %.2f $x], away from the corner"
    }
  }
  dict incr counted $group
}
foreach {patterns allowed} $rules {
  set misplaced [expr {[dict exists $wrong $patterns] ? [dict get $wrong $patterns] : {}}]
  set total [expr {[dict exists $counted $patterns] ? [dict get $counted $patterns] : 0}]
  verdict [expr {$total > 0 && [llength $misplaced] == 0}] "pins $patterns" \
    "$total on {$allowed}, [llength $misplaced] wrong [lrange $misplaced 0 2]"
}
if {[dict exists $wrong "no interface"]} {
  verdict 0 "pins of no interface" [lrange [dict get $wrong "no interface"] 0 4]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set setting_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict [expr {$setting_level <= $top_level}] "signal layer setting" \
  "max_routing_layer $max_routing_layer, limit $top_signal_layer"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}]] {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "signal wires above $top_signal_layer" "$high_wires nets"

finish
