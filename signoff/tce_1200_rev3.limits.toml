# Ericeira-TCE sign-off limits for revision 3 of the 1.2 GHz grade:
# the grade's limits, unchanged by the revision. The core clock at
# 1.2 GHz and the AXI4-Lite clock divided from it by two; outline, pins,
# memories and every other bar as in tce.
kind = "block"
kit = "asap7"

# ceiling at twice the estimated 50,000 cells
cells = 100000

# core clock, AXI4-Lite clock and scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pixel stream, point stream and AXI4-Lite budgets: the chip's own delays,
# which do not scale with the block's clock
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

# IR at the slow corner; the stated power of each active macro at 1.06 GHz,
# scaled by 1.2 / 1.06 for the faster clock
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.84
macro_mw.fakeram_256x64 = 2.84
macro_mw.fakeram7_2048x39 = 3.97

# four pixels per cycle in, one point per cycle out
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_points_per_cycle"
min = 1.0

# the outline of release 1.0, so the grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 76300
