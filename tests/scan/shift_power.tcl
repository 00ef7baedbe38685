# ============================================================================
# shift_power.tcl : tile power from the scan shift activity
# ============================================================================

foreach lib $env(SHIFT_LIBS) {
  read_liberty $lib
}
read_verilog $env(SHIFT_NETLIST)
link_design $env(SHIFT_TOP)

# The kit's Liberty counts time in ps, so the 10 ns shift clock is 10000
create_clock -name clk -period 10000 [get_ports clk]

if {[info exists env(SHIFT_SPEF)] && $env(SHIFT_SPEF) ne ""} {
  read_spef $env(SHIFT_SPEF)
}

read_vcd -scope $env(SHIFT_SCOPE) $env(SHIFT_VCD)
report_power
