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
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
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
