# SRAM clock branch, sourced by the clock tree stage
#
# Each SRAM clock gate stands at the head of a branch of its own, beside an
# SRAM clock root at the clk port level with the register tree's root, and
# drives a chain of buffers out to its SRAMs' channel buffers, so that the
# branch switches only in the cycles that its SRAMs are enabled. The
# number and kind of buffers in each chain are chosen so that every SRAM's
# clock arrives ahead of the registers by the amount that its inputs need
# for hold, which spares their hold cells.
source [file join [file dirname [info script]] sram_window.tcl]

set windows [read_sram_windows]

# The trees were built on the kit's layer RC, and the grade's layers, scaled
# for its repairs, put them 74 ps later at SS than extracted, against 31
# ps at 943 ps. The branches are chosen and checked on the kit's RC too,
# and the scaling comes back after.
if {$wire_capacitance_scale != 1.0} {
    source $rc_script
    set_clock_wire_rc
}
set window_cushion 15.0
set branch_buffer_cells {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
set branch_gate_cells {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_SL}
set branch_most 8
set branch_slew_limit 50.0

# Gates beside their SRAMs' channel buffers, their home before they move
# to the head of their branches
set homes [dict create]
set gate_buffers [dict create]
foreach {sram buffer} $sram_buffers {
    dict for {name gated_srams} $sram_gates {
        if {$sram in $gated_srams} {
            dict lappend gate_buffers $name $sram $buffer
        }
    }
}
if {[dict size $gate_buffers] != [dict size $sram_gates]} {
    error "[dict size $sram_gates] SRAM clock gates, [dict size $gate_buffers] of them with SRAM buffers"
}
dict for {name pairs} $gate_buffers {
    set xs {}
    set ys {}
    foreach {sram buffer} $pairs {
        lassign [$buffer getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set gate [$block findInst $name]
    dict set homes $name [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    $gate setLocation {*}[dict get $homes $name]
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

# SRAM clock root
# One buffer on the port net beside the register tree's root, so that the
# branches add a single load there. Tapped from the tree's own nets, they
# loaded its root and moved every register. Nets take names apart from
# their drivers': a netlist can't hold a cell and a wire of one name.
set root_box [[$block findBTerm clk] getBBox]
set root_location [list [expr {[$root_box xCenter] / double($dbu)}] [expr {[$root_box yMin] / double($dbu) - 4.0}]]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_clock_root]
$sram_root setLocation [$root_box xCenter] [expr {[$root_box yMin] - round(4.0 * $dbu)}]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clknet_sram_clock_root]
$root_net setSigType CLOCK
[$sram_root findITerm Y] connect $root_net

# Up to eight branch buffers for each gate. A trial feeds the first from the
# root, spreads the ones that it uses evenly on the line from the root to
# the gate, and leaves the rest unconnected. Branch nets over 50
# um get the SRAM clock wires' wide rule on M6.
set branch_master [[ord::get_db] findMaster [lindex $branch_buffer_cells 0]]
set branches [dict create]
set index 0
dict for {name pairs} $gate_buffers {
    set buffers {}
    for {set i 0} {$i < $branch_most} {incr i} {
        set buffer [odb::dbInst_create $block $branch_master sram_branch_${index}_$i]
        set net [odb::dbNet_create $block clknet_sram_branch_${index}_$i]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    dict set branches $name $buffers
    incr index
}

proc build_branch {name count buffer_cell gate_cell} {
    set tap [[$::sram_root findITerm Y] getNet]
    set gate [[ord::get_db_block] findInst $name]
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    lassign [$::sram_root getLocation] x0 y0
    lassign [dict get $::homes $name] x1 y1
    $gate setLocation $x0 $y0
    set clock_input [$gate findITerm CLK]
    if {[$clock_input getNet] ne "NULL"} {
        $clock_input disconnect
    }
    $clock_input connect $tap
    set mouths {}
    foreach {sram buffer} [dict get $::gate_buffers $name] {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        lappend mouths $input
    }
    set feed [[$gate findITerm GCLK] getNet]
    set i 0
    foreach buffer [dict get $::branches $name] {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        if {$i < $count} {
            $buffer swapMaster [[ord::get_db] findMaster $buffer_cell]
            set share [expr {double($i + 1) / $count}]
            $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
            $input connect $feed
            set feed [[$buffer findITerm Y] getNet]
        }
        incr i
    }
    foreach input $mouths {
        $input connect $feed
    }
}

# Pins on the branch's own nets: the gate's clock input, which is on the
# root's net, every buffer of the chain and the channel buffers at its end
proc branch_pins {name} {
    set gate [[ord::get_db_block] findInst $name]
    set pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]]
    foreach buffer [dict get $::branches $name] {
        if {[[$buffer findITerm A] getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin [$buffer findITerm A]]
        }
    }
    foreach {sram buffer} [dict get $::gate_buffers $name] {
        lappend pins [sta::db_to_sta_pin [$buffer findITerm A]]
    }
    return $pins
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# A branch is judged by how close its SRAMs' clocks come to 30 ps ahead of
# their windows' late edge at FF. The late edge keeps the inputs' hold,
# every ps earlier comes off the reads' hold, and the routed trees put the
# north banks 10 to 15 ps later at FF than estimated. Standing less than
# the cushion inside either edge at either corner, and slew past the
# tree's target at the branch's pins, count ten times. Returns the score
# and the least distance inside a window.
set branch_lead 30.0
proc branch_score {name pairs means} {
    set inside {}
    set below_late {}
    foreach {sram buffer} $pairs {
        set pin [sta::db_to_sta_pin [$sram findITerm clk]]
        set sram_name [get_full_name [get_cells -of_objects $pin]]
        foreach corner [dict keys $::corners] {
            set arrival [expr {[clock_arrival $pin clk $corner] - [dict get $means $corner]}]
            lassign [dict get $::windows $sram_name $corner] early late
            set distance [expr {min($arrival - $early, $late - $arrival)}]
            if {$inside eq "" || $distance < $inside} {
                set inside $distance
            }
            if {$corner eq "ff" && ($below_late eq "" || $late - $arrival < $below_late)} {
                set below_late [expr {$late - $arrival}]
            }
            lappend ::trial_arrivals [format %.1f $arrival]
        }
    }
    set score [expr {-abs($below_late - $::branch_lead) - 10.0 * max(0.0, $::window_cushion - $inside)
        - 10.0 * max(0.0, [worst_slew [branch_pins $name]] - $::branch_slew_limit)}]
    return [list $score $inside]
}

# Register tree delay
# Where the farthest SRAMs can't be early enough, the register tree's root
# is delayed by tree buffers between the port and the root, one at a time,
# up to four, and the branches are chosen again.
set register_roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm getInst] ne $sram_root} {
        lappend register_roots $iterm
    }
}
if {[llength $register_roots] != 1} {
    error "[llength $register_roots] register tree roots on the clk port net"
}
set register_root [sta::db_to_sta_pin [lindex $register_roots 0]]
set delay_buffer_cell BUFx4_ASAP7_75t_L
set tree_delays 0
set best {}
set settled 0
file mkdir $flow_dir/reports
set trials [open $flow_dir/reports/5_1_cts_sram_trials.tsv w]
puts $trials [join {delays gate count buffer gate_cell slew score inside arrivals} \t]
while 1 {
    estimate_parasitics -placement
    set means [register_means]
    set choice [dict create]
    for {set count 1} {$count <= $branch_most} {incr count} {
        foreach buffer_cell $branch_buffer_cells {
            foreach gate_cell $branch_gate_cells {
                dict for {name pairs} $gate_buffers {
                    build_branch $name $count $buffer_cell $gate_cell
                }
                estimate_parasitics -placement
                dict for {name pairs} $gate_buffers {
                    set trial_arrivals {}
                    lassign [branch_score $name $pairs $means] score inside
                    puts $trials [join [list $tree_delays [string map {\\ ""} $name] $count $buffer_cell $gate_cell \
                        [format %.1f [worst_slew [branch_pins $name]]] [format %.1f $score] [format %.1f $inside] $trial_arrivals] \t]
                    if {![dict exists $choice $name] || $score > [lindex [dict get $choice $name] 3] + 0.5} {
                        dict set choice $name [list $count $buffer_cell $gate_cell $score $inside]
                    }
                }
            }
        }
    }
    set least [tcl::mathfunc::min {*}[lmap item [dict values $choice] {lindex $item 4}]]
    puts [format "%d tree delay buffers: the least SRAM clock distance inside its window is %.1f ps" $tree_delays $least]
    if {$best eq "" || $least > [lindex $best 0]} {
        set best [list $least $tree_delays]
    }
    if {$settled || $least >= $window_cushion} {
        break
    }

    # With four and no count yet keeping the cushion, the count that came
    # nearest is taken again.
    if {$tree_delays == 4} {
        set settled 1
        set keep [lindex $best 1]
        if {$keep == $tree_delays} {
            break
        }
        set delays [lsort -dictionary [lmap cell [get_cells clk_tree_delay*] {get_full_name $cell}]]
        remove_buffers {*}[lmap name [lrange $delays $keep end] {get_cells $name}]
        set tree_delays $keep
        continue
    }
    insert_buffer -buffer_cell $delay_buffer_cell -load_pins [list $register_root] \
        -buffer_name clk_tree_delay -net_name clk_tree_delay -location $root_location
    incr tree_delays
}
close $trials

# The chosen branches, with the unused buffers taken out
dict for {name pairs} $gate_buffers {
    build_branch $name {*}[lrange [dict get $choice $name] 0 2]
    set kept {}
    foreach buffer [dict get $branches $name] {
        if {[[$buffer findITerm A] getNet] eq "NULL"} {
            set net [[$buffer findITerm Y] getNet]
            [$buffer findITerm Y] disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $buffer
        } else {
            lappend kept $buffer
        }
    }
    dict set branches $name $kept
}
create_ndr -name sram_branch -width {M1:M5 *1 M6 0.16 M7:M9 *1} -spacing {M1:M5 *1 M6 0.072 M7:M9 *1}
dict for {name buffers} $branches {
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        set box [$net getTermBBox]
        if {([$box dx] + [$box dy]) / double($dbu) > 50.0} {
            assign_ndr -ndr sram_branch -net [$net getName]
        }
    }
}
detailed_placement
estimate_parasitics -placement

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/5_1_cts_sram_branch.rpt w]
puts $report "Register tree delayed by $tree_delays buffers ($delay_buffer_cell)"
puts $report "SRAM clock branches from the SRAM clock root: buffers, their cell, the gate's cell, slew on the branch (ps), score and least distance inside a window (ps)"
puts $report [format "%-48s %5s %-20s %-20s %6s %6s %6s" gate count buffer gate slew score inside]
dict for {name pairs} $gate_buffers {
    lassign [dict get $choice $name] count buffer_cell gate_cell score inside
    puts $report [format "%-48s %5d %-20s %-20s %6.1f %6.1f %6.1f" [string map {\\ ""} $name] $count $buffer_cell $gate_cell \
        [worst_slew [branch_pins $name]] $score $inside]
}
close $report
set outside [check_sram_windows $windows $flow_dir/reports/5_1_cts_sram_window.rpt "Clock tree stage, estimated wires"]
puts "[dict size $gate_buffers] SRAM clock gates on branches of their own, [llength $outside] SRAM clock arrivals outside their windows"
if {[llength $outside] > 0} {
    write_db $flow_dir/5_1_cts_window_miss.odb
    error "SRAM clock arrivals outside their windows: [join $outside {, }]"
}

# Paths that the early SRAM clocks move, before any hold repair: the
# gates' enables, the reads, and the paths between the SRAMs and the
# crossing registers, worst slack at each corner in ps
proc worst_slack_of {corner delay args} {
    set worst {}
    foreach path [find_timing_paths -corner $corner -path_delay $delay {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set crossing_pins [dict get [crossing_registers] clk]
set crossing_cells [lmap pin $crossing_pins {get_cells -of_objects $pin}]
set channel [open $flow_dir/reports/5_1_cts_sram_paths.rpt w]
puts $channel "Worst slack before hold repair, in ps: gate enable, read, and to and from the crossing registers"
puts $channel [format "%-36s %6s %9s %9s %9s %9s %9s %9s %9s %9s" SRAM corner "ena setup" "ena hold" \
    "rd setup" "rd hold" "to xsetup" "to xhold" "fromxsetup" "fromxhold"]
dict for {name pairs} $gate_buffers {
    foreach {sram buffer} $pairs {
        set clock_pin [sta::db_to_sta_pin [$sram findITerm clk]]
        set sram_name [get_full_name [get_cells -of_objects $clock_pin]]
        set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
        set enable [sta::db_to_sta_pin [[$block findInst $name] findITerm ENA]]
        foreach corner [dict keys $corners] {
            puts $channel [format "%-36s %6s %9s %9s %9s %9s %9s %9s %9s %9s" $sram_name $corner \
                [worst_slack_of $corner max -to $enable] [worst_slack_of $corner min -to $enable] \
                [worst_slack_of $corner max -from $clock_pin] [worst_slack_of $corner min -from $clock_pin] \
                [worst_slack_of $corner max -from $clock_pin -to $crossing_cells] [worst_slack_of $corner min -from $clock_pin -to $crossing_cells] \
                [worst_slack_of $corner max -from $crossing_cells -to $inputs] [worst_slack_of $corner min -from $crossing_cells -to $inputs]]
        }
    }
}
close $channel

if {$wire_capacitance_scale != 1.0} {
    scale_signal_capacitance $wire_capacitance_scale
    set_clock_wire_rc
}
estimate_parasitics -placement
