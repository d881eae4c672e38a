# Repair of an ECO's own cells and nets on a routed layout, for eco/layout.tcl
#
# laypnr's repair_timing moves cells near a repair and places a crowded
# region again behind the clock tree. -skip_cell_moves and
# -skip_placing_again turn both off, so that only the ECO's cells are
# sized or buffered and every start cell stays where it is.
proc eco_repair_timing {args} {
    repair_timing {*}$args -skip_cell_moves -skip_placing_again
}
