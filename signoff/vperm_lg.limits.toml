# Cambrils-VPERM lane-group partition: limits from the block specification

kind = "block"
kit = "asap7"
cells = 44000    # twice the partition's estimate of 22,000

[limits]
derate_percent = 5    # 5% OCV, early and late
ir_drop_pct = 1.0     # partition share of the 3% VDD and VSS budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.008, 0.030]    # hold, setup
