# Clock arrival figures of a layout with built trees

# Rising-edge arrival of a clock at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of a clock's registers. Clock gates and macros are no sinks,
# and spare flops, which no path reaches, are left out.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(ICG|fakeram)} [get_property $cell ref_name]] &&
            !($::spare_cells && [string match ${::spare_prefix}* [get_full_name $cell]])} {
            lappend pins $pin
        }
    }
    return $pins
}

# {clock pins}: clock pins of the registers at either end of a path
# between the two clocks
proc crossing_registers {} {
    set registers {}
    foreach clock {clk axil_clk} {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            dict set registers [get_full_name $cell] $clock
        }
    }
    set found {clk {} axil_clk {}}
    foreach {from to} {clk axil_clk axil_clk clk} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 20]
        foreach path $paths {
            foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
                    continue
                }
                set name [get_full_name $cell]
                if {![dict exists $registers $name] || [regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} {
                    continue
                }
                dict set found [dict get $registers $name] $name 1
            }
        }
    }
    set pins {}
    foreach clock {clk axil_clk} {
        dict set pins $clock [lmap name [dict keys [dict get $found $clock]] {
            get_pins -of_objects [get_cells -quiet $name] -filter "name == CLK"
        }]
    }
    return $pins
}

# How much later clk reaches its crossing registers than axil_clk reaches
# its own, at SS
proc crossing_gap {crossing} {
    set clk [mean [lmap pin [dict get $crossing clk] {clock_arrival $pin clk ss}]]
    set axil [mean [lmap pin [dict get $crossing axil_clk] {clock_arrival $pin axil_clk ss}]]
    expr {$clk - $axil}
}

# Insertion delay and skew of each clock at its registers, the arrival of
# both clocks at the crossing registers and of clk at the SRAMs, at each
# corner, and the largest slew in the clock network. Returns a summary line.
proc report_clock_trees {file} {
    set channel [open $file w]
    set crossing [crossing_registers]
    set srams [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
    set summary {}
    foreach corner [dict keys $::corners] {
        puts $channel "Corner $corner (ps, register clock pins)"
        puts $channel [format "  %-28s %6s %8s %8s %8s %6s" clock sinks mean min max skew]
        foreach clock {clk axil_clk} {
            set times [lmap pin [register_clock_pins $clock] {clock_arrival $pin $clock $corner}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $channel [format "  %-28s %6d %8.1f %8.1f %8.1f %6.1f" $clock [llength $times] [mean $times] $low $high [expr {$high - $low}]]
            lappend summary [format "%s_%s_insertion_ps %.1f %s_%s_skew_ps %.1f" $corner $clock [mean $times] $corner $clock [expr {$high - $low}]]
        }
        foreach clock {clk axil_clk} {
            set times [lmap pin [dict get $crossing $clock] {clock_arrival $pin $clock $corner}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $channel [format "  %-28s %6d %8.1f %8.1f %8.1f %6.1f" "$clock, crossing registers" [llength $times] [mean $times] $low $high [expr {$high - $low}]]
            dict set crossing_mean $clock [mean $times]
        }
        set gap [expr {[dict get $crossing_mean axil_clk] - [dict get $crossing_mean clk]}]
        puts $channel [format "  axil_clk minus clk at the crossing registers: %.1f" $gap]
        lappend summary [format "%s_crossing_gap_ps %.1f" $corner $gap]
        foreach pin $srams {
            puts $channel [format "  %-60s %8.1f" [get_full_name $pin] [clock_arrival $pin clk $corner]]
        }
    }

    # Slew on clock nets at the worst corner, at the SRAMs apart
    set worst {0.0 {} 0.0 {}}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            set kind [expr {[[$iterm getInst] isBlock] ? 2 : 0}]
            foreach edge {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $edge]
                if {$slew > [lindex $worst $kind]} {
                    lset worst $kind $slew
                    lset worst [expr {$kind + 1}] [get_full_name $pin]
                }
            }
        }
    }
    puts $channel [format "Largest clock slew: %.1f ps at %s, and %.1f ps at SRAM pin %s" {*}$worst]
    lappend summary [format "clock_slew_ps %.1f sram_clock_slew_ps %.1f" [lindex $worst 0] [lindex $worst 2]]

    puts $channel "\nreport_clock_skew"
    sta::redirect_string_begin
    report_clock_skew -digits 1
    report_clock_skew -hold -digits 1
    puts $channel [sta::redirect_string_end]
    close $channel
    return [join $summary]
}
