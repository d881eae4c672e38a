# Scan flops in place of the plain ones
source [file join [file dirname [info script]] load.tcl]

load_stage 2_3_taps
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each DFFHQN becomes the SDFH of equal drive, which keeps its clock, data
# and QN nets. SE goes to scan_en, and SI stays open until the chains are
# stitched after placement. The masters differ in pins, so a new instance
# of the same name replaces the old one.
set swapped 0
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![regexp $scan_flop_from $from]} {
        continue
    }
    set to [regsub $scan_flop_from $from $scan_flop_to]
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
        error "no scan flop $to for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops"

# Clock gates must pass every edge while the chains shift. A gate whose test
# enable came out of synthesis tied low gets scan_en or test_mode, which is
# low in functional use like the tie it replaces.
set tied {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL"} {
            lappend tied $inst
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
                lappend tied $inst
            }
        }
    }
}
if {[llength $tied] > 0} {
    set test_enable [odb::dbNet_create $block clock_gate_test_enable]
    set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] clock_gate_test_enable_or]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm Y] connect $test_enable
    foreach inst $tied {
        set iterm [$inst findITerm SE]
        $iterm disconnect
        $iterm connect $test_enable
    }
}
puts "[llength $tied] clock gate test enables on scan_en or test_mode"
global_connect

# Only the reset synchronizers keep plain flops, with their asynchronous
# clear. Any other register left over means a flop was mapped to a cell
# without a scan twin.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDFH|ICG)} $master]} {
        continue
    }
    if {[[$inst getMaster] isSequential]} {
        if {![regexp $plain_flops $master] || ![regexp $synchronizer_stages [$inst getName]]} {
            error "flop [$inst getName] ($master) has no scan twin"
        }
    }
}

save_stage 2_4_scan_swap
