# ============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/3_pdn.odb

# SI pins float until the chains are stitched, so that the shared tie does
# not pull every flop toward one spot.
set scan_tie_net [[ord::get_db_block] findNet scan_tie_low]
if {$scan_tie_net ne "NULL"} {
  foreach iterm [$scan_tie_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    }
  }
}

read_timing_libraries SS
read_block_libraries SS

# Scan controls stay free here, so repair sees functional and shift paths
set ::SIGNOFF_MODE impl
foreach sdc $sdc_files {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Parasitics and cell choice
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform's clock wire estimate is far above M5, where the tree will run
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

set anchored {}
if {$level eq "sched_top"} {
  source [file join [file dirname [info script]] top_anchors.tcl]
}

# The top's routability mode inflated cells by about half and spread the
# steering loop and the scoreboard over the strip, while a global route of
# such a placement used 58% of the tracks (run top-r5).
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

write_db $build_dir/4_1_global_place.odb
