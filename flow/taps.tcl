# Well taps
source [file join [file dirname [info script]] load.tcl]

load_stage 2_2_reserve
set block [ord::get_db_block]

# Taps stand 25 um apart in every other row and 50 um in the rows between,
# staggered, and a tap closes every row piece. A cell is then at most
# 12.5 um from a tap along a well that two rows share, and 25 um along the
# outer wells of the core, inside the kit's 30 um.
# The tap command cuts rows around the macros again, so the channel rows
# are put back after it.
set channel_rows {}
foreach row [$block getRows] {
    if {[string match channel_row_* [$row getName]]} {
        lappend channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
            [$row getSiteCount] [$row getSpacing]]
    }
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_min_width

foreach row [$block getRows] {
    if {[string match channel_row_* [$row getName]]} {
        odb::dbRow_destroy $row
    }
}
foreach entry $channel_rows {
    lassign $entry name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}

# The channel rows are shorter than the tap command takes, so each gets a
# tap at both ends by hand.
set tap_master [[ord::get_db] findMaster $tap_cell]
set channel_taps 0
foreach row [$block getRows] {
    if {![string match channel_row_* [$row getName]]} {
        continue
    }
    set box [$row getBBox]
    foreach x [list [$box xMin] [expr {[$box xMax] - [$tap_master getWidth]}]] {
        set tap [odb::dbInst_create $block $tap_master TAP_[$row getName]_$channel_taps]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr channel_taps
    }
}
if {$channel_taps == 0} {
    error "no channel rows left after the taps"
}
puts "$channel_taps taps in the channel rows"
global_connect

save_stage 2_3_taps
