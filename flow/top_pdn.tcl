# ============================================================================
# top_pdn.tcl : top power grid from the rails to the M9 bumps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_threads

read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Bumps sit on a 50 um checkerboard whose first site is 25 um in from the
# die corner. Every bump column gets one M9 strap of each net under its
# pad, 8 um apart, and a second pair halfway to the next column.
set bump_pitch  50.0
set bump_offset 25.0

define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.4 -pitch [expr {$bump_pitch / 2}] \
  -offset [expr {$bump_offset - 4.0 - $core_margin}] -starts_with POWER

# Every via array above M6 gets an explicit cut pitch, because pdngen packs
# V6 to V8 cuts closer than the sign-off deck allows.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# The M7 straps cross the tiles' M6 supply pins and drop vias onto them
define_pdn_grid -name tiles -macro -cells sched_tile -voltage_domains CORE \
  -orient {R0} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/3_pdn.odb
