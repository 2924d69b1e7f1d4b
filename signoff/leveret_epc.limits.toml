# leveret_epc limits from the specification
kind = "block"
kit = "asap7"

# Twice the top's own 17,000-cell estimate, since synthesis settings alone move the count by half
cells = 34000

[limits]
# The top's share of the 3% static drop; each tile has 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate
[power]
macro_mw.fakeram_256x64 = 3.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Dose input, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Corrected output, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Other ports in func, such as scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# 6.4 pixels per cycle, in every run that prints pixels_per_cycle
[[goal]]
figure = "bench_min_pixels_per_cycle"
min = 6.4

# Outline at RTL freeze: 720.576 by 336.960 um, two rows of six 110.16 um tiles at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 242806
