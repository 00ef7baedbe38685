# ============================================================================
# sched_top.toml : sign-off configuration of the scheduler top
# ============================================================================

include = "signoff/sched_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/sched_top/1_synth.v"
odb   = "build/sched_top/6_final.odb"
gds   = "build/sched_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sched_top.sdc", "constraints/sched_top_scan.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sched_top.sdc", "constraints/sched_top_scan.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Hardened tile
[[macro]]
name = "sched_tile"
lef  = "build/sched_tile/sched_tile.lef"
gds  = "build/sched_tile/6_final.gds"
lib  = { slow = "build/sched_tile/sched_tile_ss.lib", typical = "build/sched_tile/sched_tile_tt.lib", fast = "build/sched_tile/sched_tile_ff.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Resets
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset port, synchronized by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "control reset port, synchronized by two flops on axi_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the reset"

# Drivers and loads at the block's ports
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "disp_credit*"
modes     = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets as a floor
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10
