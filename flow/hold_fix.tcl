# Hold at the last ends that miss under the coupling bound
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] chip_wires.tcl]

load_stage_corners 5_5_eco
load_tree_constraints
set_thread_count 8
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

proc extract {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $::flow_dir/$name.spef
    }
}

# Ends under zero hold at FF, by their pins
proc hold_ends {} {
    set ends {}
    foreach path [find_timing_paths -corner ff -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return $ends
}

# Worst setup and hold, plain and under the bound with the tracks empty
# and with the chip's wires, in ps; the ends of the bound's hold misses go
# to the variable named by ends.
proc measure {name endsName} {
    upvar $endsName ends
    extract $name
    set figures [list [worst_slack -max] [worst_slack -min]]
    read_coupling_bound $::flow_dir/$name.spef
    set ends [hold_ends]
    set bound [list [worst_slack -max] [worst_slack -min]]
    set wires [add_chip_wires]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/${name}_chip.spef
    remove_chip_wires $wires
    read_coupling_bound $::flow_dir/${name}_chip.spef
    set ends [lsort -unique [concat $ends [hold_ends]]]
    lappend figures [expr {min([lindex $bound 0], [worst_slack -max])}] [expr {min([lindex $bound 1], [worst_slack -min])}]
    return $figures
}

# Cell, place and pins of each net, to find the nets that the fix touched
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

set figures [measure 5_6_hold_fix ends]
puts [format "routed layout: setup %.1f ps, hold %.1f ps; bound setup %.1f ps, hold %.1f ps; %d ends under zero hold at FF under the bound" \
    {*}$figures [llength $ends]]

# The routed repair's rounds end by routing the whole layout again where the
# router can't fit their repairs, and that moves the coupling of every net,
# so a few ends can miss hold under the bound by a few ps. Each such end
# gets one BUFx2 at its pin, the touched nets alone are routed again, and
# the fix is taken back unless the router leaves no violation and every
# figure holds. An end whose setup slack can't take the buffer is left.
set fixable {}
foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
        puts "hold fix: $end is a port, left"
    } elseif {[get_property $pin slack_max] < 40.0} {
        puts [format "hold fix: %s has %.1f ps of setup slack, left" $end [get_property $pin slack_max]]
    } else {
        lappend fixable $pin
    }
}
if {[llength $fixable] > 0} {
    begin_trial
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
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_fix -net_name hold_fix
    }
    detailed_placement
    foreach name $placed {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    set count 0
    dict for {name signature} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr count
        }
    }
    global_route -end_incremental
    set report $reports/5_6_hold_fix_drc.rpt
    file delete -force $report
    detailed_route -output_drc $report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    set after [measure 5_6_hold_fix ends]
    puts [format "with %d hold buffers, %d nets routed again: setup %.1f ps, hold %.1f ps; bound setup %.1f ps, hold %.1f ps" \
        [llength $fixable] $count {*}$after]
    if {![file exists $report]} {
        error "the router wrote no report $report"
    }
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$violations > 0} {
        end_trial -undo
        puts "hold fix taken back: the router left $violations violations"
    } elseif {[lindex $after 0] < 0 || [lindex $after 1] < 0 || [lindex $after 2] < 0 || [lindex $after 3] < [lindex $figures 3]} {
        end_trial -undo
        puts "hold fix taken back: a figure got worse"
    } else {
        end_trial -keep
        set figures $after
    }
}

save_stage 5_6_hold_fix
set summary [format "setup_ps %.1f hold_ps %.1f bound_setup_ps %.1f bound_hold_ps %.1f" {*}$figures]
puts $summary
set channel [open $reports/5_6_hold_fix.summary w]
puts $channel $summary
close $channel
