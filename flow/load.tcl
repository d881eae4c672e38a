# Loading and saving the stage databases
source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set_thread_count $threads

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }

    # slow corner, cells first for their units
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        }
    }
    foreach macro $::macro_masters {
        read_liberty $::lib_dir/$macro.lib
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
}

proc load_constraints {} {
    read_sdc $::env(SDC)
    source $::rc_script
    if {$::wire_capacitance_scale != 1.0} {
        scale_signal_capacitance $::wire_capacitance_scale
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The kit's signal layers and signal wire estimate again, with their
# capacitance scaled. Clock wires keep the kit's M5 figures.
proc scale_signal_capacitance {factor} {
    set channel [open $::rc_script]
    set scaled 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
            if {$layer eq "M5"} {
                set ::clock_wire_rc [list $resistance $capacitance]
            }
            incr scaled
        } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
            set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
            incr scaled
        }
    }
    close $channel
    if {$scaled != 7} {
        error "scaled $scaled of the 7 signal wire estimates in $::rc_script"
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
}

# macros by master and instance path, whatever the hierarchy separator
proc find_macro {master pattern} {
    set regex ^[string map {. {[./]} [ {\\?\[} ] {\\?\]}} $pattern]$
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $regex [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# Clock wires are estimated as M5, which has a fifth of the resistance that
# the platform gives clock wires.
proc set_clock_wire_rc {} {
    if {[info exists ::clock_wire_rc]} {
        set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
    } else {
        set_wire_rc -clock -layer M5
    }
}
