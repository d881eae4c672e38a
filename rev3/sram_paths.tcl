# SRAM paths of a clock tree stage stopped before its hold repair
#
# The tree stage repairs hold before it saves, so the paths into the SRAMs
# of a saved stage already carry their hold cells. The router's setup
# repair also repairs hold to zero as it goes (it put in 925 hold cells on
# tce_rev2). This script runs the stage's own script on a copy of its
# input, with the setup repair and everything after it replaced by a
# report of every SRAM's clock arrival and of the worst paths into and out
# of it, by pin group and corner.
set stage_script [file normalize [file join [file dirname [info script]] .. flow cts.tcl]]
set channel [open $stage_script]
set text [read $channel]
close $channel
set cut [string first "\nrepair_timing -setup -setup_margin 5\n" $text]
if {$cut < 0} {
    error "no setup repair found in $stage_script"
}

proc worst_path {corner delay pins} {
    set worst {}
    foreach path [find_timing_paths -corner $corner -path_delay $delay -to $pins -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    return $worst
}

proc worst_from {corner delay pins} {
    set worst {}
    foreach path [find_timing_paths -corner $corner -path_delay $delay -from $pins -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc report_sram_paths {} {
    set out [open $::env(SRAM_PATHS) w]
    puts $out [join {sram master corner clk_arrival register_mean group hold_slack hold_start setup_slack setup_start} \t]
    set means {}
    foreach corner [dict keys $::corners] {
        dict set means $corner [mean [lmap pin [register_clock_pins clk] {clock_arrival $pin clk $corner}]]
    }
    set groups {address addr_in* write_data wd_in* enables {we_in ce_in}}
    foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
        set name [get_full_name $sram]
        set master [get_property $sram ref_name]
        set clock_pin [get_pins $name/clk]
        foreach corner [dict keys $::corners] {
            set arrival [clock_arrival $clock_pin clk $corner]
            set mean [dict get $means $corner]
            dict for {group patterns} $groups {
                set pins [get_pins [lmap pattern $patterns {string cat $name/ $pattern}]]
                lassign [worst_path $corner min $pins] hold hold_start
                lassign [worst_path $corner max $pins] setup setup_start
                puts $out [join [list $name $master $corner [format %.1f $arrival] [format %.1f $mean] $group \
                    [format %.1f $hold] $hold_start [format %.1f $setup] $setup_start] \t]
            }
            lassign [worst_from $corner min $clock_pin] hold hold_end
            lassign [worst_from $corner max $clock_pin] setup setup_end
            puts $out [join [list $name $master $corner [format %.1f $arrival] [format %.1f $mean] read \
                [format %.1f $hold] $hold_end [format %.1f $setup] $setup_end] \t]

            # The clock gate in front of the SRAM, with its enable
            set gate_pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
            while {$gate_pin ne "" && ![string match ICG* [get_property [get_cells -of_objects $gate_pin] ref_name]]} {
                set input [get_pins -of_objects [get_cells -of_objects $gate_pin] -filter "direction == input"]
                set gate_pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            }
            if {$gate_pin ne ""} {
                set gate [get_full_name [get_cells -of_objects $gate_pin]]
                lassign [worst_path $corner min [get_pins $gate/ENA]] hold hold_start
                lassign [worst_path $corner max [get_pins $gate/ENA]] setup setup_start
                puts $out [join [list $name $master $corner [format %.1f [clock_arrival [get_pins $gate/CLK] clk $corner]] \
                    [format %.1f $mean] gate_enable [format %.1f $hold] $hold_start [format %.1f $setup] $setup_start] \t]
            }
        }
    }
    close $out

    set report [open $::env(SRAM_PATHS).rpt w]
    foreach master {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
        set sram [lindex [get_cells -filter "ref_name == $master" *] 0]
        sta::redirect_string_begin
        report_checks -corner ff -path_delay min -to [get_pins [get_full_name $sram]/addr_in*] -digits 1 -fields {slew cap}
        report_checks -corner ff -path_delay min -to [get_pins [get_full_name $sram]/wd_in*] -digits 1 -fields {slew cap}
        puts $report [sta::redirect_string_end]
    }
    close $report
}

info script $stage_script
eval [string range $text 0 $cut]
report_sram_paths
puts "SRAM paths before hold repair: $::env(SRAM_PATHS)"
