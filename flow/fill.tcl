# Filler cells in every gap of the rows
source [file join [file dirname [info script]] load.tcl]

load_stage 5_6_hold_fix

# Plain fillers only, in each threshold flavour to match the cells beside
# them. A decap cell's own metal can come too close to wires that are
# already routed.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 6_1_fill
