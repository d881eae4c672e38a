# Liberty view and SPEF of the final layout at one corner
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] period.tcl]

# One corner a session. With several loaded, the fast view would take the
# slow corner's clock-to-output delays.
set corner $::env(LIBERTY_CORNER)
set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(TOOL_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# The cells in this corner's views, the macros in their typical one
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set slow [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(FINAL_DB)

# The SDC has no driving cell, because the model would count its delay into
# every arc from the clock pins.
read_sdc $::env(LIBERTY_SDC)
check_clock_period func
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/tce_$corner.spef
read_spef $out_dir/tce_$corner.spef

# Slack with the budgets counted from the clock pins, which falls short of
# the working SDC's by the insertion delay
puts [format "%s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min_max -sort_by_slack -group_path_count 5 -digits 1 > $out_dir/logs/paths_$corner.rpt

# The model's setup and hold arcs carry the SDC's derates and its
# clock-to-output arcs don't, so the chip derates the block's cell delays as
# it does its own cells' (make check-liberty).
write_timing_model -library_name tce_$corner -cell_name tce $out_dir/tce_$corner.lib
