# Ericeira-TCE sign-off limits for revision 3 on release 1.0's floorplan:
# the specification's limits, unchanged by the revision
kind = "block"
kit = "asap7"

# ceiling at twice the estimated 50,000 cells
cells = 100000

# core clock, AXI4-Lite clock and scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pixel stream, point stream and AXI4-Lite budgets
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_pt_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR at the slow corner, with the stated power of each active macro
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_2048x39 = 3.5

# four pixels per cycle in, one point per cycle out
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_points_per_cycle"
min = 1.0

# outline, fixed at RTL freeze: the 4:3 core at 53% starting utilization
# with its margin, 318.22 x 239.76 um
[[goal]]
figure = "die_area_um2"
max = 76300
