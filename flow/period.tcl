# Core clock period as timed, against the sign-off configuration's

# Returns the line that gives both, and fails where they differ or either
# can't be read. A check that times another clock than its grade's proves
# nothing about the grade.
proc check_clock_period {mode} {
    set variables {func CONFIG_PERIOD_PS shift CONFIG_SHIFT_PERIOD_PS}
    if {![dict exists $variables $mode]} {
        error "FAIL no configuration period is known for mode '$mode'"
    }
    set variable [dict get $variables $mode]
    if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
        error "FAIL $variable gives no configuration period of clk"
    }
    set expected $::env($variable)
    set config [expr {[info exists ::env(PERIOD_CONFIG)] ? $::env(PERIOD_CONFIG) : "(unnamed)"}]

    set clocks [get_clocks -quiet clk]
    if {[llength $clocks] != 1} {
        error "FAIL the constraints create no clock clk"
    }
    set period [get_property $clocks period]
    if {![string is double -strict $period] || $period <= 0} {
        error "FAIL cannot read the period of clk: '$period'"
    }

    set line [format "clk period timed: %g ps, configuration %s: %g ps" $period $config $expected]
    if {$mode ne "func"} {
        set line [format "clk period timed in mode %s: %g ps, configuration %s: %g ps" $mode $period $config $expected]
    }
    puts $line
    if {abs($period - $expected) > 0.01} {
        error "FAIL $line, which differ"
    }
    return $line
}
