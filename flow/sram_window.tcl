# SRAM clock arrival windows
#
# Each SRAM's clk pin must arrive inside its window at SS and at FF,
# counted from the registers' mean clk arrival. The windows come from
# revision 2's paths before hold repair (rev3/sram_window.py), one row for
# each configuration, SRAM and corner.
set flow_scripts [file dirname [file normalize [info script]]]

proc read_sram_windows {} {
    set file [file normalize [file join $::flow_scripts .. rev3 sram_window.tsv]]
    if {[info exists ::env(SRAM_WINDOW)]} {
        set file $::env(SRAM_WINDOW)
    }
    set windows [dict create]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        if {[string match #* $line]} {
            continue
        }
        if {[llength [split $line \t]] != 5} {
            error "unparsed line in $file: $line"
        }
        lassign [split $line \t] config sram corner early late
        if {$config eq $::env(TCE_CONFIG)} {
            dict set windows $sram $corner [list $early $late]
        }
    }
    close $channel
    foreach pin [sram_clock_pins] {
        set sram [get_full_name [get_cells -of_objects $pin]]
        foreach corner [dict keys $::corners] {
            if {![dict exists $windows $sram $corner]} {
                error "$file gives no $corner window for $sram of $::env(TCE_CONFIG)"
            }
        }
    }
    return $windows
}

proc sram_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"
}

proc register_means {} {
    set means [dict create]
    set pins [register_clock_pins clk]
    foreach corner [dict keys $::corners] {
        dict set means $corner [mean [lmap pin $pins {clock_arrival $pin clk $corner}]]
    }
    return $means
}

# Writes each SRAM's arrival against its window and returns the SRAMs
# outside it.
proc check_sram_windows {windows file title} {
    set means [register_means]
    set outside {}
    set channel [open $file w]
    puts $channel "$title"
    puts $channel "SRAM clk arrival against the registers' mean clk arrival, and its window, in ps"
    puts $channel [format "%-40s %6s %8s %8s %8s %8s" SRAM corner mean arrival early late]
    foreach pin [sram_clock_pins] {
        set sram [get_full_name [get_cells -of_objects $pin]]
        foreach corner [dict keys $::corners] {
            set mean [dict get $means $corner]
            set arrival [expr {[clock_arrival $pin clk $corner] - $mean}]
            lassign [dict get $windows $sram $corner] early late
            set verdict ""
            if {$arrival < $early || $arrival > $late} {
                set verdict "outside"
                lappend outside "$sram $corner"
            }
            puts $channel [format "%-40s %6s %8.1f %8.1f %8.1f %8.1f %s" $sram $corner $mean $arrival $early $late $verdict]
        }
    }
    puts $channel "[llength $outside] SRAM clock arrivals outside their windows"
    close $channel
    return $outside
}
