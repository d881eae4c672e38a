# Final layout and its timing with extracted parasitics
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage_corners 6_1_fill
load_tree_constraints
set reports $flow_dir/reports
file mkdir $reports

# The layout is written before extraction, which drops the router's patches.
save_stage 6_final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $flow_dir/6_final.spef
}

set report $reports/6_final.rpt
set clocks [report_clock_trees $reports/6_final_clocks.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# reset gating of the handshake outputs, through the synchronizers' clear arcs
if {[info exists ::env(TCE_RESET_PORT_BOUND)] && $::env(TCE_RESET_PORT_BOUND) eq "1"} {
    set gated_ports [get_ports {s_pix_tready m_pt_tvalid s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
    file delete -force $reports/6_final_reset.rpt
    foreach corner [dict keys $corners] {
        report_checks -from [get_ports {rst_n axil_rst_n}] -to $gated_ports -path_delay max -corner $corner \
            -group_path_count 7 -endpoint_path_count 1 -format end -digits 1 >> $reports/6_final_reset.rpt
    }
    report_checks -from [get_ports {rst_n axil_rst_n}] -to $gated_ports -path_delay max -corner ss -digits 1 \
        >> $reports/6_final_reset.rpt
    puts [exec grep -E {^(s_pix|m_pt|s_axil)} $reports/6_final_reset.rpt]
}

set summary "[corner_summary] $clocks"
puts $summary
set channel [open $reports/6_final.summary w]
puts $channel $summary
close $channel
