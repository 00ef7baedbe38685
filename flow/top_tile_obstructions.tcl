# ============================================================================
# top_tile_obstructions.tcl : the tiles' M6 obstruction held by the top
# ============================================================================
#
# The tile abstract obstructs M1 to M6 over the whole tile. The global router
# takes M7 for a transition layer (its default via is wider than 0.8 of the
# track pitch) and halves M7's capacity in every gcell that a block's own
# obstruction covers on the layer below, to leave room for fat vias from M7
# down. Over a tile no via from M7 can go down, since M6 is obstructed, and
# the halving left 4 of about 8 M7 tracks per gcell to the broadcast buses
# that cross the tiles (run top-r17).
#
# This stage moves the M6 obstruction from the tile master to the top. The
# tiles are given a copy of their master, in a library of its own and with
# the same name, pins and obstructions except M6, and the M6 rectangles
# become routing obstructions of the top block, one set per tile. Global and
# detailed routing keep M6 closed over every tile, and M7 keeps its capacity.
# A master read from LEF is frozen, so its obstructions cannot be removed in
# place. The tile's hand-off views keep their own obstruction.
#
# The stage runs in two sessions of its own (OBS_STEP copy, then swap): the
# timer makes its cell for a master only when a database is read, and a
# tile swapped onto a master made in the same session stops it.

source [file join [file dirname [info script]] settings.tcl]

set source_stage [expr {[info exists ::env(OBS_SOURCE)] ? $::env(OBS_SOURCE) : "4_cts"}]
set target_stage [expr {[info exists ::env(OBS_TARGET)] ? $::env(OBS_TARGET) : "5_0_tile_obs"}]
set moved_layer  M6
set copy_library sched_tile_route

set step [expr {[info exists ::env(OBS_STEP)] ? $::env(OBS_STEP) : ""}]
if {$step ni {copy swap}} {
  error "OBS_STEP must be copy or swap"
}
if {$step eq "copy"} {
  read_db $build_dir/$source_stage.odb
} else {
  read_db $build_dir/$target_stage.odb
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set layer [$tech findLayer $moved_layer]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
if {[llength $tiles] == 0} {
  error "no block instance in [$block getName]"
}
set master [[lindex $tiles 0] getMaster]
foreach inst $tiles {
  if {[$inst getMaster] ne $master} {
    error "[$inst getName] has master [[$inst getMaster] getName], not [$master getName]"
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed at [$inst getOrient], not R0"
  }
}
if {[[$master getLib] getName] eq $copy_library} {
  error "the tiles already use the copy of their master in $copy_library"
}

if {$step eq "copy"} {

# ----------------------------------------------------------------------------
# Copy of the master without the M6 obstruction
# ----------------------------------------------------------------------------

set library [odb::dbLib_create $db $copy_library $tech]
set copy [odb::dbMaster_create $library [$master getName]]
$copy setType [$master getType]
$copy setWidth [$master getWidth]
$copy setHeight [$master getHeight]
lassign [$master getOrigin] origin_x origin_y
$copy setOrigin $origin_x $origin_y

set pin_boxes 0
foreach mterm [$master getMTerms] {
  set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$mterm getShape]]
  foreach mpin [$mterm getMPins] {
    set pin [odb::dbMPin_create $term]
    foreach box [$mpin getGeometry] {
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr pin_boxes
    }
  }
}

set kept 0
set moved {}
foreach box [$master getObstructions] {
  set box_layer [$box getTechLayer]
  if {$box_layer ne "NULL" && [$box_layer getName] eq $moved_layer} {
    lappend moved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    odb::dbBox_create $copy $box_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr kept
  }
}
if {[llength $moved] == 0} {
  error "the master [$master getName] has no $moved_layer obstruction"
}
$copy setFrozen
write_db $build_dir/$target_stage.odb
exit 0
}

# ----------------------------------------------------------------------------
# The copy and the obstruction read back
# ----------------------------------------------------------------------------

set library [$db findLib $copy_library]
if {$library eq "NULL"} {
  error "no library $copy_library in $target_stage.odb"
}
set copy [$library findMaster [$master getName]]
set pin_boxes 0
foreach mterm [$copy getMTerms] {
  foreach mpin [$mterm getMPins] {
    incr pin_boxes [llength [$mpin getGeometry]]
  }
}
set kept [llength [$copy getObstructions]]
set moved {}
foreach box [$master getObstructions] {
  set box_layer [$box getTechLayer]
  if {$box_layer ne "NULL" && [$box_layer getName] eq $moved_layer} {
    lappend moved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Tiles onto the copy, and the obstruction onto the top
# ----------------------------------------------------------------------------

set created 0
foreach inst $tiles {
  lassign [$inst getOrigin] x0 y0
  if {![$inst swapMaster $copy]} {
    error "[$inst getName] could not take the copy of its master"
  }
  foreach rect $moved {
    lassign $rect x1 y1 x2 y2
    odb::dbObstruction_create $block $layer [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
      [expr {$x0 + $x2}] [expr {$y0 + $y2}]
    incr created
  }
}

set summary [open $report_dir/5_0_tile_obs.txt w]
puts $summary [format "%-32s %s" "source stage" $source_stage]
puts $summary [format "%-32s %d" "tiles" [llength $tiles]]
puts $summary [format "%-32s %d" "pin shapes copied" $pin_boxes]
puts $summary [format "%-32s %d" "obstructions kept in the copy" $kept]
puts $summary [format "%-32s %d" "$moved_layer obstructions on the top" $created]
close $summary
puts [exec cat $report_dir/5_0_tile_obs.txt]

write_db $build_dir/$target_stage.odb
