# Routing blockages on the M7 tracks that the chip owns
source [file join [file dirname [info script]] load.tcl]

load_stage 2_1_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Each blockage is exactly the reserved wire's own 32 nm footprint over the
# full die height. Anything wider would push our neighbouring tracks into
# the 72 nm spacing of a wide shape and leave us no M7 at all.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set step [expr {$reserved_pitch_nm * $reserved_every * $dbu / 1000}]
set half [expr {$reserved_width_nm * $dbu / 2000}]
set count 0
for {set x [expr {$reserved_offset_nm * $dbu / 1000}]} {$x + $half <= [$die xMax]} {incr x $step} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr count
}
puts "reserved $count M7 tracks"

save_stage 2_2_reserve
