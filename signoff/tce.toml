# Ericeira-TCE sign-off, on the specification's limits
include = "signoff/tce.limits.toml"
design = "design.json"

# The chip divides clk by two for axil_clk with rising edges aligned, and the
# SDC times transfers between the two as synchronous.
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/tce.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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


# AXI4-Lite answers OKAY or SLVERR only, so bit 0 of each response is 0.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR"

# Inputs that the specification says are ignored.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_pix_tdata[12]", "s_pix_tdata[13]", "s_pix_tdata[14]", "s_pix_tdata[15]", "s_pix_tdata[28]", "s_pix_tdata[29]", "s_pix_tdata[30]", "s_pix_tdata[31]", "s_pix_tdata[44]", "s_pix_tdata[45]", "s_pix_tdata[46]", "s_pix_tdata[47]", "s_pix_tdata[60]", "s_pix_tdata[61]", "s_pix_tdata[62]", "s_pix_tdata[63]"]
reason = "registers are word-addressed, the protection type is not used, and the top four bits of each 16-bit pixel lane carry nothing"
