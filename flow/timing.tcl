# Timing of the placed design at the slow corner, ideal clocks
source [file join [file dirname [info script]] load.tcl]

load_stage 4_place_detail
load_constraints
estimate_parasitics -placement

set reports $flow_dir/reports
file mkdir $reports
set report $reports/5_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# cell count and SLVT share, taps and macros left out
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [regexp {^TAPCELL} [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_SL$} [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [format "wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d area_um2 %.0f slvt_pct %.1f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $cells $area [expr {100.0 * $slvt / $cells}]]
puts $summary
set channel [open $reports/5_timing.summary w]
puts $channel $summary
close $channel
