# SRAM and register clock arrivals of a routed layout, extracted with the
# tracks empty and under the coupling bound for the chip's buses
source [file normalize [file join [file dirname [info script]] .. flow corners.tcl]]
source [file normalize [file join [file dirname [info script]] .. flow clock_report.tcl]]
source [file normalize [file join [file dirname [info script]] .. flow chip_wires.tcl]]

load_stage_corners 5_5_eco
load_tree_constraints

proc arrival_sides {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc arrivals {label out} {
    set registers [register_clock_pins clk]
    foreach corner [dict keys $::corners] {
        set early {}
        set late {}
        foreach pin $registers {
            lassign [arrival_sides $pin $corner] low high
            lappend early $low
            lappend late $high
        }
        puts $out [join [list $label $corner registers [format %.1f [mean $early]] [format %.1f [mean $late]]] \t]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
            lassign [arrival_sides $pin $corner] low high
            puts $out [join [list $label $corner [get_full_name $pin] [format %.1f $low] [format %.1f $high]] \t]
        }
    }
}

set out [open $::env(SRAM_BOUND) w]
puts $out [join {parasitics corner pin early late} \t]
foreach corner [dict keys $corners] {
    read_spef -corner $corner $flow_dir/5_5_eco.spef
}
arrivals empty $out
read_coupling_bound $flow_dir/5_5_eco_chip.spef
arrivals bound $out
close $out
puts "clock arrivals: $::env(SRAM_BOUND)"
