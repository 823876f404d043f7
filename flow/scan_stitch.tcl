# ska scan stitch by placement

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/3_1_global_place.odb
set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        error "[$inst getName] is clocked from '$clock', not clk or pclk"
    }
    dict lappend flops $clock $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain runs south down the west half of its strip and back north up the east half, so that it starts and
# ends at the north edge beside its pins.
proc order_chain {insts} {
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[centre $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $placed $half end]]
    set chain {}
    foreach entry [concat $down $up] {
        lappend chain [lindex $entry 0]
    }
    return $chain
}

proc is_first_sync_stage {inst} {
    return [regexp {_sync\\?\.stage\\?\[0\\?\]} [$inst getName]]
}

proc find_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# strips of equal count, west to east, one for each clk chain
set core_chains [expr {$scan_chains - 1}]
set by_x {}
foreach inst [dict get $flops clk] {
    lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set members {}
    foreach entry [lrange $by_x $first $last] {
        lappend members [lindex $entry 0]
    }
    lappend chains [order_chain $members]
}
lappend chains [order_chain [dict get $flops pclk]]

# stitch
set tie_nets {}
set index 0
foreach chain $chains {
    # A chain that ended on a synchroniser's first stage would drive a port from a metastable flop.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [is_first_sync_stage [lindex $chain $end]]} {
        incr end -1
    }
    if {$end < [llength $chain] - 1} {
        set moved [lindex $chain $end]
        set chain [concat [lreplace $chain $end $end] [list $moved]]
    }

    set scan_in [find_port scan_in\[$index\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$index]
        $scan_in connect $net
    }
    set link 0
    foreach inst $chain {
        incr link
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${index}_$link]
            [$inst findITerm QN] connect $net
        }
    }
    set scan_out [find_port scan_out\[$index\]]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        lappend tie_nets $old
    }
    $scan_out connect $net
    puts [format "scan chain %2d: %4d flops, %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# Once scan_out moves to the chains, the RTL's tie cell and the buffers that synthesis put behind it are left
# without loads. We remove them, or the tie net keeps a branch to every scan_out pin.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} {
            return
        }
        set upstream NULL
        if {[string match BUF* $master]} {
            set upstream [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}
foreach net $tie_nets {
    remove_dead_drivers $net
}

check_constrained
save_stage $build_dir/3_2_scan_stitch.odb
