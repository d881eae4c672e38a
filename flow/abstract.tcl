# LEF abstract of the final layout for the chip
source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(ABSTRACT_LEF)
set raw [file rootname $lef].raw.lef

# Every layer that the block uses is obstructed over the whole die, and the
# supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $raw

# A whole-die M7 obstruction would keep the chip off its reserved tracks. We
# draw M7 instead as one 32 nm strip on each of our own tracks, so the
# chip's wire on a reserved track sees minimum spacing to the strips beside
# it, as it would to our wires.
set period [expr {$reserved_pitch_nm * $reserved_every}]
set half [expr {$reserved_width_nm / 2}]
set width_nm [expr {[$die xMax] * 1000 / $dbu}]
set height [format %.3f [expr {double([$die yMax]) / $dbu}]]
set strips {}
for {set base $reserved_offset_nm} {$base < $width_nm} {incr base $period} {
    for {set track 1} {$track < $reserved_every} {incr track} {
        set center [expr {$base + $track * $reserved_pitch_nm}]
        if {$center + $half <= $width_nm} {
            lappend strips [format "     RECT  %.3f 0 %.3f %s ;" \
                [expr {($center - $half) / 1000.0}] [expr {($center + $half) / 1000.0}] $height]
        }
    }
}

# M7 section of the obstruction, replaced
set input [open $raw]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output {}
set in_obstruction 0
set on_layer 0
set replaced 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set on_layer 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set on_layer [expr {$layer eq $reserved_layer}]
        if {$on_layer} {
            lappend output $line {*}$strips
            incr replaced
            continue
        }
    }
    if {!$on_layer} {
        lappend output $line
    }
}
if {$replaced != 1} {
    error "the abstract has $replaced $reserved_layer obstruction sections, expected 1"
}

set channel [open $lef w]
puts $channel [join $output \n]
close $channel
puts "abstract: [llength $strips] $reserved_layer strips of $reserved_width_nm nm over $height um, written to $lef"
