# Timing of the final layout with the chip's wires on the reserved M7 tracks
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] chip_wires.tcl]
source [file join [file dirname [info script]] period.tcl]

set mode $::env(COUPLING_MODE)
set layout $flow_dir/6_final.odb
if {[info exists ::env(COUPLING_DB)] && $::env(COUPLING_DB) ne ""} {
    set layout $::env(COUPLING_DB)
}
set late_factor $coupling_late_factor
if {[info exists ::env(COUPLING_FACTOR)] && $::env(COUPLING_FACTOR) ne ""} {
    set late_factor $::env(COUPLING_FACTOR)
}
if {![string is double -strict $late_factor] || $late_factor < 1} {
    error "COUPLING_FACTOR must be a number of 1 or more: '$late_factor'"
}
set spef_dir $::env(COUPLING_SPEF_DIR)
file mkdir $spef_dir
set rules $platform_dir/rcx_patterns.rules
set failures {}

read_corner_libraries
read_db $layout
load_tree_constraints
set period_line [check_clock_period $mode]

# Each parasitics file is read for every corner, as the final stage does.
# The couplings are kept by pairs only for report_net_couplings.
proc read_parasitics {spef} {
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner -keep_capacitive_coupling $spef
    }
}

# setup WNS and TNS at SS, hold WNS and TNS at FF, in ps
proc figures {case} {
    set values [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
    foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "cannot read the slack figures of $case: $values"
        }
    }
    return $values
}

# Slack of every endpoint, the worst where it ends paths of several groups
proc endpoint_slacks {path_delay corner} {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -format end -digits 2
    set text [sta::redirect_string_end]
    set slacks {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            continue
        }
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    if {[dict size $slacks] == 0} {
        error "no endpoint slacks read for $path_delay at $corner"
    }
    return $slacks
}

proc time_case {case} {
    dict set ::results $case figures [figures $case]
    dict set ::results $case setup [endpoint_slacks max ss]
    dict set ::results $case hold [endpoint_slacks min ff]
}

# Empty reserved tracks
extract_parasitics -ext_model_file $rules
write_spef $spef_dir/${mode}_empty.spef
read_parasitics $spef_dir/${mode}_empty.spef
time_case empty
read_coupling_bound $spef_dir/${mode}_empty.spef $late_factor
time_case empty_bound

# One chip wire on every reserved track
set chip_nets [add_chip_wires]
extract_parasitics -ext_model_file $rules
write_spef $spef_dir/${mode}_chip.spef
read_parasitics $spef_dir/${mode}_chip.spef
time_case chip

# Couplings of a net, by the other net's name, in fF
proc couplings {net} {
    sta::redirect_string_begin
    report_net_couplings -digits 4 $net
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+) ([0-9.eE+-]+)$} $line -> other value]} {
            dict set found $other $value
        }
    }
    return $found
}

# Coupling from the chip wires to our nets. The largest single coupling is
# looked up again from our net's side.
set coupled_total 0.0
set coupled_nets {}
set aggressor {}
set victim {}
set victim_cc 0.0
foreach name $chip_nets {
    dict for {other value} [couplings $name] {
        if {[string match reserved_m7_* $other]} {
            continue
        }
        set coupled_total [expr {$coupled_total + $value}]
        dict set coupled_nets $other 1
        if {$value > $victim_cc} {
            set aggressor $name
            set victim $other
            set victim_cc $value
        }
    }
}
set victim_back 0.0
if {$victim ne ""} {
    set victim_couplings [couplings $victim]
    if {[dict exists $victim_couplings $aggressor]} {
        set victim_back [dict get $victim_couplings $aggressor]
    }
}
if {$victim ne "" && $victim_back <= 0.0} {
    lappend failures "coupling from $aggressor to $victim is not seen from $victim"
}

# The chip wires must be in the extraction. Our signals stop below M7, so
# most of their effect is the capacitance of our M6 wires under them, which
# the extraction lumps to ground and the bound does not scale. The rows
# with the tracks empty give the early side without it.
set chip_indices {}
set chip_capacitance 0.0
set chip_extracted 0
set capacitance_unit {}
set spef [open $spef_dir/${mode}_chip.spef]
while {[gets $spef line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
        set capacitance_unit "$scale $unit"
    } elseif {[regexp {^\*([0-9]+) reserved_m7_[0-9]+$} $line -> index]} {
        dict set chip_indices $index 1
    } elseif {[regexp {^\*D_NET \*([0-9]+) ([0-9.eE+-]+)} $line -> index capacitance] && [dict exists $chip_indices $index]} {
        set chip_capacitance [expr {$chip_capacitance + $capacitance}]
        incr chip_extracted
    }
}
close $spef
if {$capacitance_unit eq ""} {
    lappend failures "no capacitance unit in $spef_dir/${mode}_chip.spef"
}
if {$chip_extracted != [llength $chip_nets] || $chip_capacitance <= 0.0} {
    lappend failures "the extraction holds $chip_extracted of [llength $chip_nets] chip wires, $chip_capacitance in all"
}

read_coupling_bound $spef_dir/${mode}_chip.spef $late_factor
time_case chip_bound

# Report
set report [open $::env(COUPLING_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}
say "Mode $mode, layout $layout"
say $period_line
say [format "%d chip wires on the reserved %s tracks, %d nm wide, coupling %.1f fF to %d of our nets" \
    [llength $chip_nets] $reserved_layer $reserved_width_nm $coupled_total [dict size $coupled_nets]]
if {$victim ne ""} {
    say [format "largest coupling to %s: %s, %.4f fF (%.4f fF read from its side)" $aggressor $victim $victim_cc $victim_back]
}
say [format "%d chip wires extracted, %.1f x %s in all" $chip_extracted $chip_capacitance $capacitance_unit]
say ""
say [format "%-44s %10s %10s %10s %10s" "parasitics (ps)" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set labels [dict create empty "tracks empty, coupling grounded" \
    empty_bound [format "tracks empty, coupling x%s late, x0 early" $late_factor] \
    chip "chip wires, coupling grounded" \
    chip_bound [format "chip wires, coupling x%s late, x0 early" $late_factor]]
dict for {case label} $labels {
    say [format "%-44s %10.1f %10.1f %10.1f %10.1f" $label {*}[dict get $results $case figures]]
}
say "The check passes or fails on the two bound rows. The grounded rows are shown only."

# Endpoints whose slack fell most with the chip wires
foreach {check corner} {setup ss hold ff} {
    set empty [dict get $results empty $check]
    set chip [dict get $results chip $check]
    set bound [dict get $results chip_bound $check]
    set moves {}
    dict for {pin slack} $chip {
        if {[dict exists $empty $pin]} {
            lappend moves [list $pin [expr {$slack - [dict get $empty $pin]}]]
        }
    }
    say ""
    say [format "%s at %s, the 10 endpoints that lost most slack (ps)" $check $corner]
    say [format "%10s %10s %10s %10s  %s" empty chip bound change endpoint]
    foreach move [lrange [lsort -real -index 1 $moves] 0 9] {
        lassign $move pin change
        set bound_slack -
        if {[dict exists $bound $pin]} {
            set bound_slack [format %.2f [dict get $bound $pin]]
        }
        say [format "%10.2f %10.2f %10s %10.2f  %s" [dict get $empty $pin] [dict get $chip $pin] $bound_slack $change $pin]
    }
}

# Worst endpoints of the bound
foreach {check corner} {setup ss hold ff} {
    set bound [dict get $results chip_bound $check]
    set worst {}
    dict for {pin slack} $bound {
        lappend worst [list $pin $slack]
    }
    say ""
    say [format "%s at %s, the 5 worst endpoints of the bound with the chip wires (ps)" $check $corner]
    foreach entry [lrange [lsort -real -index 1 $worst] 0 4] {
        say [format "%10.2f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
}

foreach {case label} [list empty_bound "with the tracks empty" chip_bound "with the chip wires"] {
    lassign [dict get $results $case figures] setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < 0} {
        lappend failures [format "setup at ss %s, coupling x%s late: WNS %.1f ps, TNS %.1f ps" $label $late_factor $setup_wns $setup_tns]
    }
    if {$hold_wns < 0} {
        lappend failures [format "hold at ff %s, coupling x0 early: WNS %.1f ps, TNS %.1f ps" $label $hold_wns $hold_tns]
    }
}

if {[llength $failures] > 0} {
    say ""
    foreach failure $failures {
        say "FAIL $failure"
    }
    close $report
    error "coupling to the reserved tracks in mode $mode: [llength $failures] failures"
}
say ""
say "coupling to the reserved tracks in mode $mode: pass"
close $report
