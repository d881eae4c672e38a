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
set srams {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Trees
# The platform prices clock wires at about 2.7 times M5's resistance,
# which would size the tree for wire that it will never route. The tree
# aims at 50 ps of slew at SS everywhere, not only at the registers, so
# that every pin of the network stays within sign-off's 60 ps at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
set_clock_wire_rc
set_max_transition 50 -clock_path [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root
set_propagated_clock [all_clocks]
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

set sram_buffer BUFx12_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
# A buffer goes in before given pins only on a driven net, so each SRAM
# first joins the trunk, and its buffer moves to its own feed once legal.
foreach sram $srams {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    $pin connect [[[lindex $leaves 0] findITerm A] getNet]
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

foreach {sram buffer} $sram_buffers {
    set pin [$sram findITerm clk]
    lassign [$buffer getLocation] x y
    set nearest {}
    set best {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed
    puts [format "%s fed from %s, %.1f um from its buffer" [$sram getName] [$feed getName] [expr {double($best) / $dbu}]]
}
estimate_parasitics -placement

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
