# Constraint, macro and supply checks on the stitched placement
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] period.tcl]

load_stage 3_2_scan_stitch
set block [ord::get_db_block]
set failures {}

# Constraints. A warning while the SDC is read means that a command matched
# nothing or did nothing.
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend failures "sdc: $line"
    }
}
source $rc_script
if {[catch {check_clock_period func} message]} {
    lappend failures $message
}

# Unconstrained endpoints, unclocked registers, clock and loop faults. The
# functional SDC holds scan_en at 0 and cuts the scan ports, so the scan
# inputs of the flops and the scan outputs are the only endpoints that may
# go untimed here. Port delays are left to the sign-off's own check, since
# the resets and scan ports carry exceptions in place of them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
        continue
    }
    if {[regexp {/SI$} $line] || [regexp {^scan_out\[[0-9]+\]$} $line]} {
        continue
    }
    lappend failures "check_setup: $line"
}

# Macros: fixed, inside the core, on the manufacturing grid, upright and
# apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Supplies: every supply pin on its net, and each net one connected grid.
# Cells are not on their rows yet, so the grid is checked on its own.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures] > 0} {
    puts [join [lrange $failures 0 99] \n]
    error "[llength $failures] check failures"
}
puts "checks passed: constraints, [llength $macros] macros, supplies"
