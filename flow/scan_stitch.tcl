# Scan chains stitched by placement
source [file join [file dirname [info script]] load.tcl]

load_stage [expr {$spare_cells ? "3_1b_spares" : "3_1_place_global"}]
load_constraints
set block [ord::get_db_block]

# Scan flops by clock domain. A flop behind a clock gate belongs to the
# clock at the gate's input. Spare flops stay off the chains, with their
# scan pins tied.
proc spare {inst} {
    expr {$::spare_cells && [string match ${::spare_prefix}* [$inst getName]]}
}

proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![spare $inst]} {
            set box [$inst getBBox]
            lappend flops [list [$box xCenter] [$box yCenter] $inst]
        }
    }
    return $flops
}
set core_flops [domain_flops clk]
set axil_flops [domain_flops axil_clk]
set scan_flops 0
set spare_count 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        if {[spare $inst]} {
            incr spare_count
        } else {
            incr scan_flops
        }
    }
}
if {[llength $core_flops] + [llength $axil_flops] != $scan_flops} {
    error "[llength $core_flops] clk and [llength $axil_flops] axil_clk flops of $scan_flops scan flops"
}
if {$spare_cells} {
    puts "$spare_count spare flops left off the chains"
}

# A chain runs south through the west half of its slice and back north
# through the east half, so that both ends lie near its pins on the north
# edge. A synchronizer stage never ends a chain, because capture there
# would take in a value that crossed clocks: such stages move to the front.
proc order_chain {flops} {
    set by_x [lsort -real -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $by_x $half end]]
    set chain [lmap flop [concat $down $up] {lindex $flop 2}]
    set guard 0
    while {[regexp $::synchronizer_stages [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        if {[incr guard] > [llength $chain]} {
            error "chain of synchronizer stages only"
        }
    }
    return $chain
}

# clk flops in slices of equal count from west to east, chains 0 to 14,
# and every axil_clk flop in chain 15
set chains {}
set sorted [lsort -real -index 0 $core_flops]
set count [llength $sorted]
for {set i 0} {$i < $scan_chains_clk} {incr i} {
    set first [expr {$i * $count / $scan_chains_clk}]
    set last [expr {($i + 1) * $count / $scan_chains_clk - 1}]
    lappend chains [order_chain [lrange $sorted $first $last]]
}
lappend chains [order_chain $axil_flops]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL: their drivers go once nothing
# else reads them.
proc remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        set read 0
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                incr read
            } else {
                lappend inputs $other
            }
        }
        if {$read == 0} {
            odb::dbInst_destroy $driver
            foreach input $inputs {
                remove_unread $input
            }
        }
    }
}

for {set i 0} {$i < $scan_chains} {incr i} {
    set chain [lindex $chains $i]
    set previous [port_net "scan_in\[$i\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }
    set out [$block findBTerm "scan_out\[$i\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
        remove_unread $old
    }
    puts [format "chain %2d: %5d flops, ends at %s" $i [llength $chain] [[lindex $chain end] getName]]
}

save_stage 3_2_scan_stitch

# the placed design as CI and the early sign-off read it
write_def $flow_dir/3_place_global.def
