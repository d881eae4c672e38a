# Worst setup and hold slack of each bus hop on the final layout
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] period.tcl]

load_stage_corners 6_final
load_tree_constraints
check_clock_period func
foreach corner [dict keys $corners] {
    read_spef -corner $corner $flow_dir/6_final.spef
}

proc find_pins {names} {
    set found {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "the layout has no pin $name"
        }
        lappend found $pin
    }
    return $found
}

# Worst slack in ps of the paths from the hop's start pins to its end
# pins, or "none" where no constrained path joins them
proc hop_slack {corner delay through from to} {
    set worst none
    foreach {option starts} [list -through $through -from $from] {
        if {$starts eq {}} {
            continue
        }
        foreach path [find_timing_paths -corner $corner -path_delay $delay $option $starts -to $to -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq "none"} {
        return none
    }
    return [format %.1f $worst]
}

set hops [open $::env(BUS_PINS)]
set lines [split [string trim [read $hops]] \n]
close $hops
if {[llength $lines] == 0} {
    error "$::env(BUS_PINS) lists no hop"
}

# Each line is a hop with its start and end pins, or a pin whose slew is
# wanted, the far end of a long net.
set partial $::env(BUS_SLACK).part
set out [open $partial w]
set timed 0
foreach line $lines {
    switch -- "[lindex $line 0] [llength $line]" {
        "hop 5" {
            lassign $line kind id through from to
            set through [find_pins $through]
            set from [find_pins $from]
            set to [find_pins $to]
            puts $out [format "%s setup_ss %s hold_ss %s hold_ff %s" $id [hop_slack ss max $through $from $to] \
                [hop_slack ss min $through $from $to] [hop_slack ff min $through $from $to]]
            incr timed
        }
        "slew 2" {
            set name [lindex $line 1]
            puts $out [format "slew %s %.1f" $name [get_property [find_pins [list $name]] slew_max]]
        }
        default {
            error "cannot read '[string range $line 0 60]'"
        }
    }
}
close $out
file rename -force $partial $::env(BUS_SLACK)
puts "bus slack: $timed hops timed"
