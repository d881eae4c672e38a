# Hold in scan shift, behind the clock trees
source [file join [file dirname [info script]] corners.tcl]

# The functional constraints hold scan_en and test_mode at 0, so the paths
# that only shift mode uses (flop to flop along each chain, and the reset
# bypasses) are repaired here, against the shift constraints. The first
# sign-off found the scan inputs 68 ps short of hold in this mode.
load_stage_corners 5_1_cts
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "shift mode before repair: [corner_summary]"
repair_hold 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary [corner_summary]
puts $summary
set reports $flow_dir/reports
file mkdir $reports
set channel [open $reports/5_2_scan_hold.summary w]
puts $channel $summary
close $channel
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_2_scan_hold.rpt

save_stage 5_2_scan_hold
