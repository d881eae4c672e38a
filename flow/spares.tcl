# Spare cells for metal-only changes, placed after global placement
source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_place_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

# Grid points
# A point takes a group where it falls on an ordinary row. Rows stop a halo
# short of every macro and are left out of the narrow pin channels, so
# only the channel rows and the placement blockages need a test of their
# own.
set channel_rows {}
set open_rows {}
foreach row [$block getRows] {
    if {[string match channel_row_* [$row getName]]} {
        lappend channel_rows [$row getBBox]
    } else {
        lappend open_rows [$row getBBox]
    }
}
set blocked $channel_rows
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}

proc inside {x y box} {
    expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc overlaps {box others} {
    foreach other $others {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set grid_rows [expr {int(ceil([$core dy] / double($pitch)))}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column * 2 + 1) * $pitch / 2}]
        set y [expr {[$core yMin] + ($row * 2 + 1) * $pitch / 2}]
        set on_row 0
        foreach box $open_rows {
            if {[inside $x $y $box]} {
                set on_row 1
                break
            }
        }
        set free 1
        foreach box $blocked {
            if {[inside $x $y $box]} {
                set free 0
                break
            }
        }
        if {$on_row && $free} {
            lappend points [list $column $row $x $y]
        }
    }
}
if {[llength $points] == 0} {
    error "no grid point of $spare_pitch um falls on an ordinary row"
}

# Groups
# Every input is tied to the group's own TIELO. The flops are clocked from
# the clk port's net, so the tree builder takes them as ordinary sinks, and
# only their data and scan pins are tied.
set clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster $spare_tie]
set kinds {}
foreach {kind master count} [concat $spare_gates $spare_flops] {
    if {[$db findMaster $master] eq "NULL"} {
        error "no master $master for the spare $kind"
    }
    lappend kinds $kind [$db findMaster $master] $count
}
set flop_kinds [lmap {kind master count} $spare_flops {set kind}]

set groups {}
set spares {}
set gates {}
set tie_nets {}
foreach point $points {
    lassign $point column row x y
    set group [format "%s%02d_%02d" $spare_prefix $column $row]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    lappend gates $tie
    foreach {kind master count} $kinds {
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${group}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {$kind in $flop_kinds && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
            if {$kind ni $flop_kinds} {
                lappend gates $inst
            }
        }
    }

    # Start as a stack of short lines on the point, which the legalizer
    # spreads over the free sites nearest to it.
    set line_x [expr {$x - round(1.6 * $dbu)}]
    set line_y $y
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$line_x + $width > $x + round(1.6 * $dbu)} {
            set line_x [expr {$x - round(1.6 * $dbu)}]
            set line_y [expr {$line_y + [[$inst getMaster] getHeight]}]
        }
        $inst setLocation $line_x $line_y
        $inst setPlacementStatus PLACED
        set line_x [expr {$line_x + $width}]
    }
    dict set groups $group [list $column $row $x $y $members]
    lappend spares {*}$members
    lappend tie_nets $tie_net
}
global_connect

# Legal sites
# Every other cell holds its place while the legalizer runs, so that only
# the spares move.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${spare_prefix}* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The spares stay where they stand from here on, and the repairs leave the
# gates, ties and tie nets alone. A flop must stay free for the tree builder.
set area 0.0
set farthest 0
set problems {}
dict for {group entry} $groups {
    lassign $entry column row x y members
    foreach inst $members {
        set box [$inst getBBox]
        set distance [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
            lappend problems "[$inst getName] stands [format %.2f [expr {$distance / $dbu}]] um from its grid point"
        }
        if {[overlaps $box $blocked]} {
            lappend problems "[$inst getName] lies in a channel row or placement blockage"
        }
        $inst setPlacementStatus LOCKED
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
foreach inst $gates {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
check_placement -verbose
if {[llength $problems] > 0} {
    puts [join [lrange $problems 0 19] \n]
    error "[llength $problems] spare cells off their place"
}

# Report
# Standard cells here are the placed netlist's, taps and spares left out.
set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master getName] eq $tap_cell || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set box [$inst getBBox]
    lappend logic [list [$box xCenter] [$box yCenter]]
}

# Distance from each logic cell to the nearest group, searched among the
# grid cells around its own and, where those hold none, over all groups
set centres {}
dict for {group entry} $groups {
    lassign $entry column row x y
    dict set centres $column,$row [list $x $y]
}
set distances {}
foreach cell $logic {
    lassign $cell x y
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row [expr {($y - [$core yMin]) / $pitch}]
    set nearest Inf
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {[dict exists $centres $key]} {
                lassign [dict get $centres $key] px py
                set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
            }
        }
    }
    if {$nearest == Inf || $nearest > 2 * $pitch} {
        dict for {key point} $centres {
            lassign $point px py
            set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
        }
    }
    lappend distances [expr {$nearest / $dbu}]
}
set distances [lsort -real $distances]
set count [llength $distances]
proc quantile {sorted share} {
    lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($share * [llength $sorted])) - 1)}]
}

set report [list \
    [format "spare groups        %d, on the points of a %.1f um grid (%d x %d) that fall on ordinary rows" \
        [dict size $groups] $spare_pitch $columns $grid_rows] \
    [format "spare cells         %d, %d in each group" [llength $spares] [expr {[llength $spares] / [dict size $groups]}]] \
    [format "spare area          %.1f um2, %.2f%% of the %.1f um2 of standard cells placed" \
        $area [expr {100.0 * $area / $cell_area}] $cell_area] \
    [format "farthest spare      %.2f um from its grid point, at most %.1f allowed" [expr {$farthest / $dbu}] $spare_reach] \
    [format "nearest group       %.1f um median, %.1f um at 99%%, %.1f um at most, over %d logic cells" \
        [quantile $distances 0.5] [quantile $distances 0.99] [lindex $distances end] $count]]
set kind_line "group contents     "
foreach {kind master count} [concat $spare_gates $spare_flops] {
    append kind_line " $count $kind ($master)"
}
append kind_line ", 1 tie ($spare_tie)"
lappend report $kind_line
puts [join $report \n]
file mkdir $flow_dir/reports
set channel [open $flow_dir/reports/3_1b_spares.rpt w]
puts $channel [join $report \n]
close $channel

save_stage 3_1b_spares
