# Repair of the last violations on the routed layout
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage_corners 5_4_route_detail
load_tree_constraints
set_thread_count 8
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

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

# Rounds of repair until the extracted layout has nothing left to repair.
# The trees were matched at the crossing registers on estimated wires,
# which put the large clk tree about 25 ps late at SS, so the match is
# checked again here: one delay buffer at the root of axil_clk moves it by
# about 24 ps at SS and 14 ps at FF.
set crossing {}
set touched 0
for {set round 1} {$round <= 3} {incr round} {
    extract 5_5_eco
    if {$crossing eq ""} {
        set crossing [crossing_registers]
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set gap [crossing_gap $crossing]
    puts [format "round %d: setup %.1f ps, hold %.1f ps, %d slew or load violations, clk %.1f ps after axil_clk at the crossing registers" \
        $round $setup $hold $electrical $gap]

    # Where the tree builder has made axil_clk late by itself, no delay
    # buffer of ours is left to take out.
    set delays [get_cells -quiet axil_clk_delay*]
    set later [expr {$gap < -12 && [llength $delays] > 0}]
    set earlier [expr {$gap > 12}]
    if {$setup >= 0 && $hold >= 0 && $electrical == 0 && !$later && !$earlier} {
        break
    }

    global_route -start_incremental
    set before [net_pins]
    if {$later} {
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
    repair_design -slew_margin 20 -cap_margin 10
    repair_constant_nets
    repair_timing -setup -setup_margin 2
    repair_hold 5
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
    detailed_route -output_drc $reports/5_5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    save_stage 5_5_eco
}

set channel [open $reports/5_5_eco.summary w]
puts $channel "[corner_summary] repaired $touched"
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_5_eco.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports/5_5_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_5_eco.rpt
