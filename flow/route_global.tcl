# Global route, with repair on the routes
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 5_2_scan_hold
load_tree_constraints
set_thread_count 8
set reports $flow_dir/reports
file mkdir $reports

# The reserved M7 tracks are obstructions from the floorplan on, so the
# router sees M7 with two tracks in three. Every layer keeps a quarter of
# its tracks for the detailed router's detours, but for M6: over the SRAMs,
# which block M1 to M4, it is the only horizontal layer, and with that
# reserve the bank buses overflowed it across the east bank columns.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
global_route -congestion_report_file $reports/5_3_congestion.rpt -verbose

# Repair on the routes' parasitics
estimate_parasitics -global_routing
puts "before repair: [corner_summary]"
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_constant_nets
repair_timing -setup -setup_margin 5
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
set summary [corner_summary]
puts $summary
set channel [open $reports/5_3_route_global.summary w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_3_route_global.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports/5_3_route_global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_3_route_global.rpt

save_stage 5_3_route_global
