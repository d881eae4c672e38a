# Picture of a layout, drawn from its DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the grid, tracks and blockages
set options {}
foreach layer {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options [list Layers/$layer false]
}
lappend options {Tracks/Pref false} {Tracks/Non\ Pref false} {Blockages/Routing false} {Blockages/Placement false}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1300}]
save_image -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] [file normalize $::env(PICTURE)]
