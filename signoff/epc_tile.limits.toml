# epc_tile limits from the specification
kind = "block"
kit = "asap7"

# Twice the 26,000-cell estimate at LANES = 2, since synthesis settings alone move the count by half
cells = 52000

[limits]
# The tile's share of the 3% static drop; the top has 2.0
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# One block per tile every 120 cycles, in every run that prints block_cycles
[[goal]]
figure = "bench_max_block_cycles"
max = 120

# Outline at RTL freeze: 110.16 um square, from 58% utilization at the first synthesis
[[goal]]
figure = "die_area_um2"
max = 12136
