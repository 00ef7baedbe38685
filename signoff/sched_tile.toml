# ============================================================================
# sched_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include  = "signoff/sched_tile.limits.toml"
design   = "designs/sched_tile.json"
patience = 2

[files]
synth = "build/sched_tile/1_synth.v"
odb   = "build/sched_tile/6_final.odb"
gds   = "build/sched_tile/6_final.gds"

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
