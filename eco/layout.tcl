# Functional ECO on a routed release: patch, place, route, repair, fill
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow chip_wires.tcl]
source [file join [file dirname [info script]] .. tools eco_repair.tcl]

read_corner_libraries
read_db $::env(START_DB)
load_tree_constraints
set_thread_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# the patch as a Tcl dict: remove, nets, add, connect, scan
source $::env(PATCH)

# The database spells a bracket in a name with a backslash, as the flow
# read it from the netlist. A new register must be spelled so too, or the
# DEF's readers take its bracket for a bit index, and the extraction and
# the netlist disagree on its pins.
proc database_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc must_find {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} {
        error "the patch names $kind $name, which the start layout lacks"
    }
    return $found
}

# Start cells, by place and master
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "start layout: [dict size $start_cells] cells"

# Nets whose pins the ECO changes, and the new cells
set touched_nets {}
set new_cells {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched_nets [$net getName] 1
    }
}

global_route -start_incremental

# Cells that the patch removes
foreach cell [dict get $patch remove] {
    set inst [must_find Inst [dict get $cell name]]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# New nets and cells
foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is in the start layout already"
    }
    touch [odb::dbNet_create $block [database_name $name]]
}
foreach cell [dict get $patch add] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master] for [dict get $cell name]"
    }
    set inst [odb::dbInst_create $block $master [database_name [dict get $cell name]]]
    dict for {pin name} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[dict get $cell master] has no pin $pin"
        }
        $iterm connect [must_find Net $name]
        touch [$iterm getNet]
    }
    dict set new_cells [$inst getName] 1
}

# Endpoints of the start layout moved onto the new cones
foreach link [dict get $patch connect] {
    if {[dict get $link inst] eq "PIN"} {
        error "output port [dict get $link pin] would move to another net, which this stage does not do"
    }
    set net [must_find Net [dict get $link net]]
    set iterm [[must_find Inst [dict get $link inst]] findITerm [dict get $link pin]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}
global_connect
puts "patch: [llength [dict get $patch remove]] cells removed, [dict size $new_cells] added,\
    [llength [dict get $patch nets]] nets made, [llength [dict get $patch connect]] pins moved"

# Each new cell starts at the mean of the centres of its nets, each net's
# centre taken over its other pins, so that a net of many pins pulls no
# harder than a net of two. Cells inside a new cone see the new cells
# around them, so the places are found again a few times over. A place
# over a macro or its halo then moves to the nearest edge of the halo,
# where the rows are, so that the new cell's fillers are taken out there.
set keepouts {}
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc outside_keepouts {x y} {
    for {set step 0} {$step < 4} {incr step} {
        set inside 0
        foreach box $::keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
                set best [lindex [lsort -integer -index 2 [lmap move $moves {list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]}]] 0]
                set x [expr {$x + [lindex $best 0]}]
                set y [expr {$y + [lindex $best 1]}]
                set inside 1
                break
            }
        }
        if {!$inside} {
            break
        }
    }
    return [list $x $y]
}

# the mean of the net centres around a cell, or nothing if none is known
proc net_centre_place {inst places} {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set x 0.0
        set y 0.0
        set pins 0
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            set name [$peer getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] peer_x peer_y
            } elseif {[dict exists $::new_cells $name] || ![$peer isPlaced]} {
                continue
            } else {
                lassign [$peer getLocation] peer_x peer_y
            }
            set x [expr {$x + $peer_x}]
            set y [expr {$y + $peer_y}]
            incr pins
        }
        if {$pins > 0} {
            set sum_x [expr {$sum_x + $x / $pins}]
            set sum_y [expr {$sum_y + $y / $pins}]
            incr nets
        }
    }
    if {$nets == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
}

set places {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach name [dict keys $new_cells] {
        set place [net_centre_place [$block findInst $name] $places]
        if {$place ne {}} {
            dict set places $name $place
        }
    }
}
foreach name [dict keys $new_cells] {
    if {![dict exists $places $name]} {
        error "new cell $name connects to no placed cell"
    }
    set inst [$block findInst $name]
    $inst setLocation {*}[outside_keepouts {*}[dict get $places $name]]
    $inst setPlacementStatus PLACED
}

# New cells are legalized with every other cell locked. Fillers give way
# within 4 um to each side of a new cell and three rows up and down, and
# are put back at the end.
set fillers_removed 0
proc legalize_new_cells {} {
    set window_x [expr {4 * $::dbu}]
    set window_y [expr {round(3 * 0.27 * $::dbu)}]
    set boxes {}
    foreach name [dict keys $::new_cells] {
        set box [[$::block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] \
            [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
    }
    if {[llength $boxes] == 0} {
        return
    }
    set reach [lindex $boxes 0]
    foreach box $boxes {
        lset reach 0 [expr {min([lindex $reach 0], [lindex $box 0])}]
        lset reach 1 [expr {min([lindex $reach 1], [lindex $box 1])}]
        lset reach 2 [expr {max([lindex $reach 2], [lindex $box 2])}]
        lset reach 3 [expr {max([lindex $reach 3], [lindex $box 3])}]
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set box [$inst getBBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set inside 0
            if {$x1 <= [lindex $reach 0] || $x0 >= [lindex $reach 2] || $y1 <= [lindex $reach 1] || $y0 >= [lindex $reach 3]} {
                set boxes_here {}
            } else {
                set boxes_here $boxes
            }
            foreach window $boxes_here {
                if {$x1 > [lindex $window 0] && $x0 < [lindex $window 2] && $y1 > [lindex $window 1] && $y0 < [lindex $window 3]} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                odb::dbInst_destroy $inst
                incr ::fillers_removed
                continue
            }
        }
        if {[$inst isPlaced] && ![$inst isFixed] && ![dict exists $::new_cells [$inst getName]]} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach item $locked {
        [lindex $item 0] setPlacementStatus [lindex $item 1]
    }
    puts "$::fillers_removed fillers taken out around the new cells so far"
}

# No start cell moves or changes master. ECO_TEST_MOVE names a start cell
# that is shifted by one site, to see this check fail.
proc check_start_cells {} {
    if {[info exists ::env(ECO_TEST_MOVE)]} {
        set inst [must_find Inst $::env(ECO_TEST_MOVE)]
        set place [$inst getLocation]
        $inst setLocation [expr {[lindex $place 0] + round(0.054 * $::dbu)}] [lindex $place 1]
    }
    set moved 0
    dict for {name before} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set after [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {$after ne $before} {
            puts "moved or changed: $name, $before to $after"
            incr moved
        }
    }
    if {$moved > 0} {
        error "$moved start cells moved or changed"
    }
}

legalize_new_cells
check_start_cells

# New scan flops join the chain of the nearest released scan flop on the
# same clock net, just ahead of it: the new flop takes that flop's scan
# input and its scan enable, and feeds its scan input.
proc nearest_scan_flop {inst} {
    set clock [[$inst findITerm CLK] getNet]
    set place [$inst getLocation]
    set best NULL
    set best_distance {}
    foreach iterm [$clock getITerms] {
        set peer [$iterm getInst]
        if {$peer eq $inst || ![dict exists $::start_cells [$peer getName]] || [$peer findITerm SI] eq "NULL"} {
            continue
        }
        set peer_place [$peer getLocation]
        set distance [expr {abs([lindex $peer_place 0] - [lindex $place 0]) + abs([lindex $peer_place 1] - [lindex $place 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $peer
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no released scan flop shares the clock net of [$inst getName]"
    }
    return $best
}
foreach name [dict get $patch scan] {
    set flop [must_find Inst $name]
    set next [nearest_scan_flop $flop]
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    set output [[$flop findITerm QN] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $scan_enable
    foreach net [list $scan_in $scan_enable $output] {
        touch $net
    }
    puts "scan: $name goes ahead of [$next getName]"
}

# Boxes of the new cells, grown by a margin in um
proc new_cell_boxes {margin} {
    set grow [expr {round($margin * $::dbu)}]
    set boxes {}
    foreach name [dict keys $::new_cells] {
        set box [[$::block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

# Whether a wire has a shape on M1 to M3, or a via between them, inside one
# of the boxes
proc wire_over_boxes {wire boxes} {
    set bounds [$wire getBBox]
    set near {}
    foreach box $boxes {
        if {[$bounds xMax] > [lindex $box 0] && [$bounds xMin] < [lindex $box 2] &&
            [$bounds yMax] > [lindex $box 1] && [$bounds yMin] < [lindex $box 3]} {
            lappend near $box
        }
    }
    if {[llength $near] == 0} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2 M3}} {
            continue
        }
        foreach box $near {
            if {[$shape xMax] > [lindex $box 0] && [$shape xMin] < [lindex $box 2] &&
                [$shape yMax] > [lindex $box 1] && [$shape yMin] < [lindex $box 3]} {
                return 1
            }
        }
    }
    return 0
}

# The shapes of a wire, to see whether the router moved it
proc wire_shapes {wire} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set found {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lappend found [list [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
        } else {
            lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

# Wires of the touched nets go, and only those nets are routed again. A
# clock net only gains the pins of new flops, so it keeps its wire and the
# router adds the branches to them.
set routed {}
file delete $reports/eco_layout.nets
proc route_touched_nets {} {
    set rerouted 0
    set extended 0
    foreach name [dict keys $::touched_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        dict set ::routed $name 1
        if {[$net getSigType] eq "CLOCK"} {
            incr extended
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    puts "$rerouted nets to route, $extended clock nets keep their wire"

    # Every other net's wire is fixed while the router runs, so that it
    # routes around them and moves none to make way. Only signal wires on
    # M1 to M3 over a new cell may give way, since they can shut its pins
    # in. They keep their wire and are counted.
    set fixed {}
    set boxes [new_cell_boxes 0.1]
    set giving_way 0
    set giving {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[dict exists $::touched_nets [$net getName]] || $wire eq "NULL" || [$net getWireType] ne "ROUTED"} {
            continue
        }
        if {[$net getSigType] ne "CLOCK" && [wire_over_boxes $wire $boxes]} {
            dict set giving [$net getName] [wire_shapes $wire]
            incr giving_way
            continue
        }
        $net setWireType FIXED
        lappend fixed $net
    }
    puts "[llength $fixed] nets fixed while the patch is routed, $giving_way over new cells may give way"
    if {$rerouted + $extended > 0} {
        detailed_route -output_drc $::reports/eco_route_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
            -top_routing_layer [lindex [split $::signal_layers -] 1] -verbose 1
    }
    foreach net $fixed {
        $net setWireType ROUTED
    }

    # Nets that gave way, counted with the routed ones
    set moved 0
    dict for {name shapes} $giving {
        if {[wire_shapes [[$::block findNet $name] getWire]] ne $shapes} {
            dict set ::routed $name 1
            dict set ::touched_nets $name 1
            puts "gave way: $name"
            incr moved
        }
    }
    puts "$moved of $giving_way nets over new cells gave way"
    set channel [open $::reports/eco_layout.nets a]
    puts $channel [join [lsort [dict keys $::touched_nets]] \n]
    close $channel
    set ::touched_nets {}
}
route_touched_nets

# Setup and hold at each corner from the extracted routes
proc time_routes {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $::flow_dir/$name.spef
    }
    set summary [corner_summary]
    puts "$name: $summary"
    return $summary
}
set summary [time_routes eco_routed]

# The same under the bound for switching chip buses on the reserved tracks,
# with a wire on each of them, as the coupling check reads it
proc time_bound {name} {
    set wires [add_chip_wires]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/${name}_chip.spef
    remove_chip_wires $wires
    read_coupling_bound $::flow_dir/${name}_chip.spef
    set summary [corner_summary]
    puts "$name under the bound: $summary"
    return $summary
}

# Repair of the patch alone. Every start cell and every net that the patch
# left alone are held, so that the repair can only size the new cells and
# buffer the patch's nets, and the start cells are locked in place, since
# a buffer that the repair puts in pushes unlocked neighbours aside. The
# repair reads the timing under the coupling bound, which the release's
# own repairs reached only by a wire estimate, and aims at 5 ps of setup
# slack there. The layout is routed again after it, and up to two more
# rounds follow while the bound still misses.
set setup_aim 5
set patch_nets {}
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        dict set patch_nets $name 1
    }
}
set round 0
set bound [time_bound eco_routed]
while {$round < 3 && ([worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0)} {
    incr round
    global_route -start_incremental
    set held {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            $inst setDoNotTouch 1
            lappend held $inst
            if {![$inst isFixed]} {
                lappend locked [list $inst [$inst getPlacementStatus]]
                $inst setPlacementStatus LOCKED
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set before [dict keys $new_cells]
    repair_design -max_wire_length $max_wire_length
    eco_repair_timing -setup -setup_margin $setup_aim -skip_pin_swap -skip_gate_cloning
    if {[worst_slack -min -corner ff] < 0} {
        eco_repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning
    }
    foreach item $held {
        $item setDoNotTouch 0
    }
    foreach item $locked {
        [lindex $item 0] setPlacementStatus [lindex $item 1]
    }

    # New repair cells join the patch, and their nets are routed again.
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
            dict set new_cells [$inst getName] 1
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    foreach name [dict keys $new_cells] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                touch $net
            }
        }
    }
    puts "repair round $round: [expr {[dict size $new_cells] - [llength $before]}] cells added to the patch"
    foreach name [dict keys $touched_nets] {
        dict set patch_nets $name 1
    }
    legalize_new_cells
    check_start_cells
    route_touched_nets
    set summary [time_routes eco_repaired_$round]
    set bound [time_bound eco_repaired_$round]
}

# Fillers back in the gaps
if {$fillers_removed > 0} {
    filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
        FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}
global_connect
check_placement -verbose

set figures "cells_added [dict size $new_cells] cells_removed [llength [dict get $patch remove]] nets_routed [dict size $routed] fillers_replaced $fillers_removed"
puts $figures
set channel [open $reports/eco_layout.summary w]
puts $channel "$figures $summary"
puts $channel "under the bound: $bound"
close $channel

# The fill stage's name, so that the release's final stage follows on.
save_stage 6_1_fill
