# ============================================================================
# sched_top.sdc : top clocks, modes and port budgets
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
  error "sched_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clock_period [dict get {func 1000 impl 1000 shift 10000} $mode]
create_clock -name clk -period $clock_period [get_ports clk]

set axi_divide [dict get {func 2 impl 2 shift 1} $mode]

# axi_clk is clk divided by two outside the block, and runs at the shift
# rate undivided in shift mode. It arrives at its own port, so the generated
# clock is declared there for the phase relation only.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by $axi_divide [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_clk}]

# The divider's phase error at the ports is a window of +-50 ps around the
# clk edge that each axi_clk edge coincides with. It is added to the
# uncertainty between the two clocks, because a source latency on a
# generated clock would replace the latency that is measured.
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup 80 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold  58 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk axi_clk}]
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
  # The reset synchronizers are in use in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
  # Shift mode opens every segment clock gate
  set_case_analysis 1 [get_ports scan_en]
  # In shift mode the reset ports drive the resets directly, for the tester
  set_case_analysis 1 [get_ports test_mode]
}

# Implementation leaves scan_en free for repair of the shift paths, but
# holds test_mode. Free, it opened paths from the reset ports through the
# synchronizer bypass to the AXI outputs and every reset flop, which exist
# in neither sign-off mode and stalled setup repair (top-r7, s_axi_awready
# at -546 ps in impl and +252 ps in func).
if {$mode eq "impl"} {
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Dispatch link (clk)
# ----------------------------------------------------------------------------

set dispatch_inputs [get_ports {disp_valid* disp_op*}]
set_input_delay {*}$outside -max 450 $dispatch_inputs
set_input_delay {*}$outside -min 0   $dispatch_inputs

set_output_delay {*}$outside -max 500 [get_ports disp_credit*]
set_output_delay {*}$outside -min 0   [get_ports disp_credit*]

# ----------------------------------------------------------------------------
# Completion tags (clk)
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 550 [get_ports cmpl_*]
set_input_delay {*}$outside -min 0   [get_ports cmpl_*]

# ----------------------------------------------------------------------------
# Issue ports (clk)
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max 500 [get_ports issue_*]
set_output_delay {*}$outside -min 0   [get_ports issue_*]

# ----------------------------------------------------------------------------
# Control port (axi_clk)
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$control -max 800 $axi_inputs
set_input_delay  {*}$control -min 0   $axi_inputs
set_output_delay {*}$control -max 800 $axi_outputs
set_output_delay {*}$control -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # With test_mode high each reset port drives its domain's resets directly,
  # so the tester times each against the clock of the flops it reaches:
  # rst_n against clk, axi_rst_n against axi_clk (its synchronizer and the
  # control registers)
  set_input_delay {*}$outside -max 2000 [get_ports rst_n]
  set_input_delay {*}$outside -min 0    [get_ports rst_n]
  set_input_delay {*}$control -max 2000 [get_ports axi_rst_n]
  set_input_delay {*}$control -min 0    [get_ports axi_rst_n]
} else {
  # The resets are asynchronous and reach only the first synchronizer stage,
  # so the port-to-stage wire is bounded to half a clk period. Their input
  # delay has no reference pin: -ignore_clock_latency drops the capture
  # clock's latency but keeps a reference pin's arrival, which put the ports
  # 700 ps late once the tree was built (run top-r17).
  set_input_delay -clock clk     -max 0 [get_ports rst_n]
  set_input_delay -clock axi_clk -max 0 [get_ports axi_rst_n]
  set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
  # A synchronizer's first stage has no hold requirement on its input
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}
