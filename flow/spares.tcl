# Spare cells for metal-only changes, placed after global placement
source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_place_global
load_constraints

save_stage 3_1b_spares
