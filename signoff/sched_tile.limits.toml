# Scheduler tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                        # twice the planned 26,000 instances

[limits]
ir_drop_pct = 0.4                    # tile share of 2.4% at measured power (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
