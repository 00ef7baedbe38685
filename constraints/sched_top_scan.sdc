# ============================================================================
# sched_top_scan.sdc : top scan port budgets
# ============================================================================

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Chains of the clk domain (0 to 43: tiles 0 to 31, top 32 to 43)
# ----------------------------------------------------------------------------

set axi_chain 44

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_scan_in  [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}

set_input_delay {*}$outside -max [dict get {func 400 impl 400 shift 2000} $mode] $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in

# Scan outputs are observed in shift mode only. In the other modes they keep
# the 400 ps of the scan inputs, as the tile's scan outputs do, so that the
# chains' last flops reach their ports within an ordinary output budget.
set_output_delay {*}$outside -max [dict get {func 400 impl 400 shift 2000} $mode] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# ----------------------------------------------------------------------------
# Chain of the axi_clk domain (44)
# ----------------------------------------------------------------------------

set_input_delay {*}$control -max [dict get {func 400 impl 400 shift 2000} $mode] [get_ports scan_in\[$axi_chain\]]
set_input_delay {*}$control -min 0 [get_ports scan_in\[$axi_chain\]]
set_output_delay {*}$control -max [dict get {func 400 impl 400 shift 2000} $mode] [get_ports scan_out\[$axi_chain\]]
set_output_delay {*}$control -min 0 [get_ports scan_out\[$axi_chain\]]

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Held by case analysis in func and shift. In implementation scan_en is
# timed as an input, so the shift paths also get hold repair. It changes
# only between shift cycles, whose clock is 100 MHz, so its tree to the
# scan flops is given the whole functional cycle here: with the 400 ps of
# an ordinary input it missed by up to 211 ps over the top's 15,000 flops
# and took most of the placement repair's time (top-r19).
if {$mode eq "impl"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
