# Scheduler top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000                        # twice the planned 19,000 instances of the top's own logic

[limits]
ir_drop_pct = 2.0                    # top share of 2.4% at measured power (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[goal]]
figure = "bench_issue_rate"          # FIGURE issue_rate from the chain-storm workload run
min = 8.0
