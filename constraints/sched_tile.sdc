# ============================================================================
# sched_tile.sdc : tile clock, modes and port budgets
# ============================================================================

# Mode is func, shift or impl (implementation, scan controls left free)
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift impl}} {
  error "sched_tile.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clock_period [dict get {func 1000 impl 1000 shift 10000} $mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # The reset register is in use in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
  # Shift mode opens every segment clock gate
  set_case_analysis 1 [get_ports scan_en]
  # In shift mode rst_in drives the reset directly, for the tester
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

# The abstract is written without a driver on clk, because the timing model
# would otherwise add that driver's delay to every arc.
if {!([info exists ::abstract_view] && $::abstract_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------------
# Broadcast and wakeup inputs (south edge)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each column's broadcast copy sits in the strip below the column's lowest
# tile, and its wires rise straight up the column to at most 260 um
# (constraints specification, section 4.2). The tied tile number takes the
# same budget, since it is compared with grp_tile. The reset input comes
# from the strip and keeps the budget of 350 um of wire.
#
# Implementation keeps the former 400 ps on these inputs, 70 ps in hand:
# repair stops at zero slack, and the global route then read the paths from
# these inputs to the pick register about 45 ps slower than placement's
# estimate, with the tree's skew and hold cells on top (tile-r9: -2.7 ps
# placed, -12.2 ps after the tree, -56.3 ps on the global route).
set group_inputs [get_ports {tile_id* grp_*}]
set_input_delay {*}$outside -max [dict get {func 330 shift 330 impl 400} $mode] $group_inputs
set_input_delay {*}$outside -min 0 $group_inputs

set reset_input [get_ports rst_in]
set_input_delay {*}$outside -max 400 $reset_input
set_input_delay {*}$outside -min 0   $reset_input

# Each tile has its own copy of the distribution register beside its south edge
set wake_inputs [get_ports wake_*]
set_input_delay {*}$outside -max 150 $wake_inputs
set_input_delay {*}$outside -min 0   $wake_inputs

# ----------------------------------------------------------------------------
# Issue outputs
# ----------------------------------------------------------------------------

set issue_outputs [get_ports {issue_valid issue_op*}]
set_output_delay {*}$outside -max 780 $issue_outputs
set_output_delay {*}$outside -min 0   $issue_outputs

# Up to 623 um of wire to the farthest distribution copy (tile 2 to the copy
# of tile 7 in the frozen outline): (623 x 0.75 + 25) x 1.05 = 517 ps, 520 ps
set wake_outputs [get_ports issue_wake_*]
set_output_delay {*}$outside -max 520 $wake_outputs
set_output_delay {*}$outside -min 0   $wake_outputs
