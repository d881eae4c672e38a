# Clock trees, then repair at both corners
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage_corners 4_place_detail
load_constraints
set block [ord::get_db_block]

# A buffer on every port that switches, so that the outside sees one cell
buffer_ports -inputs -outputs
detailed_placement

# The SRAM clock pins come off the clock while the trees are built. Left
# on, they would get a macro tree of their own, clocked well ahead of the
# registers that feed them, and every SRAM input would need hold cells.
# Where an SRAM's clock comes through a clock gate of its own, the gate's
# clock input comes off instead, so that the gate stays in front of the
# SRAM.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend srams $inst
        set pin [$inst findITerm clk]
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
            dict lappend sram_gates [[$driver getInst] getName] $inst
        } else {
            $pin disconnect
        }
    }
}
foreach name [dict keys $sram_gates] {
    [[$block findInst $name] findITerm CLK] disconnect
}
puts "[llength $srams] SRAMs, [dict size $sram_gates] of their clock gates"

# Spare flops come off the clock too. Left on as sinks, 196 of them spread
# over the die took 109 more leaf buffers and changed the whole tree; they
# go back on the nearest ungated leaf once it is built.
set spare_clocks {}
if {$spare_cells} {
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            set pin [$inst findITerm CLK]
            lappend spare_clocks $pin [$pin getNet]
            $pin disconnect
        }
    }
    puts "[expr {[llength $spare_clocks] / 2}] spare flops off the clock"
}

# Trees
# The platform prices clock wires at about 2.7 times M5's resistance,
# which would size the tree for wire that it will never route. The tree
# aims at 50 ps of slew at SS everywhere, not only at the registers, so
# that every pin of the network stays within sign-off's 60 ps at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
if {$kit_rc_trees} {
    source $rc_script
}
set_clock_wire_rc
set_max_transition 50 -clock_path [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root
set_propagated_clock [all_clocks]
if {$kit_rc_trees && $wire_capacitance_scale != 1.0} {
    scale_signal_capacitance $wire_capacitance_scale
    set_clock_wire_rc
}
estimate_parasitics -placement

# SRAM clock pins onto the register tree. Each SRAM gets a buffer of its
# own in the nearest row, at the mouth of its pin channel, fed from the
# input net of the nearest ungated leaf buffer. That puts the SRAM about
# where the registers are, and leaves the leaf nets, which carry up to 64
# clock pins, as they were built.
proc on_clk_trunk {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[[ord::get_db_block] findBTerm clk] in [$net getBTerms]}]
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return 0
        }
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            if {[on_clk_trunk $inst]} {
                lappend leaves $inst
            }
            break
        }
    }
}
puts "[llength $leaves] ungated leaf buffers of clk"

# Spare flops onto the nearest ungated leaf net, by its nearest clock pin,
# so that they arrive as that leaf's sinks do. Most registers sit behind
# clock gates, so the nets of ungated leaves can be far from a group: one
# more than 25 um from the nearest pin gets a clock buffer beside that pin,
# which drives the wire to the group's flops. Hung on the wire directly, a
# spare drew up to 115 um and 450 ps of slew across a leaf net and slowed
# its registers.
set leaf_pins {}
foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaf_pins [list {*}[[$iterm getInst] getLocation] $net]
        }
    }
}
set spare_groups [dict create]
foreach {pin net} $spare_clocks {
    if {![regexp "^${spare_prefix}(\\d+_\\d+)_" [[$pin getInst] getName] -> group]} {
        error "spare flop [[$pin getInst] getName] names no group"
    }
    dict lappend spare_groups $group $pin
}
set spare_clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set spare_buffers 0
dict for {group pins} $spare_groups {
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set best {}
    foreach item $leaf_pins {
        lassign $item pin_x pin_y leaf_net
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest [list $pin_x $pin_y $leaf_net]
        }
    }
    lassign $nearest pin_x pin_y feed
    if {$best > 25.0 * [$block getDbUnitsPerMicron]} {
        set buffer [odb::dbInst_create $block $spare_clock_master clkbuf_spare_$group]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_spare_$group]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        set feed $net
        incr spare_buffers
    }
    foreach pin $pins {
        $pin connect $feed
    }
}
if {$spare_buffers > 0} {
    detailed_placement
}
if {$spare_cells} {
    puts "[dict size $spare_groups] spare groups on ungated leaves, $spare_buffers of them through a clock buffer"
}

set sram_buffer BUFx12_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
# A buffer goes in before given pins only on a driven net, so each SRAM
# first joins the trunk, and its buffer moves to its own feed once legal.
proc gated {sram} {
    dict for {name gated_srams} $::sram_gates {
        if {$sram in $gated_srams} {
            return 1
        }
    }
    return 0
}
foreach sram $srams {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    if {![gated $sram]} {
        $pin connect [[[lindex $leaves 0] findITerm A] getNet]
    }
    set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [list [sta::db_to_sta_pin $pin]] \
        -buffer_name sram_clock -net_name sram_clock -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]]
    lappend sram_buffers $sram [sta::sta_to_db_inst $buffer]
}
detailed_placement

# Channel rows open, once the mouth buffers stand outside
set channel_boxes {}
foreach row [$block getRows] {
    if {[string match channel_row_* [$row getName]]} {
        lappend channel_boxes [$row getBBox]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row_box $channel_boxes {
        if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            odb::dbBlockage_destroy $blockage
            break
        }
    }
}
if {[llength [$block getBlockages]] != 0} {
    error "[llength [$block getBlockages]] placement blockages left outside the channel rows"
}

# A clock pin at the end of a channel with rows gets a second buffer right
# beside it, so that the long wire from the channel mouth carries only that
# buffer's input and not the SRAM's 25 fF. Each buffer goes next to the tap
# on its bank's side of the row and stays there, and the rest of the row
# is blocked again: hold buffers for the bank inputs would gather there and
# pull the pins' wires down the channel.
set channel_buffer BUFx12_ASAP7_75t_L
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set reach [expr {round(2.0 * $dbu)}]
set taken [dict create]
foreach {sram buffer} $sram_buffers {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {![string match channel_row_* [$row getName]] ||
            [$box xCenter] < [$row_box xMin] - $reach || [$box xCenter] > [$row_box xMax] + $reach ||
            [$box yCenter] < [$row_box yMin] - $reach || [$box yCenter] > [$row_box yMax] + $reach} {
            continue
        }
        set local [sta::sta_to_db_inst [insert_buffer -buffer_cell $channel_buffer \
            -load_pins [list [sta::db_to_sta_pin $pin]] -buffer_name sram_clock_local -net_name sram_clock_local]]
        set width [[$local getMaster] getWidth]
        if {[$box xCenter] < [$row_box xCenter]} {
            set x [expr {[$row_box xMin] + $tap_width}]
        } else {
            set x [expr {[$row_box xMax] - $tap_width - $width}]
        }
        $local setOrient [$row getOrient]
        $local setLocation $x [$row_box yMin]
        $local setPlacementStatus LOCKED
        dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
        puts "[$sram getName]: clock buffer [$local getName] in [$row getName]"
    }
}
foreach row [$block getRows] {
    if {![string match channel_row_* [$row getName]]} {
        continue
    }
    set row_box [$row getBBox]
    set x [expr {[$row_box xMin] + $tap_width}]
    set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [expr {[$row_box xMax] - $tap_width}] 0]]] {
        lassign $span low high
        if {$low > $x} {
            odb::dbBlockage_create $block $x [$row_box yMin] $low [$row_box yMax]
        }
        set x [expr {max($x, $high)}]
    }
}
detailed_placement

# The wires from the channel mouths to the channel buffers of banks 0, 1,
# 5 and 6 run 74 to 78 um. Each carries one buffer input, so its slew stays
# low on any layer, and 0.16 um on M6 (the next legal width there, with a
# fifth of the resistance) lowers it further. Only wires over 50 um get the
# rule: given to every SRAM wire, the wide wires filled the strips along
# the bank rows.
create_ndr -name sram_clock -width {M1:M5 *1 M6 0.16 M7:M9 *1} -spacing {M1:M5 *1 M6 0.072 M7:M9 *1}
foreach {sram buffer} $sram_buffers {
    set box [[$sram findITerm clk] getBBox]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    if {$distance > 50.0} {
        set net [[$buffer findITerm Y] getNet]
        assign_ndr -ndr sram_clock -net [$net getName]
        puts [format "%s: wide clock wire %s, %.1f um" [$sram getName] [$net getName] $distance]
    }
}

proc nearest_leaf {inst} {
    lassign [$inst getLocation] x y
    set nearest {}
    set best {}
    foreach leaf $::leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    return [list $nearest [expr {double($best) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc feed_from_leaf {sram buffer} {
    lassign [nearest_leaf $buffer] nearest distance
    set feed [[$nearest findITerm A] getNet]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed
    return [format "%s fed from %s, %.1f um from its buffer" [$sram getName] [$feed getName] $distance]
}
foreach {sram buffer} $sram_buffers {
    if {![gated $sram]} {
        puts [feed_from_leaf $sram $buffer]
    }
}
estimate_parasitics -placement

# Gated SRAMs. Each gate goes beside its SRAMs' buffers, which it drives,
# and its clock input joins the tree. The gate delays the SRAM clock, so
# it is fed as far up the tree above the nearest ungated leaf as brings
# each SRAM's arrival at SS and FF closest to the arrival that the
# ungated hook-up gives on this tree, where the SRAM buffer is fed from
# the leaf's input net. Revision 3 feeds the gates by branches of their
# own, which clock the SRAMs early.
if {$sram_clock_branch} {
    source [file join [file dirname [info script]] sram_branch.tcl]
} elseif {[dict size $sram_gates] > 0} {
    set gate_buffers [dict create]
    foreach {sram buffer} $sram_buffers {
        dict for {name gated_srams} $sram_gates {
            if {$sram in $gated_srams} {
                dict lappend gate_buffers $name $sram $buffer
            }
        }
    }
    dict for {name pairs} $gate_buffers {
        set gate [$block findInst $name]
        set xs {}
        set ys {}
        foreach {sram buffer} $pairs {
            lassign [$buffer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $gate setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $gate setPlacementStatus PLACED
    }
    detailed_placement

    # The nets from each gate to its SRAMs are clock nets.
    dict for {name pairs} $gate_buffers {
        foreach {sram buffer} $pairs {
            set net [[$sram findITerm clk] getNet]
            while {$net ne "NULL"} {
                $net setSigType CLOCK
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [[$driver getInst] getName] eq $name} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
    }

    # the ungated hook-up, for the target arrivals
    set gclk_nets [dict create]
    dict for {name pairs} $gate_buffers {
        foreach {sram buffer} $pairs {
            dict set gclk_nets [$buffer getName] [[$buffer findITerm A] getNet]
            feed_from_leaf $sram $buffer
        }
    }
    estimate_parasitics -placement
    set target [dict create]
    dict for {name pairs} $gate_buffers {
        foreach {sram buffer} $pairs {
            set pin [sta::db_to_sta_pin [$sram findITerm clk]]
            foreach corner [dict keys $corners] {
                dict set target [$sram getName] $corner [clock_arrival $pin clk $corner]
            }
        }
    }
    dict for {name pairs} $gate_buffers {
        foreach {sram buffer} $pairs {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [dict get $gclk_nets [$buffer getName]]
        }
    }

    # A gate gives both macros of a pair one arrival, so their target is
    # the mean of their own.
    dict for {name pairs} $gate_buffers {
        foreach corner [dict keys $corners] {
            set times {}
            foreach {sram buffer} $pairs {
                lappend times [dict get $target [$sram getName] $corner]
            }
            foreach {sram buffer} $pairs {
                dict set target [$sram getName] $corner [mean $times]
            }
        }
    }

    # Feeds above each gate's nearest ungated leaf, from its input net up,
    # each with the tree buffer that it feeds there
    set feeds [dict create]
    dict for {name pairs} $gate_buffers {
        set inst [lindex [nearest_leaf [$block findInst $name]] 0]
        set chain {}
        while {[llength $chain] < 4} {
            set net [[$inst findITerm A] getNet]
            lappend chain [list $net $inst]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set inst [$driver getInst]
        }
        dict set feeds $name $chain
        dict set homes $name [[$block findInst $name] getLocation]
    }

    # Each gate is tried at each feed and in three sizes. At its leaf's
    # input net it stays beside its SRAMs' buffers. Further up it stays
    # there, stands beside the tree buffer that the net feeds, so that it
    # takes that buffer's place in the tree and drives the wire to its
    # SRAMs' buffers itself, or goes halfway between the two. Slew at the gate or its buffers past the tree's
    # target counts against a choice, and of equal fits the smaller gate is
    # kept.
    set gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L}
    set gate_slew_limit 50.0
    proc place_gate {gate chain level home beside} {
        set level [expr {min($level, [llength $chain] - 1)}]
        lassign [[lindex $chain $level 1] getLocation] x y
        lassign $home home_x home_y
        if {$level == 0 || $beside == 0} {
            $gate setLocation $home_x $home_y
        } elseif {$beside == 1} {
            $gate setLocation $x $y
        } else {
            $gate setLocation [expr {($x + $home_x) / 2}] [expr {($y + $home_y) / 2}]
        }
        set clock_input [$gate findITerm CLK]
        $clock_input disconnect
        $clock_input connect [lindex $chain $level 0]
        return $level
    }
    proc worst_slew {pins} {
        set worst 0.0
        foreach pin $pins {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        return $worst
    }
    set choice [dict create]
    set trials {}
    foreach cell $gate_cells {
        lappend trials [list $cell 0 0]
        for {set level 1} {$level < 4} {incr level} {
            lappend trials [list $cell $level 0] [list $cell $level 1] [list $cell $level 2]
        }
    }
    foreach trial $trials {
        lassign $trial cell level beside
        dict for {name chain} $feeds {
            set gate [$block findInst $name]
            $gate swapMaster [[ord::get_db] findMaster $cell]
            place_gate $gate $chain $level [dict get $homes $name] $beside
        }
        estimate_parasitics -placement
        dict for {name pairs} $gate_buffers {
            set pins [list [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]]]
            foreach {sram buffer} $pairs {
                lappend pins [sta::db_to_sta_pin [$buffer findITerm A]]
            }
            # Slew past the target counts ten times as much as arrival.
            set error [expr {10.0 * max(0.0, [worst_slew $pins] - $gate_slew_limit)}]
            set arrival_error 0.0
            foreach {sram buffer} $pairs {
                set pin [sta::db_to_sta_pin [$sram findITerm clk]]
                foreach corner [dict keys $corners] {
                    set arrival_error [expr {max($arrival_error, abs([clock_arrival $pin clk $corner] - [dict get $target [$sram getName] $corner]))}]
                }
            }
            set error [expr {$error + $arrival_error}]
            if {![dict exists $choice $name] || $error < [lindex [dict get $choice $name] 3] - 0.5} {
                dict set choice $name [list $cell [expr {min($level, [llength [dict get $feeds $name]] - 1)}] $beside $error]
            }
        }
    }
    dict for {name chain} $feeds {
        lassign [dict get $choice $name] cell level beside
        set gate [$block findInst $name]
        $gate swapMaster [[ord::get_db] findMaster $cell]
        place_gate $gate $chain $level [dict get $homes $name] $beside
    }
    detailed_placement

    estimate_parasitics -placement

    # The trials move every gate at once, so a gate that shares feeds with
    # others can land elsewhere once each takes its own best. A gate now
    # past the 25 ps bound below is tried again alone, with the others
    # where they stand, and this time the bound comes first: slew decides
    # only between choices inside it.
    proc arrival_error {block pairs corners target} {
        set error 0.0
        foreach {sram buffer} $pairs {
            set pin [sta::db_to_sta_pin [$sram findITerm clk]]
            foreach corner [dict keys $corners] {
                set error [expr {max($error, abs([clock_arrival $pin clk $corner] - [dict get $target [$sram getName] $corner]))}]
            }
        }
        return $error
    }
    dict for {name pairs} $gate_buffers {
        if {[arrival_error $block $pairs $corners $target] <= 25.0} {
            continue
        }
        set gate [$block findInst $name]
        set chain [dict get $feeds $name]
        set best {}
        foreach trial $trials {
            lassign $trial cell level beside
            $gate swapMaster [[ord::get_db] findMaster $cell]
            place_gate $gate $chain $level [dict get $homes $name] $beside
            estimate_parasitics -placement
            set pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]]
            foreach {sram buffer} $pairs {
                lappend pins [sta::db_to_sta_pin [$buffer findITerm A]]
            }
            set arrival [arrival_error $block $pairs $corners $target]
            set error [expr {10.0 * max(0.0, [worst_slew $pins] - $gate_slew_limit) + $arrival}]
            set rank [list [expr {$arrival > 25.0}] [expr {$arrival > 25.0 ? $arrival : $error}]]
            if {$best eq {} || [lindex $rank 0] < [lindex $best 4 0] ||
                ([lindex $rank 0] == [lindex $best 4 0] && [lindex $rank 1] < [lindex $best 4 1] - 0.5)} {
                set best [list $cell [expr {min($level, [llength $chain] - 1)}] $beside $error $rank]
            }
        }
        lassign $best cell level beside
        $gate swapMaster [[ord::get_db] findMaster $cell]
        place_gate $gate $chain $level [dict get $homes $name] $beside
        dict set choice $name [lrange $best 0 3]
        puts [format "%s tried again alone: %s at level %d, %.1f ps" $name $cell $level [lindex $best 3]]
        detailed_placement
        estimate_parasitics -placement
    }

    file mkdir $flow_dir/reports
    set report [open $flow_dir/reports/5_1_cts_sram_gates.rpt w]
    puts $report "Clock arrival at each gated SRAM, ungated hook-up (for a pair the mean of its two) against gated, in ps"
    puts $report [format "%-40s %-18s %5s %8s %8s %8s %8s" SRAM "gate cell" level "SS" "SS gate" "FF" "FF gate"]
    set worst 0.0
    dict for {name pairs} $gate_buffers {
        foreach {sram buffer} $pairs {
            set pin [sta::db_to_sta_pin [$sram findITerm clk]]
            set row [list [$sram getName] {*}[lrange [dict get $choice $name] 0 1]]
            foreach corner [dict keys $corners] {
                set arrival [clock_arrival $pin clk $corner]
                lappend row [dict get $target [$sram getName] $corner] $arrival
                set worst [expr {max($worst, abs($arrival - [dict get $target [$sram getName] $corner]))}]
            }
            puts $report [format "%-40s %-18s %5d %8.1f %8.1f %8.1f %8.1f" {*}$row]
        }
    }
    puts $report [format "largest change of an SRAM clock arrival: %.1f ps" $worst]
    close $report
    puts [format "%d SRAM clock gates on the tree, largest change of an SRAM clock arrival %.1f ps" [dict size $gate_buffers] $worst]

    # One level of the tree is 30 to 40 ps at SS, so a gate further off
    # than 25 ps is fed from the wrong level.
    if {$worst > 25.0} {
        error [format "an SRAM clock arrives %.1f ps from where the ungated hook-up puts it" $worst]
    }
}

# One insertion target at the crossing registers. The axil_clk tree has
# 99 registers to the 14,000 of clk and comes out about 190 ps earlier,
# so buffers at its root delay it to the mean arrival of clk. They are
# the tree's own cells, so the two trees keep step from corner to corner.
# The ECO stage checks the match again on extracted wires.
set delay_buffer BUFx4_ASAP7_75t_L
set crossing [crossing_registers]
set port [$block findBTerm axil_clk]
set pin_box [$port getBBox]
set location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 4.0}]]
set gap [crossing_gap $crossing]
set step 0.0
set count 0
while {$gap > $step / 2 && $count < 40} {
    insert_buffer -buffer_cell $delay_buffer -net [[$port getNet] getName] \
        -buffer_name axil_clk_delay -net_name axil_clk_delay -location $location
    incr count
    estimate_parasitics -placement
    set next [crossing_gap $crossing]
    set step [expr {$gap - $next}]
    set gap $next
}
puts [format "axil_clk delayed by %d buffers, %.1f ps left between the trees at SS" $count $gap]
detailed_placement

# Ports now count from the trees' mean arrival, so the constraints are
# read again with the trees in place.
load_tree_constraints
estimate_parasitics -placement

set reports $flow_dir/reports
file mkdir $reports
puts [report_clock_trees $reports/5_1_cts_tree.rpt]

# Setup and hold at both corners. Hold gets some margin for the wires to
# come, and the SRAM inputs need most of it.
repair_design -max_wire_length $max_wire_length
repair_constant_nets
repair_timing -setup -setup_margin 5
repair_hold 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary "[corner_summary] [report_clock_trees $reports/5_1_cts.rpt]"
puts $summary
set channel [open $reports/5_1_cts.summary w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 >> $reports/5_1_cts.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $reports/5_1_cts.rpt

save_stage 5_1_cts
