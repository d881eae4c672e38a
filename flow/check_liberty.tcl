# Port-group slack at one corner, flat or through the block's Liberty view
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] period.tcl]

set kind $::env(CHECK_KIND)
set corner $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)
set sdc $::env(HANDOFF_DIR)/tce_func.sdc
set_thread_count $::env(TOOL_THREADS)
file mkdir $check_dir

# port groups: name, direction, name patterns
set groups {
    s_pix_in    input  {s_pix_*}
    s_pix_out   output {s_pix_*}
    m_pt_in     input  {m_pt_*}
    m_pt_out    output {m_pt_*}
    s_axil_in   input  {s_axil_*}
    s_axil_out  output {s_axil_*}
    scan_in     input  {scan_in*}
    scan_out    output {scan_out*}
    resets      input  {rst_n axil_rst_n}
}

# The cells at this corner, for the flat netlist and the driving cell
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set slow [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}

proc ports_of {direction patterns} {
    set found {}
    foreach port [all_${direction}s] {
        set name [get_full_name $port]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $port
                break
            }
        }
    }
    if {![llength $found]} {
        error "no $direction port matches $patterns"
    }
    return $found
}

# Worst slack of the group's paths in ps, or none where no path is timed
proc group_slack {direction ports path_delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "unreadable slack '$slack' $side [llength $ports] ports"
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_slacks {file lines} {
    foreach {name direction patterns} $::groups {
        set ports [ports_of $direction $patterns]
        foreach {check path_delay} {setup max hold min} {
            set slack [group_slack $direction $ports $path_delay]
            if {$slack ne "none"} {
                set slack [format %.1f $slack]
            }
            lappend lines "slack $name $check $slack"
        }
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Rising clock arrival, early and late, at a register's clock pin
proc clock_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin: $text"
    }
    return [list $early $late]
}

if {$kind eq "flat"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
        read_liberty $lib_dir/$macro.lib
    }
    read_db $::env(FINAL_DB)
    read_sdc $sdc
    check_clock_period func
    read_spef $::env(HANDOFF_DIR)/tce_$corner.spef

    # The clock arrival at each reference register, which the Liberty run
    # puts into its port delays
    set lines {}
    set input [open $sdc]
    set references [regexp -all -inline {\-clock \[get_clocks \{\S+\}\] [^\n]*-reference_pin \[get_pins \{[^\}]+\}\]} [read $input]]
    close $input
    set seen {}
    foreach match $references {
        regexp {get_clocks \{(\S+)\}.*get_pins \{([^\}]+)\}} $match -> clock pin
        if {[dict exists $seen $clock]} {
            continue
        }
        dict set seen $clock 1
        lassign [clock_arrival $pin $clock] early late
        lappend lines "arrival $clock early $early" "arrival $clock late $late"
    }
    if {![dict size $seen]} {
        error "$sdc has no port delay with a reference pin"
    }
    write_slacks $check_dir/flat_$corner.txt $lines
    exit 0
}

# The Liberty run: one instance of the block's view in a top of the same
# ports, each tied straight to its pin
set netlist $::env(HANDOFF_DIR)/tce.v
set input [open $netlist]
set declarations {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations $direction $range $name
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $input
if {![llength $declarations]} {
    error "no port declarations read from $netlist"
}
set top $check_dir/tce_top.v
set channel [open $top w]
puts $channel "module tce_top ([join [lmap {direction range name} $declarations {set name}] {, }]);"
foreach {direction range name} $declarations {
    puts $channel "  $direction $range$name;"
}
puts $channel "  tce u_tce ([join [lmap {direction range name} $declarations {format .%s(%s) $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(CHECK_LIBERTY)
read_verilog $top
link_design tce_top

# The flat run's arrivals at the reference registers
set input [open $check_dir/flat_$corner.txt]
set arrivals {}
foreach line [split [read $input] \n] {
    if {[regexp {^arrival (\S+) (early|late) ([-0-9.]+)$} $line -> clock side value]} {
        dict set arrivals $clock $side $value
    }
}
close $input

# The hand-off SDC for the top. A port delay with a reference pin becomes a
# plain one, moved by the arrival that the flat timer takes at that pin: the
# late one for input -max and output -min, the early one for input -min and
# output -max. The view's clock-to-output arcs come without the derates and
# its setup and hold arcs with them, so the SDC's own derates stay: they act
# on cell delays, not on checks. The SRAM macros are inside the view, so
# their derates go.
set input [open $sdc]
set text [string map [list "\\\n" ""] [read $input]]
close $input
set lines {}
foreach line [split $text \n] {
    if {[string match "current_design *" $line] || [string match "set_timing_derate *get_lib_cells*" $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) (-clock \[get_clocks \{(\S+)\}\]) -(min|max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
            $line -> direction value clock_words clock side middle ports]} {
        set use_late [expr {($direction eq "input") == ($side eq "max")}]
        set arrival [dict get $arrivals $clock [expr {$use_late ? "late" : "early"}]]
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set line [format "set_%s_delay %.4f %s -%s %s%s" $direction \
            [expr {$value + $sign * $arrival}] $clock_words $side $middle $ports]
    }
    if {[string match "*-reference_pin*" $line]} {
        error "port delay not moved: $line"
    }
    lappend lines $line
}
set top_sdc $check_dir/tce_top_$corner.sdc
set channel [open $top_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $top_sdc
check_clock_period func

write_slacks $check_dir/liberty_$corner.txt {}
