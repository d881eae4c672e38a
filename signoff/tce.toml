# Ericeira-TCE sign-off, on the specification's limits
include = "signoff/tce.limits.toml"
design = "design.json"

# The chip divides clk by two for axil_clk with rising edges aligned, and the
# SDC times transfers between the two as synchronous.
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/tce.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_shift.sdc"]

# The clock, reset and scan pins have no budget in functional use, but the
# chip drives them like the data ports.
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# The scan ports have no functional budget in the specification. The SDC
# gives them the pixel stream's, against the clock of each chain.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Our own models: the kit's OR a write into the old word.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sram/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; functional use holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once and released through its own two-stage synchronizer"

