# Repair of the last violations on the routed layout
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] chip_wires.tcl]

load_stage_corners 5_4_route_detail
load_tree_constraints
set_thread_count 8
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Violations in the router's report. The router writes the report after
# every run, empty where it left none, so only its entries count.
proc route_violations {report} {
    if {![file exists $report]} {
        error "the router wrote no report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Detailed routing of the touched nets. Where the router leaves
# violations, the nets that it names lose their wires and are routed again,
# twice at most: on tce_1200_rev3 a round's reroute left 78 shorts in the
# bank channels, which the extraction refuses.
proc route_eco {} {
    set report $::reports/5_5_eco_drc.rpt
    set options [list -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] -verbose 1]
    file delete -force $report
    detailed_route -output_drc $report {*}$options
    for {set again 0} {$again < 2 && [route_violations $report] > 0} {incr again} {
        set channel [open $report]
        set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
        close $channel
        if {[llength $names] == 0} {
            break
        }
        global_route -start_incremental
        foreach name $names {
            set net [[ord::get_db_block] findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                set iterm [lindex [$net getITerms] 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        global_route -end_incremental
        puts "[llength $names] nets with violations routed again"
        file delete -force $report
        detailed_route -output_drc $report {*}$options
    }

    # Where the reroutes still leave violations, every signal and clock
    # wire goes and the detailed router starts again on the guides as they
    # stand, and where that fails too, on a new global route with the layer
    # reserves of the routing stage. With the point stream mend, one
    # round's repairs on tce_rev2 touched 338 nets, whose reroute left 42
    # violations and the two retries 37 and 43, and the guides alone then
    # left 228. Each of these routes the whole layout again, which moves
    # the coupling of every net.
    foreach step {guides global} {
        if {[route_violations $report] == 0} {
            break
        }
        set count 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        if {$step eq "global"} {
            set_global_routing_layer_adjustment M2-M7 0.25
            set_global_routing_layer_adjustment M6 0.0
            global_route -congestion_report_file $::reports/5_5_congestion.rpt
        }
        puts "$count nets routed again on the $step route"
        file delete -force $report
        detailed_route -output_drc $report {*}$options
    }
}

# The routed layout goes on as it is unless something is repaired. It is
# saved before each extraction, which drops the router's patches.
save_stage 5_5_eco

proc extract {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $::flow_dir/$name.spef
    }
}

# The bound for the chip's buses on the reserved tracks: their wires are
# put in for the extraction only, and every coupling is read scaled. The
# timer keeps these parasitics for the repairs that follow.
proc extract_bound {name} {
    set wires [add_chip_wires]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/${name}_chip.spef
    remove_chip_wires $wires
    read_coupling_bound $::flow_dir/${name}_chip.spef
}

# Clock nets with wire on the reserved layer
proc clock_nets_on_layer {layer} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Clock trees below the reserved tracks
# Each of our M7 tracks lies beside a reserved one, so a clock wire on M7
# runs next to a chip bus over its whole length. The bound then pulls the
# late and early arrivals of one clock apart, which made most of its hold
# misses between neighbouring registers. The clock nets on M7 are routed
# again with the clock range ending below it. The router holds only the
# nets above the leaves to that range, so leaf nets that reach registers
# can come back on M7.
set tech [ord::get_db_tech]
set below_reserved [[$tech findRoutingLayer [expr {[[$tech findLayer $reserved_layer] getRoutingLevel] - 1}]] getName]
set clock_range [lindex [split $clock_layers -] 0]-$below_reserved
set_routing_layers -signal $signal_layers -clock $clock_range
set clock_nets [clock_nets_on_layer $reserved_layer]
if {[llength $clock_nets] > 0} {
    global_route -start_incremental

    # A pin taken off its net and put back marks the net for the router.
    foreach net $clock_nets {
        odb::dbWire_destroy [$net getWire]
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    route_eco
    save_stage 5_5_eco
}
puts "[llength $clock_nets] clock nets routed again, [llength [clock_nets_on_layer $reserved_layer]] left with wire on $reserved_layer"

# The repair of the scan enable and test mode nets, with their case
# analysis put back as the SDC sets it rather than by reading the SDC again,
# so that the port budgets stay those loaded at the start
proc repair_constant_nets_keeping_budgets {} {
    set channel [open $::env(SDC)]
    set text [read $channel]
    close $channel
    set values {}
    foreach port {scan_en test_mode} {
        set pattern [format {\nset_case_analysis ([01]) \[get_ports %s\]} $port]
        if {![regexp $pattern $text -> value]} {
            error "no case analysis of $port in $::env(SDC)"
        }
        dict set values $port $value
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $::max_wire_length
    dict for {port value} $values {
        set_case_analysis $value [get_ports $port]
    }
}

# Cell, place and pins of each net, to find the nets that a repair touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
}

# Rounds of repair until the extracted layout has nothing left to repair,
# with the reserved tracks empty as sign-off sees them and with the bound
# for the chip's buses. The repairs run on the bound, which is the
# pessimistic side for setup and hold alike.
# The trees were matched at the crossing registers on estimated wires,
# which put the large clk tree about 25 ps late at SS, so the match is
# checked again here: one delay buffer at the root of axil_clk moves it by
# about 24 ps at SS and 14 ps at FF.
# At most ten rounds. A reroute from new guides moves the coupling by some
# ps either way, and tce_1200_rev2 with the point stream mend still missed
# the bound's hold by 0.5 ps after five, so the best round is kept: one
# without slew or load violations first, then one that meets setup and
# hold, then the one with the most slack left, the bound's included.
proc better_round {score best} {
    foreach index {0 1} {
        if {[lindex $score $index] != [lindex $best $index]} {
            return [expr {[lindex $score $index] < [lindex $best $index]}]
        }
    }
    return [expr {[lindex $score 2] > [lindex $best 2]}]
}
set crossing {}
set touched 0
set rounds 10
set best {}
for {set round 1} {$round <= $rounds} {incr round} {
    extract 5_5_eco
    if {$crossing eq ""} {
        set crossing [crossing_registers]
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set gap [crossing_gap $crossing]

    # The extraction lumps the capacitance between our M6 wires and the
    # chip wires above them to ground, where the bound can't drop it on the
    # early side, so the bound is taken with the tracks empty as well.
    read_coupling_bound $flow_dir/5_5_eco.spef
    set bound_setup [worst_slack -max]
    set bound_hold [worst_slack -min]
    extract_bound 5_5_eco
    set bound_setup [expr {min($bound_setup, [worst_slack -max])}]
    set bound_hold [expr {min($bound_hold, [worst_slack -min])}]
    puts [format "round %d: setup %.1f ps, hold %.1f ps, %d slew or load violations, clk %.1f ps after axil_clk at the crossing registers; bound setup %.1f ps, hold %.1f ps" \
        $round $setup $hold $electrical $gap $bound_setup $bound_hold]

    # Where the tree builder has made axil_clk late by itself, no delay
    # buffer of ours is left to take out.
    set delays [get_cells -quiet axil_clk_delay*]
    set later [expr {$gap < -12 && [llength $delays] > 0}]
    set earlier [expr {$gap > 12}]
    set timing_met [expr {$setup >= 0 && $hold >= 0 && !$later && !$earlier && $bound_setup >= 0 && $bound_hold >= 0}]
    if {$timing_met && $electrical == 0} {
        break
    }
    set score [list [expr {$electrical > 0}] [expr {$setup < 0 || $hold < 0}] [expr {min($setup, $hold, $bound_setup, $bound_hold)}]]
    if {$best eq "" || [better_round $score [lrange $best 1 end]]} {
        set best [list $round {*}$score]
        save_snapshot -replace best_round
    }
    if {$round == $rounds} {
        if {[lindex $best 0] != $round} {
            restore_snapshot best_round
            save_stage 5_5_eco
            puts "round [lindex $best 0] kept"
        }
        break
    }

    global_route -start_incremental
    set before [net_pins]
    if {$later && $eco_crossing_at_once} {
        set count [expr {max(1, min([llength $delays], round(-$gap / 24.0)))}]
        remove_buffers {*}[lrange $delays end-[expr {$count - 1}] end]
        puts "$count delay buffers taken out of axil_clk"
    } elseif {$later} {
        remove_buffers [lindex $delays end]
    } elseif {$earlier} {
        set port_box [[$block findBTerm axil_clk] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm axil_clk] getNet] getName] \
            -buffer_name axil_clk_delay -net_name axil_clk_delay \
            -location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 4.0}]]
    }

    # Only new and resized cells may move while the repairs are legalized.
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match axil_clk_delay* [$inst getName]]} {
            lappend placed [$inst getName]
            $inst setPlacementStatus LOCKED
        }
    }
    repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $max_wire_length
    if {$eco_start_budgets} {
        repair_constant_nets_keeping_budgets
    } else {
        repair_constant_nets
    }
    set_routing_layers -signal $signal_layers -clock $clock_range

    # Where timing is met and only slew or load is left, the round repairs
    # that alone. The timing repairs would touch more nets, and on tce_rev2
    # with the point stream mend their reroute twice undid a met bound.
    if {!$timing_met} {
        repair_timing -setup -setup_margin 2

        # Hold on the bound. With a margin above zero the repair also pads
        # ends that already meet it, and in a trial it took over 1,700
        # buffers for 78 ends, most of them scan inputs. Just under zero it
        # buffers only the ends that miss, and the next round catches what
        # the new wires undo.
        set_dont_use [get_lib_cells */HB*]
        repair_timing -hold -hold_margin -0.01
        read_coupling_bound $flow_dir/5_5_eco.spef
        repair_timing -hold -hold_margin -0.01
    }
    if {$eco_hold_wire_repair} {
        repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $max_wire_length
    } else {
        repair_design -slew_margin 20 -cap_margin 10
    }
    detailed_placement
    foreach name $placed {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }

    # The router keeps every sound wire, so the wires of each touched net
    # go first and that net is routed again from its new guides.
    set after [net_pins]
    set count 0
    dict for {name signature} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr count
        }
    }
    puts "$count nets touched by the repair"
    incr touched $count
    global_route -end_incremental
    route_eco
    save_stage 5_5_eco
}

# Hold margin at FF
# The rounds above repair hold to just under zero. Where a final margin is
# set, each pass then buffers only the ends still under it, with the tracks
# empty or with the chip's wires, by one BUFx2 at the end pin. An end
# whose setup slack at SS can't take the buffer is reported and left.
proc hold_ends_under {margin} {
    set ends {}
    foreach path [find_timing_paths -corner ff -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return $ends
}
set margin_buffers 0
if {$eco_hold_margin > 0} {
    for {set pass 1} {$pass <= 4} {incr pass} {
        extract 5_5_eco
        read_coupling_bound $flow_dir/5_5_eco.spef
        set ends [hold_ends_under $eco_hold_margin]
        extract_bound 5_5_eco
        set ends [lsort -unique [concat $ends [hold_ends_under $eco_hold_margin]]]
        set fixable {}
        foreach end $ends {
            set pin [get_pins -quiet $end]
            if {$pin eq ""} {
                puts "hold margin: $end is a port, left"
            } elseif {[get_property $pin slack_max] < 40.0} {
                puts [format "hold margin: %s has %.1f ps of setup slack, left" $end [get_property $pin slack_max]]
            } else {
                lappend fixable $pin
            }
        }
        puts "hold margin pass $pass: [llength $ends] ends under $eco_hold_margin ps at FF, [llength $fixable] buffered"
        if {[llength $fixable] == 0} {
            break
        }
        global_route -start_incremental
        set before [net_pins]
        set placed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend placed [$inst getName]
                $inst setPlacementStatus LOCKED
            }
        }
        foreach pin $fixable {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_margin -net_name hold_margin
            incr margin_buffers
        }
        detailed_placement
        foreach name $placed {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                $inst setPlacementStatus PLACED
            }
        }
        set after [net_pins]
        dict for {name signature} $after {
            if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
                set wire [[$block findNet $name] getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
        global_route -end_incremental
        route_eco
        save_stage 5_5_eco
    }
    puts "$margin_buffers hold margin buffers"
}

# Figures with the tracks empty, then with the bound
extract 5_5_eco
set summary [corner_summary]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_5_eco.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports/5_5_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_5_eco.rpt

# The SRAM clocks against their windows, extracted. The routed trees have
# come out about 20 ps earlier at SS than estimated.
if {$sram_clock_branch} {
    source [file join [file dirname [info script]] sram_window.tcl]
    set outside [check_sram_windows [read_sram_windows] $reports/5_5_eco_sram_window.rpt "Routed layout, extracted, tracks empty"]
    if {[llength $outside] > 0} {
        error "SRAM clock arrivals outside their windows: [join $outside {, }]"
    }
}

read_coupling_bound $flow_dir/5_5_eco.spef
set bound_setup [worst_slack -max -corner ss]
set bound_hold [worst_slack -min -corner ff]
extract_bound 5_5_eco
set bound_setup [expr {min($bound_setup, [worst_slack -max -corner ss])}]
set bound_hold [expr {min($bound_hold, [worst_slack -min -corner ff])}]
append summary [format " bound_ss_wns_ps %.1f bound_ff_hold_ps %.1f" $bound_setup $bound_hold]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_5_eco_bound.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports/5_5_eco_bound.rpt

puts $summary
set channel [open $reports/5_5_eco.summary w]
puts $channel "$summary repaired $touched"
close $channel
