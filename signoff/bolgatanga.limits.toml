# Bolgatanga-LLE: the specification's limits for the 980 ps base revision

kind = "block"
kit = "asap7"
cells = 104000                  # twice the planned 52,000 cells; the size bar is a multiple of this

[limits]
ir_drop_pct = 3                 # per rail, at the workload's power

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.98
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# input stream from the DMA reader across the ISP, ready included
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# output stream to the adjacent blend stage
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_pct = [0, 40]

# reset and scan ports at the functional clock
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

# every port at the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0   # at full access
macro_mw.fakeram7_2048x39 = 5.0

# two pixels every cycle across frame boundaries
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# a fifth of a 3840x2160 frame at two pixels a cycle
[[goal]]
figure = "bench_estimator_cycles"
max = 829440

# the outline fixed at RTL freeze: die 187.92 x 224.64 um, 54% utilization, 1.2:1 tall
[[goal]]
figure = "die_area_um2"
max = 42215
