# Detailed route
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 5_3_route_global
load_tree_constraints
set_thread_count 8
set reports $flow_dir/reports
file mkdir $reports

detailed_route -output_drc $reports/5_4_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# The layout is saved before extraction, which drops the router's patches.
save_stage 5_4_route_detail

set violations 0
if {[file exists $reports/5_4_route_drc.rpt]} {
    set channel [open $reports/5_4_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_4_route_detail.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $flow_dir/5_4_route_detail.spef
}
set summary "[corner_summary] drc $violations"
puts $summary
set channel [open $reports/5_4_route_detail.summary w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_4_route_detail.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports/5_4_route_detail.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_4_route_detail.rpt
