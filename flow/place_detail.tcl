# Electrical repair and detailed placement
source [file join [file dirname [info script]] load.tcl]

load_stage 3_2_scan_stitch
load_constraints
estimate_parasitics -placement

# slew, capacitance and fanout, scan_en and the chain nets included
repair_design -max_wire_length $max_wire_length
detailed_placement

# Setup at the slow corner with ideal clocks, before the tree. The swapped
# flops keep the drive that synthesis chose before it knew the wire lengths.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place_detail
