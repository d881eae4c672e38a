# Global placement
source [file join [file dirname [info script]] load.tcl]

load_stage 2_4_scan_swap
load_constraints

global_placement -timing_driven -density $place_density

# Legal rows already here, so that the stitching, the CI checks and the
# early sign-off see each cell where it will stay
detailed_placement

save_stage 3_1_place_global
