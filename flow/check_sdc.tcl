# A hand-off SDC, read on the hand-off netlist in a session of its own
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] period.tcl]

set sdc $::env(CHECK_SDC)
set_thread_count $::env(TOOL_THREADS)

read_corner_libraries
read_verilog $::env(HANDOFF_NETLIST)
link_design tce
worst_slack -max

# The make rule fails on any warning or error between these two lines.
puts "sdc check: reading $sdc"
read_sdc $sdc
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
puts "sdc check: done reading $sdc"
check_clock_period $::env(CHECK_MODE)

# Slack with the hand-off parasitics, for comparison with the final report
dict for {corner tag} $corners {
    read_spef -corner $corner $::env(HANDOFF_DIR)/tce_$tag.spef
}
foreach {corner tag} $corners {
    puts [format "sdc check: %s setup %.1f ps, hold %.1f ps" $tag \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
