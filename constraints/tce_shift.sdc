# Ericeira-TCE scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may still arrive up to 20 ps apart, either way round,
# so transfers between the clocks get that skew on top of the ordinary
# uncertainty.
set_clock_uncertainty -setup 48 -from clk -to axil_clk
set_clock_uncertainty -setup 48 -from axil_clk -to clk
set_clock_uncertainty -hold 28 -from clk -to axil_clk
set_clock_uncertainty -hold 28 -from axil_clk -to clk

# Case analysis: the chains shift and every clock gate is open through its
# test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# The tester's budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# core clock ports, with chains 0 to 14
set core_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser m_pt_tready scan_in[0] scan_in[1]
                            scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {s_pix_tready m_pt_tdata[*] m_pt_tvalid m_pt_tlast scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite ports, with chain 15
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready
                            scan_in[15]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[15]}]
set_input_delay {*}$axil -max 3000 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 3000 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# The resets stay asynchronous pins that reach nothing but their
# synchronizers, which have no test bypass, and the tester holds them high
# while shifting. They get what a 10 ns cycle leaves after the tester's 3 ns
# budget, with no hold check against either clock. Revisions time them on
# through the synchronizers' clear arcs.
if {[info exists ::env(TCE_RESET_PORT_BOUND)] && $::env(TCE_RESET_PORT_BOUND) eq "1"} {
  set ::sta_preset_clear_arcs_enabled 1
}
set_max_delay -ignore_clock_latency 7000 -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
