# ============================================================================
# sched_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include  = "signoff/sched_tile.limits.toml"
design   = "designs/sched_tile.json"
patience = 2

# The tile's build folder; a trial build is signed off with -D tile_build=FOLDER
[vars]
tile_build = "build/sched_tile"

[files]
synth = "$tile_build/1_synth.v"
odb   = "$tile_build/7_eco.odb"
gds   = "$tile_build/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sched_tile.sdc", "constraints/sched_tile_scan.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sched_tile.sdc", "constraints/sched_tile_scan.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Port budgets, derived from the top's in the constraints specification
[[timing.port]]
name     = "wake_*"
input_ns = [0.0, 0.15]

[[timing.port]]
name     = "grp_*"
input_ns = [0.0, 0.33]

[[timing.port]]
name     = "rst_in"
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "tile_id*"
input_ns = [0.0, 0.33]

[[timing.port]]
name      = "issue_wake_*"
output_ns = [0.0, 0.52]

[[timing.port]]
name      = "issue_op*"
output_ns = [0.0, 0.78]

[[timing.port]]
name      = "issue_valid"
output_ns = [0.0, 0.78]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Power at the chain storm with full tiles; +power_storm leaves out the
# workload run's storms with links one and two groups apart
[power]
workload = "test=workload +power_storm"
