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

# OUTLINE
# 46% utilization: 5,695 um2 of routed standard cells (run lg-13) over the core beside the four
# banks (1,124 um2), at 2:1 with the core two rows inside the die, gives about 166 x 83 um; the
# bar leaves 3% for the cells that a larger outline adds or removes.

[[goal]]
figure = "die_area_um2"
max = 14200
