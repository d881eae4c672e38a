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

set summary "[corner_summary] $clocks"
puts $summary
set channel [open $reports/6_final.summary w]
puts $channel $summary
close $channel
