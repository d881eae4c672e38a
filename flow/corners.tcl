# Slow and fast corners, for the stages from the clock tree on
source [file join [file dirname [info script]] load.tcl]

set corners {ss SS ff FF}

# The fast views are named as the slow ones, so that each cell group has
# exactly one file per corner. The macros have a typical view only, which
# both corners share.
proc read_corner_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }

    define_corners {*}[dict keys $::corners]
    dict for {corner tag} $::corners {
        foreach flavour {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set slow [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
                read_liberty -corner $corner [string map [list _SS_ _${tag}_] $slow]
            }
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner $::lib_dir/$macro.lib
        }
    }
}

proc load_stage_corners {name} {
    read_corner_libraries
    read_db $::flow_dir/$name.odb
}

# setup and hold at each corner, in ps
proc corner_summary {} {
    set fields {}
    foreach corner [dict keys $::corners] {
        lappend fields [format "%s_wns_ps %.1f %s_tns_ps %.1f %s_hold_ps %.1f %s_hold_tns_ps %.1f" \
            $corner [worst_slack -max -corner $corner] $corner [total_negative_slack -max -corner $corner] \
            $corner [worst_slack -min -corner $corner] $corner [total_negative_slack -min -corner $corner]]
    }
    return [join $fields]
}

# Constraints behind built trees: ports count from the trees' mean arrival
proc load_tree_constraints {} {
    set ::clock_tree_built 1
    load_constraints
    set_clock_wire_rc
    set_propagated_clock [all_clocks]
}

# Hold repair, with the slew and load of the hold cells repaired behind it.
# The hold cells often drive the long wires into the SRAM pin channels,
# which have no rows of their own, and the kit's delay cells (HB*) are too
# weak for them even after sizing, so they are left out. The routed wires
# there also come out longer than their estimates, so slew keeps a fifth
# of its limit in hand.
proc repair_hold {margin} {
    set_dont_use [get_lib_cells */HB*]
    for {set round 0} {$round < 4} {incr round} {
        repair_timing -hold -hold_margin $margin
        repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $::max_wire_length
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0 && [worst_slack -min] >= 0} {
            return
        }
    }
}

# The scan enable and test mode nets are constant under the case analysis
# of either mode, so the timer gives them no slew to repair, though they
# switch on the tester. Their repair runs with the case analysis lifted,
# and the constraints are read again behind it.
proc repair_constant_nets {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $::max_wire_length
    load_tree_constraints
}
