# Ericeira-TCE functional mode for writing the timing views (ps, fF)

# clocks
# The core clock period is the speed grade's, which the Makefile takes from
# the grade's design file and the sign-off configuration sets for each mode.
# The chip divides clk by two for axil_clk.
set clk_period $::env(TCE_CLK_PERIOD_PS)
set axil_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip divides clk by two for axil_clk and may deliver the two pins up
# to 20 ps apart, either way round. That skew comes on top of the ordinary
# uncertainty for transfers between the clocks, in both directions.
set_clock_uncertainty -setup 48 -from clk -to axil_clk
set_clock_uncertainty -setup 48 -from axil_clk -to clk
set_clock_uncertainty -hold 28 -from clk -to axil_clk
set_clock_uncertainty -hold 28 -from axil_clk -to clk

# Case analysis: functional use has scan shift and test mode off, so the
# scan multiplexers and the clock gates' test enables are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's SRAM macros come with a typical view only, so their own delays
# are derated by 10% in place of the 5% that the cells get.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets. The block was closed with each budget counted from the mean
# arrival of its own clock at the registers (about 300 ps after the pin at
# SS), not from the clock pin. The timing views leave port delays out, so
# here they stand against the clocks as created. The chip gets the budgets
# as the block was closed to in the SDC that make handoff writes for each
# mode.

# pixel stream
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay -clock clk -max 470 $pixel_inputs
set_input_delay -clock clk -min 0 $pixel_inputs
set_output_delay -clock clk -max 470 [get_ports s_pix_tready]
set_output_delay -clock clk -min 0 [get_ports s_pix_tready]

# point stream
set point_outputs [get_ports {m_pt_tdata[*] m_pt_tvalid m_pt_tlast}]
set_input_delay -clock clk -max 425 [get_ports m_pt_tready]
set_input_delay -clock clk -min 0 [get_ports m_pt_tready]
set_output_delay -clock clk -max 425 $point_outputs
set_output_delay -clock clk -min 0 $point_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay -clock axil_clk -max 755 $axil_inputs
set_input_delay -clock axil_clk -min 0 $axil_inputs
set_output_delay -clock axil_clk -max 755 $axil_outputs
set_output_delay -clock axil_clk -min 0 $axil_outputs

# The resets are asynchronous pins. Each reaches the clear pins of its two
# synchronizer stages, and a hold check against either clock means nothing
# for such a pin. Revisions time each pin on through the clear arcs to the
# registers that the synchronized reset clears, within two core periods.
# Releases 1.0 to 2.0 were signed off with the bound ending at the clear
# pins, which a build without TCE_RESET_PORT_BOUND keeps.
set reset_port_bound [expr {[info exists ::env(TCE_RESET_PORT_BOUND)] && $::env(TCE_RESET_PORT_BOUND) eq "1"}]
if {$reset_port_bound} {
  set ::sta_preset_clear_arcs_enabled 1
}
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# Reset gating of the handshake outputs. A pin that falls just after an edge
# must have the gated valid and ready outputs low at the far side by the next
# edge of their own clock, so the bound is one period of that clock, from
# which the timer takes the port's output delay.
if {$reset_port_bound} {
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_ports {s_pix_tready m_pt_tvalid}]
  set_max_delay -ignore_clock_latency $axil_period -from [get_ports axil_rst_n] \
    -to [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
}

# scan ports
# The chains carry no functional data, but the last flop of each chain still
# drives its scan_out. Chains 0 to 14 are on clk and chain 15 on axil_clk, and
# each port gets the pixel stream's budget against the clock of its chain.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk -max 470 $scan_core_inputs
set_input_delay -clock clk -min 0 $scan_core_inputs
set_output_delay -clock clk -max 470 $scan_core_outputs
set_output_delay -clock clk -min 0 $scan_core_outputs
set_input_delay -clock axil_clk -max 470 [get_ports {scan_in[15]}]
set_input_delay -clock axil_clk -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock axil_clk -max 470 [get_ports {scan_out[15]}]
set_output_delay -clock axil_clk -min 0 [get_ports {scan_out[15]}]
