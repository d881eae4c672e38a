# The chip's wires on the reserved M7 tracks, for extraction only

# Late coupling factor of the bound for switching neighbours
set coupling_late_factor 2.0

# One 32 nm wire on every reserved track, over the full die height. The
# extraction leaves out a net that has no terminal, so each wire gets an
# input pin at the south edge of the die. Returns the names of the nets.
proc add_chip_wires {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::reserved_layer]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {$::reserved_pitch_nm * $::reserved_every * $dbu / 1000}]
    set half [expr {$::reserved_width_nm * $dbu / 2000}]
    set names {}
    for {set x [expr {$::reserved_offset_nm * $dbu / 1000}]} {$x + $half <= [$die xMax]} {incr x $step} {
        set name reserved_m7_[llength $names]
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint $x [$die yMin]
        $encoder addPoint $x [$die yMax]
        $encoder end

        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INPUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + 4 * $half}]
        $bpin setPlacementStatus PLACED
        lappend names $name
    }
    return $names
}

# Takes the wires, pins and nets of add_chip_wires out of the layout again
proc remove_chip_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            odb::dbBTerm_destroy $bterm
        }
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Bound for switching neighbours. The timer takes coupling as grounded, so
# the late side reads it multiplied (aggressors switching against the
# victim) and the early side without it (switching with the victim). The
# factors apply to every coupling in the file, our own neighbours' too, and
# to the clock paths as well, which is the pessimistic way round for both
# checks.
proc read_coupling_bound {spef {factor {}}} {
    if {$factor eq ""} {
        set factor $::coupling_late_factor
    }
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner -max -coupling_reduction_factor $factor $spef
        read_spef -corner $corner -min -coupling_reduction_factor 0 $spef
    }
}
