# Power grid: M1/M2 rails, M7 drops on our own tracks, M8 and M9 straps
source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The grid reaches the rails from M8 through M7 straps of minimum width that
# sit on our own M7 tracks, VSS on the first and VDD on the second of each
# three-track period, with via stacks down to M2 at every rail. A wider M7
# strap, or a via enclosure past 32 nm, would need 72 nm to the chip's
# wires. One pair in 15 periods (2.88 um) takes 2 of our 30 tracks there.
# The grid is built before the reserved tracks are blocked: the grid
# generator drops every via whose 32 nm landing lies at exactly the minimum
# spacing from a blockage, although that spacing is legal.
set period [expr {$reserved_pitch_nm * $reserved_every / 1000.0}]
set own_track [expr {($reserved_offset_nm + $reserved_pitch_nm) / 1000.0}]
set first [expr {ceil(([$core xMin] / double($dbu) - $own_track) / $period) * $period + $own_track}]
set m7_offset [expr {$first - [$core xMin] / double($dbu)}]
set m7_pitch [expr {$m7_strap_period * $period}]

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$reserved_pitch_nm / 1000.0 - $m7_strap_width}] \
    -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry nothing but the supplies, so they are dense. M8 straps
# every 5.4 um keep the run of each 32 nm M7 strap between two feeds short,
# and the M9 straps above them, every 10.8 um, are the supply pins where
# the chip's straps cross them.
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 2.0 -extend_to_boundary

# The default via array between M8 and M9 breaks the kit's cut spacing, so
# it gets a 114 nm cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 bars across their full width. The same M7
# straps pass over them and drop to each bar by a via stack. The halo is
# only as wide as the gap to the channel rows.
define_pdn_grid -name rams -macro -cells $macro_masters \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $channel_row_gap]
add_pdn_connect -grid rams -layers {M4 M7}

pdngen

# The M7 straps run on to the die edges, as the chip's wires do, so that no
# line end of ours sits beside one of them inside the block. Only M9 makes
# supply pins.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$y1 > [$die yMin]} {
                odb::dbSBox_create $swire $m7 $x1 [$die yMin] $x2 $y1 STRIPE
            }
            if {$y2 < [$die yMax]} {
                odb::dbSBox_create $swire $m7 $x1 $y2 $x2 [$die yMax] STRIPE
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_1_pdn
