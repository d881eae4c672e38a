# Functional ECO on a routed release: patch, place, route, fill
source [file join [file dirname [info script]] .. flow corners.tcl]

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

global_route -start_incremental

# Cells that the patch removes
set touched_nets {}
foreach cell [dict get $patch remove] {
    set inst [must_find Inst [dict get $cell name]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# New nets and cells
foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is in the start layout already"
    }
    odb::dbNet_create $block $name
    dict set touched_nets $name 1
}
set added {}
foreach cell [dict get $patch add] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master] for [dict get $cell name]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin name} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[dict get $cell master] has no pin $pin"
        }
        $iterm connect [must_find Net $name]
        dict set touched_nets $name 1
    }
    lappend added $inst
}

# Endpoints of the start layout moved onto the new cones
foreach link [dict get $patch connect] {
    set net [must_find Net [dict get $link net]]
    if {[dict get $link inst] eq "PIN"} {
        set bterm [must_find BTerm [dict get $link pin]]
        dict set touched_nets [[$bterm getNet] getName] 1
        error "output port [dict get $link pin] would move to another net, which this stage does not do"
    }
    set iterm [[must_find Inst [dict get $link inst]] findITerm [dict get $link pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}
global_connect
puts "patch: [llength [dict get $patch remove]] cells removed, [llength $added] added,\
    [llength [dict get $patch nets]] nets made, [llength [dict get $patch connect]] pins moved"

# Each new cell starts at the mean place of the pins it connects to, which
# lie on placed cells or, for a cell inside a new cone, on new cells placed
# before it. Cells that see no placed pin yet wait for a later round.
proc pin_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer isPlaced]} {
                lappend places [$peer getLocation]
            }
        }
    }
    return $places
}
set waiting $added
while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
        set places [pin_places $inst]
        if {[llength $places] == 0} {
            lappend next $inst
            continue
        }
        set x 0
        set y 0
        foreach place $places {
            incr x [lindex $place 0]
            incr y [lindex $place 1]
        }
        $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} {
        error "[llength $next] new cells connect to no placed cell"
    }
    set waiting $next
}

# Fillers give way within 2 um to each side of a new cell and one row up
# and down, and every other cell is locked while the new ones are legalized.
set window_x [expr {2 * $dbu}]
set window_y [expr {round(0.27 * $dbu)}]
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] \
        [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
}
set fillers_removed 0
if {[llength $boxes] > 0} {
    set reach [lindex $boxes 0]
    foreach box $boxes {
        lset reach 0 [expr {min([lindex $reach 0], [lindex $box 0])}]
        lset reach 1 [expr {min([lindex $reach 1], [lindex $box 1])}]
        lset reach 2 [expr {max([lindex $reach 2], [lindex $box 2])}]
        lset reach 3 [expr {max([lindex $reach 3], [lindex $box 3])}]
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set other_box [$other getBBox]
        set x0 [$other_box xMin]
        set y0 [$other_box yMin]
        set x1 [$other_box xMax]
        set y1 [$other_box yMax]
        if {$x1 <= [lindex $reach 0] || $x0 >= [lindex $reach 2] || $y1 <= [lindex $reach 1] || $y0 >= [lindex $reach 3]} {
            continue
        }
        foreach box $boxes {
            if {$x1 > [lindex $box 0] && $x0 < [lindex $box 2] && $y1 > [lindex $box 1] && $y0 < [lindex $box 3]} {
                odb::dbInst_destroy $other
                incr fillers_removed
                break
            }
        }
    }
}
puts "$fillers_removed fillers taken out around the new cells"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added] > 0} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# No start cell moves or changes master. ECO_TEST_MOVE names a start cell
# that is shifted by one site here, to see this check fail.
if {[info exists ::env(ECO_TEST_MOVE)]} {
    set inst [must_find Inst $::env(ECO_TEST_MOVE)]
    set place [$inst getLocation]
    $inst setLocation [expr {[lindex $place 0] + round(0.054 * $dbu)}] [lindex $place 1]
}
set moved 0
dict for {name before} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $before} {
        puts "moved or changed: $name"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved or changed"
}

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
        if {$peer eq $inst || [$iterm getMTerm] ne [[$peer getMaster] findMTerm CLK] || ![dict exists $::start_cells [$peer getName]]} {
            continue
        }
        if {[$peer findITerm SI] eq "NULL"} {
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
        dict set touched_nets [$net getName] 1
    }
    puts "scan: $name goes ahead of [$next getName]"
}

# Wires of the touched nets go, and only those nets are routed again. A
# clock net only gains the pins of new flops, so it keeps its wire and the
# router adds the branches to them.
set rerouted 0
set extended 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {[$net getSigType] eq "CLOCK"} {
        incr extended
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "$extended clock nets keep their wire"
global_route -end_incremental
puts "$rerouted nets to route"
if {$rerouted + $extended > 0} {
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}

# Fillers back in the gaps
if {$fillers_removed > 0} {
    filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
        FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}
global_connect
check_placement -verbose

set summary "cells_added [llength $added] cells_removed [llength [dict get $patch remove]] nets_routed $rerouted fillers_replaced $fillers_removed"
puts $summary
set channel [open $reports/eco_layout.summary w]
puts $channel $summary
close $channel

# The fill stage's name, so that the release's final stage follows on.
save_stage 6_1_fill
