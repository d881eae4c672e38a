# Trial route of chip wires over the LEF abstract, on the reserved M7 tracks
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

read_lef $tech_lef
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer $reserved_layer]

# A die with the block in R0, 19.2 um in from the die's corner, so that its
# reserved tracks fall on the die's own M7 tracks (16 + 64n nm).
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip tce_trial]
$block setDefUnits $dbu
set master [$db findMaster tce]
set margin [expr {round(19.2 * $dbu)}]
set die_width [expr {[$master getWidth] + 2 * $margin}]
set die_height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::Rect x 0 0 $die_width $die_height]
set instance [odb::dbInst_create $block $master u_tce]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
source $tracks_script

# Chip wires, each from a pin on the south edge to one on the north edge of
# the die, on the block's reserved tracks k: twelve neighbours from the west
# edge, the middle and the last two at the east edge.
set period [expr {$reserved_pitch_nm * $reserved_every}]
set half [expr {$reserved_width_nm / 2}]
set pin_length [expr {round(0.256 * $dbu)}]
set wires {}
foreach k {0 1 2 3 4 5 6 7 8 9 10 11 829 1656 1657} {
    set x [expr {$margin + ($reserved_offset_nm + $k * $period) * $dbu / 1000}]
    set net [odb::dbNet_create $block chip_wire_$k]
    $net setSigType SIGNAL
    set north [expr {$die_height - $pin_length}]
    foreach {side direction y1 y2} [list south INPUT 0 $pin_length north OUTPUT $north $die_height] {
        set term [odb::dbBTerm_create $net chip_wire_${k}_$side]
        $term setIoType $direction
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m7 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
        $pin setPlacementStatus FIRM
    }
    dict set wires chip_wire_$k $x
}

# The global router counts fewer free M7 tracks over the strips than there
# are, and sends wires on neighbouring reserved tracks around the block (7
# of these 15 crossed it). Its capacity is lifted here, so the guides run
# straight and the detailed router alone judges whether every reserved
# track can be used.
set_routing_layers -signal M2-M9
global_route -infinite_cap -critical_nets_percentage 0 -guide_file $trial_dir/trial.guide
detailed_route -no_timing -output_drc $trial_dir/drc.rpt
write_def $trial_dir/trial.def
write_db $trial_dir/trial.odb

# Every wire must keep to its own reserved track from the block's south
# edge to its north edge, on M7 alone, with no via over the block.
set inside_low $margin
set inside_high [expr {$margin + [$master getHeight]}]
set inside_west $margin
set inside_east [expr {$margin + [$master getWidth]}]
set failures 0
set report {}
dict for {name x} $wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        puts "FAIL $name is not routed"
        incr failures
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    set covered {}
    set strays 0
    while {[$iterator next $shape]} {
        set low [$shape yMin]
        set high [$shape yMax]
        if {$high <= $inside_low || $low >= $inside_high
            || [$shape xMax] <= $inside_west || [$shape xMin] >= $inside_east} {
            continue
        }
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {[$shape isVia] || $layer ne $reserved_layer || [$shape xMin] != $x - $half || [$shape xMax] != $x + $half} {
            incr strays
            puts [format "FAIL %s has a shape on %s at x %.3f to %.3f um over the block" \
                $name $layer [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
            continue
        }
        lappend covered [list $low $high]
    }
    set reach $inside_low
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low > $reach} {
            break
        }
        set reach [expr {max($reach, $high)}]
    }
    if {$strays > 0 || $reach < $inside_high} {
        puts "FAIL $name leaves its track at x [expr {$x / double($dbu)}] um over the block"
        incr failures
    }
    lappend report [format "%s x %.3f um (block x %.3f um)" \
        $name [expr {$x / double($dbu)}] [expr {($x - $margin) / double($dbu)}]]
}

set channel [open $trial_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "trial route: [dict size $wires] chip wires on reserved tracks,\
    $failures off their track, $violations router violations"
foreach line $report {
    puts "  $line"
}
if {$failures > 0 || $violations > 0} {
    error "trial route: $failures wires off their track, $violations router violations"
}
puts "trial route: pass"
