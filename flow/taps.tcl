# Well taps
source [file join [file dirname [info script]] load.tcl]

load_stage 2_2_reserve

# Taps stand 25 um apart in every other row and 50 um in the rows between,
# staggered, and a tap closes every row piece. A cell is then at most
# 12.5 um from a tap along a well that two rows share, and 25 um along the
# outer wells of the core, inside the kit's 30 um.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_min_width
global_connect

save_stage 2_3_taps
