# Clock trees of a layout: insertion delay, skew, the crossing registers, and
# the slew at every pin of the trees, in one mode
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] period.tcl]

# The typical corner is read too, for the clock slew limit that sign-off
# applies there.
set corners {ss SS tt TT ff FF}
set typical tt
set typical_limit_ps 60.0
set mode $::env(CLOCK_MODE)
set failures {}

read_corner_libraries
read_db $::env(CLOCK_DB)
load_tree_constraints
set period_line [check_clock_period $mode]
if {$::env(CLOCK_SPEF) ne ""} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
    set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The SDC's clock path slew limit, if it sets one
set sdc_limit {}
set channel [open $::env(SDC)]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || [regexp -- {-data_path} $line]} {
        continue
    }
    if {![regexp -- {-clock_path} $line] && ![regexp {clocks} $line]} {
        continue
    }
    if {![regexp {\s([0-9.]+)\s+\[} $line -> value]} {
        error "cannot read the slew limit in: $line"
    }
    set sdc_limit $value
}
close $channel

# Clock network pins, from each clock port through every cell whose output
# carries a clock: buffers, inverters, gates and muxes. Register and macro
# clock pins end it. A clock with no buffer or inverter has no tree.
set network {}
set tree_buffers {}
foreach clock {clk axil_clk} {
    set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set buffers 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            dict set network [get_full_name $pin] $pin
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set output_pin [sta::db_to_sta_pin $output]
                set name [get_full_name $output_pin]
                if {[dict exists $network $name] || [llength [get_property $output_pin clocks]] == 0} {
                    continue
                }
                dict set network $name $output_pin
                lappend nets [$output getNet]
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                }
            }
        }
    }
    dict set tree_buffers $clock $buffers
    if {$buffers == 0} {
        lappend failures "$clock has no clock tree"
    }
}

set report [open $::env(CLOCK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}
say "Clock trees in mode $mode, parasitics $parasitics"
say $period_line
say [format "tree buffers and inverters: clk %d, axil_clk %d; clock network pins %d" \
    [dict get $tree_buffers clk] [dict get $tree_buffers axil_clk] [dict size $network]]

# Insertion delay and skew at the register clock pins, and the arrival of
# both clocks at the registers between them, at SS, TT and FF
proc arrivals {pins clock corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $clock $corner]
        if {$time eq ""} {
            error "no arrival of $clock at [get_full_name $pin] at $corner"
        }
        lappend times $time
    }
    return $times
}

set crossing [crossing_registers]
foreach clock {clk axil_clk} {
    if {[llength [dict get $crossing $clock]] == 0} {
        lappend failures "no $clock registers found on paths between the clocks"
    }
}
say [format "\n%-6s %-28s %6s %8s %8s %8s %8s" corner "clock (ps)" sinks min mean max skew]
foreach corner {ss tt ff} {
    foreach clock {clk axil_clk} {
        set times [arrivals [register_clock_pins $clock] $clock $corner]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        say [format "%-6s %-28s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock [llength $times] $low [mean $times] $high [expr {$high - $low}]]
    }
    set means {}
    foreach clock {clk axil_clk} {
        set pins [dict get $crossing $clock]
        if {[llength $pins] == 0} {
            continue
        }
        set times [arrivals $pins $clock $corner]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        say [format "%-6s %-28s %6d %8.1f %8.1f %8.1f %8.1f" $corner "$clock, crossing registers" [llength $times] $low [mean $times] $high [expr {$high - $low}]]
        dict set means $clock [mean $times]
    }
    if {[dict size $means] == 2} {
        say [format "%-6s axil_clk after clk at the crossing registers: %.1f ps" $corner \
            [expr {[dict get $means axil_clk] - [dict get $means clk]}]]
    }
}

# Slew at every pin of the trees, at each corner, and at the SRAM clock
# pins alone
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
        foreach iterm [$inst getITerms] {
            set name [get_full_name [sta::db_to_sta_pin $iterm]]
            if {[dict exists $network $name]} {
                dict set macro_pins $name 1
            }
        }
    }
}
if {[dict size $macro_pins] == 0} {
    lappend failures "no macro clock pin on the trees"
}

# Clock gates in front of the SRAMs, found back from each SRAM clock pin
# through buffers
set gate_pins {}
set gate_srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] || [set pin [$inst findITerm clk]] eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        foreach name {CLK GCLK} {
            dict set gate_pins [get_full_name [sta::db_to_sta_pin [$gate findITerm $name]]] 1
        }
        dict lappend gate_srams [$gate getName] [sta::db_to_sta_pin $pin]
    }
}
if {[dict size $gate_srams] > 0} {
    say [format "\nSRAM clock gates: %d; clk arrival at each gate's clock input and at its SRAMs (ps)" [dict size $gate_srams]]
    say [format "%-6s %-48s %8s %8s" corner gate "gate" "SRAMs"]
    foreach corner {ss ff} {
        dict for {name pins} $gate_srams {
            set gate_pin [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm CLK]]
            set times [arrivals $pins clk $corner]
            say [format "%-6s %-48s %8.1f %8.1f" $corner $name [clock_arrival $gate_pin clk $corner] [mean $times]]
        }
    }
}
say [format "\n%-6s %8s %10s %10s  %-40s %10s  %-40s %10s  %s" corner pins "worst ps" "limit ps" "worst pin" "SRAM ps" "worst SRAM pin" \
    "gate ps" "worst SRAM gate pin"]
set over 0
foreach corner [dict keys $corners] {
    set limit $sdc_limit
    if {$corner eq $typical && ($limit eq "" || $limit > $typical_limit_ps)} {
        set limit $typical_limit_ps
    }
    set names [dict keys $network]
    sta::redirect_string_begin
    foreach name $names {
        report_slews -scenes $corner -digits 2 [dict get $network $name]
    }
    set lines [split [string trim [sta::redirect_string_end]] \n]
    if {[llength $lines] != [llength $names]} {
        error "report_slews gave [llength $lines] lines for [llength $names] pins at $corner"
    }
    set worst 0.0
    set worst_pin {}
    set worst_macro 0.0
    set worst_macro_pin {}
    set worst_gate 0.0
    set worst_gate_pin {}
    foreach line $lines name $names {
        if {![regexp {^(\S+) \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)$} [string trim $line] -> pin rise fall]
            || $pin ne $name} {
            error "cannot read the slew of $name in: $line"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {[dict exists $macro_pins $name] && $slew > $worst_macro} {
            set worst_macro $slew
            set worst_macro_pin $name
        }
        if {[dict exists $gate_pins $name] && $slew > $worst_gate} {
            set worst_gate $slew
            set worst_gate_pin $name
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 20} {
                lappend failures [format "%s: slew %.1f ps at %s over %.1f ps" $corner $slew $name $limit]
            }
        }
    }
    say [format "%-6s %8d %10.1f %10s  %-40s %10.1f  %-40s %10.1f  %s" $corner [llength $names] $worst \
        [expr {$limit eq "" ? "none" : $limit}] $worst_pin $worst_macro $worst_macro_pin $worst_gate \
        [expr {$worst_gate_pin eq "" ? "none" : $worst_gate_pin}]]
}
if {$over > 20} {
    lappend failures "... [expr {$over - 20}] more pins over their slew limit"
}

if {[llength $failures] > 0} {
    say ""
    foreach failure $failures {
        say "FAIL $failure"
    }
    close $report
    error "clock trees in mode $mode: [llength $failures] failures"
}
say "clock trees in mode $mode: pass"
close $report
