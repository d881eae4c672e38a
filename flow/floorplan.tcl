# Outline, macros, rows and pins
source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design tce
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core holds the synthesized standard cells and the macro footprints at
# 53% utilization, 4:3 wide to tall. The cell area is that of the first full
# synthesis and stays fixed from RTL freeze, so the CI check shows any later
# growth as a utilization off target.
set cell_area 8763.6
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Macro placement, in um from the core's south-west corner. Every macro
# stands upright on a core edge with its pin edge (M4, the macro's west edge
# in R0) facing logic. MX and R180 turn a macro's pin order upside down.
# Figures below are before the snap to M4 tracks, which moves a macro by
# less than 48 nm.
proc place_at {inst x y orient toward} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]

    # The pins must sit on M4 tracks, so the macro moves up or down (toward
    # the core's inside) to the next position where they do.
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
    if {$orient in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer_horizontal]]
    lassign [$tracks getGridPatternY 0] origin count step
    set target [expr {round(($::core_margin + $y) * $dbu)}]
    set steps [expr {($target + $pin_y - $origin) / double($step)}]
    set steps [expr {$toward eq "up" ? ceil($steps) : floor($steps)}]
    set y_dbu [expr {$origin - $pin_y + int($steps) * $step}]

    place_macro -macro_name [$inst getName] -location [list [expr {$::core_margin + $x}] [expr {$y_dbu / double($dbu)}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list [expr {$y_dbu / double($dbu) - $::core_margin}] [expr {($y_dbu + [$master getHeight]) / double($dbu) - $::core_margin}]]
}

# State banks. Five columns fill the west 92 um with two 4.2 um channels,
# and banks 0 and 1, and 2 and 3, face each other across one. Bank 4 faces
# east into the ridge column. The read pins (the lower half in R0) face the
# band between the rows, where the accumulate hub sits, because the return
# bus is the tight path: MX and R180 in the south row, R0 and MY in the north.
set bank [find_macro fakeram_256x128 {u_accum.gen_bank[0].u_bank.u_ram}]
set bank_width [expr {[[$bank getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank getMaster] getHeight] / double($dbu)}]
set west_width 92.0
set channel [expr {($west_width - 5 * $bank_width) / 2}]
set column_x [list 0 [expr {$bank_width + $channel}] [expr {2 * $bank_width + $channel}] \
    [expr {3 * $bank_width + 2 * $channel}] [expr {4 * $bank_width + 2 * $channel}]]
for {set k 0} {$k < 5} {incr k} {
    set x [lindex $column_x $k]
    set facing_east [expr {$k % 2 == 0}]
    place_at [find_macro fakeram_256x128 "u_accum.gen_bank\[$k\].u_bank.u_ram"] \
        $x 0 [expr {$facing_east ? "R180" : "MX"}] up
    place_at [find_macro fakeram_256x128 "u_accum.gen_bank\[[expr {$k + 5}]\].u_bank.u_ram"] \
        $x [expr {$core_height - $bank_height}] [expr {$facing_east ? "MY" : "R0"}] down
}

# Peak queue and plane table on the south edge, each pair back to back. At
# 166.6 um upright they leave no band beside them on the north edge, which
# AXI4-Lite, the clocks and the scan pins need. The ridge column (28 um,
# east of the banks) holds the ridge detectors and the queue's write
# staging, which face the queue's west pins. The queue's east pins and the
# plane table's west pins share a 30 um column for the queue read, the grid
# address and the plane fetch, and the plane table's east pins face the dot
# product. A 69 um band above all four carries the point path from west to
# east, and each half of a 78-bit word crosses its pair on M5 to M7, which
# the macros leave free.
set queue_low [find_macro fakeram7_2048x39 {u_queue.u_store.u_ram_lo}]
set queue_high [find_macro fakeram7_2048x39 {u_queue.u_store.u_ram_hi}]
set plane_low [find_macro fakeram7_2048x39 {u_tri.u_plane.u_ram_lo}]
set plane_high [find_macro fakeram7_2048x39 {u_tri.u_plane.u_ram_hi}]
set pair_width [expr {[[$queue_low getMaster] getWidth] / double($dbu)}]
set ridge_column 28.0
set front_column 30.0
set queue_x [expr {$west_width + $ridge_column}]
set plane_x [expr {$queue_x + 2 * $pair_width + $front_column}]
place_at $queue_low $queue_x 0 R0 up
place_at $queue_high [expr {$queue_x + $pair_width}] 0 MY up
place_at $plane_low $plane_x 0 R0 up
place_at $plane_high [expr {$plane_x + $pair_width}] 0 MY up

# Ray grid on the east edge, two banks below and two above the point pins,
# facing west into the triangulation, read pins toward the middle. The banks
# of each pair stand a little apart: abutted, the lower bank's first read
# pin lies 48 nm from the upper bank's M4 obstruction, and its wire can't
# keep the M4 spacing.
set grid [find_macro fakeram_256x64 {u_tri.gen_grid[0].u_grid.u_ram}]
set grid_width [expr {[[$grid getMaster] getWidth] / double($dbu)}]
set grid_height [expr {[[$grid getMaster] getHeight] / double($dbu)}]
set grid_x [expr {$core_width - $grid_width}]
set grid_pair_gap 0.1
lassign [place_at $grid $grid_x 0 MX up] bottom top
place_at [find_macro fakeram_256x64 {u_tri.gen_grid[1].u_grid.u_ram}] $grid_x [expr {$top + $grid_pair_gap}] MX up
lassign [place_at [find_macro fakeram_256x64 {u_tri.gen_grid[3].u_grid.u_ram}] $grid_x [expr {$core_height - $grid_height}] R0 down] bottom top
place_at [find_macro fakeram_256x64 {u_tri.gen_grid[2].u_grid.u_ram}] $grid_x [expr {$bottom - $grid_height - $grid_pair_gap}] R0 down

# Rows stop a halo short of each macro. Row pieces under 14 um are dropped,
# because they would get no tap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_min_width

# Rows at the outer end of the bank channels
# The clock pins of the banks that face each other across a channel sit at
# its outer end, about 75 um from the nearest row, and a clock wire of that
# length sets its own slew. A short row beside those pins takes a clock
# buffer for each of the two banks. A placement blockage keeps it empty,
# taps aside, until the clock trees are built (flow/cts.tcl).
set core_box [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set gap_dbu [expr {round($channel_row_gap * $dbu)}]
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set channel_site [[lindex [$block getRows] 0] getSite]
foreach {left right} {0 1 2 3 5 6 7 8} {
    set left_bank [find_macro fakeram_256x128 "u_accum.gen_bank\[$left\].u_bank.u_ram"]
    set right_bank [find_macro fakeram_256x128 "u_accum.gen_bank\[$right\].u_bank.u_ram"]
    set x1 [expr {[$core_box xMin] + int(ceil(([[$left_bank getBBox] xMax] + $gap_dbu - [$core_box xMin]) / double($site_dbu))) * $site_dbu}]
    set sites [expr {([[$right_bank getBBox] xMin] - $gap_dbu - $x1) / $site_dbu}]
    set index [expr {([[[$left_bank findITerm clk] getBBox] yCenter] - [$core_box yMin]) / $row_dbu}]
    set y [expr {[$core_box yMin] + $index * $row_dbu}]
    odb::dbRow_create $block channel_row_$left $channel_site $x1 $y [expr {$index % 2 == 0 ? "R0" : "MX"}] \
        HORIZONTAL $sites $site_dbu
    odb::dbBlockage_create $block [expr {$x1 + $tap_width}] $y [expr {$x1 + $sites * $site_dbu - $tap_width}] [expr {$y + $row_dbu}]
}

# Pins
# Pixels enter on the west edge between the bank rows, points leave on the
# east edge between the grid banks, and AXI4-Lite, the clocks, the resets
# and the scan pins stand on the north edge. Every pin stays where release
# 1.0 put it, so that each speed grade can replace the other in the chip:
# flow/pins.csv holds that floorplan's pins, and every port must be in it.
set pin_plan [open [file join [file dirname [info script]] pins.csv]]
set planned 0
foreach line [split [read $pin_plan] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ,] name direction layer x y width height
    if {[get_ports -quiet $name] eq ""} {
        error "the pin plan names $name, which is no port"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -pin_size [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
    incr planned
}
close $pin_plan
if {$planned != [llength [get_ports *]]} {
    error "the pin plan places $planned of [llength [get_ports *]] ports"
}

save_stage 1_floorplan
