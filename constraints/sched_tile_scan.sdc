# ============================================================================
# sched_tile_scan.sdc : tile scan port budgets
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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max [dict get {func 400 impl 400 shift 2000} $mode] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# Scan outputs are observed in shift mode only. Since the chains were
# stitched they carry the last flop of each chain, and in the other modes
# they take the scan input budget of 400 ps.
set_output_delay {*}$outside -max [dict get {func 400 impl 400 shift 2000} $mode] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Held by case analysis in func and shift. In implementation they are timed
# as ordinary inputs, so the shift paths also get hold repair.
if {$mode eq "impl"} {
  set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0   [get_ports {scan_en test_mode}]
}
