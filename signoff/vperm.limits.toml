# Cambrils-VPERM top level: limits from the block specification

kind = "block"
kit = "asap7"
cells = 130000    # twice the top level's own estimate: the spine, about 65,000 cells without
                  # buffers and ties once the gather arbiter's index store is in

[limits]
derate_percent = 5    # 5% OCV, early and late
ir_drop_pct = 2.0     # top share of the 3% VDD and VSS budget; VDDA_TS is held to 2% here alone

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["rp_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.008, 0.030]    # hold, setup

# WEST EDGE

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ix_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["uop_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# REGISTER PORT

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# EAST EDGE

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["red_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_gather_epc"    # elements per cycle, gather with no bank conflicts
min = 16

[[goal]]
figure = "bench_slide_bpc"     # source bits per cycle, back-to-back slides
min = 1024

[[goal]]
figure = "bench_compress_bpc"  # source bits per cycle, back-to-back compresses
min = 1024

[[goal]]
figure = "bench_max_slide_latency"    # cycles, last needed source beat to result beat
max = 9
