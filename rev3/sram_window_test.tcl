# The SRAM clock window check, made to fail
#
# On the tree stage, four buffers go in front of one SRAM's clk pin, which
# moves its clock out of its window. On the routed layout, extracted, the
# same SRAM's window moves instead (SRAM_WINDOW names a copy with it
# shifted), since new buffers would have no extracted wires.
source [file normalize [file join [file dirname [info script]] .. flow corners.tcl]]
source [file normalize [file join [file dirname [info script]] .. flow clock_report.tcl]]
source [file normalize [file join [file dirname [info script]] .. flow sram_window.tcl]]

load_stage_corners $::env(WINDOW_STAGE)
load_tree_constraints
set sram [get_cells $::env(WINDOW_SRAM)]
if {$::env(WINDOW_STAGE) eq "5_1_cts"} {
    set pin [sta::sta_to_db_pin [get_pins [get_full_name $sram]/clk]]
    for {set i 0} {$i < 4} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [sta::db_to_sta_pin $pin]] \
            -buffer_name window_test -net_name window_test
    }
    estimate_parasitics -placement
} else {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $flow_dir/$::env(WINDOW_STAGE).spef
    }
}
set outside [check_sram_windows [read_sram_windows] $::env(WINDOW_REPORT) "Window check test on $::env(WINDOW_STAGE)"]
puts "outside: $outside"
if {[llength $outside] > 0} {
    error "SRAM clock arrivals outside their windows: [join $outside {, }]"
}
