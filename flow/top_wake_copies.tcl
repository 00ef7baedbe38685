# ============================================================================
# top_wake_copies.tcl : distribution and broadcast copies below their tiles
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_1_global_place.odb
set block [ord::get_db_block]

# The copies were fixed at these places through global placement
# (top_anchors.tcl); they go there again, now that the port buffers are in,
# and detailed placement legalizes them.
source [file join [file dirname [info script]] top_copy_places.tcl]
place_copies

write_db $build_dir/4_1_global_place.odb
