# scan chains in clock tree order, for the tree stage once the tree is built and legalised
#
# The placement stage stitches the chains by position, before any tree exists. Neighbours on a chain then often
# hang on different leaves of the tree, and every such link is a short path from one flop's output to the next
# flop's scan input across two branches of the tree. Counted on the committed tree of run route-1, 10,863 of its
# 16,190 hold buffers sat on scan inputs. Here the chains are stitched again in the order of a walk down the tree,
# so that most neighbours share a leaf buffer and the timer's common path reaches the leaf.
#
# The walk starts at a clock port and, at every net of the tree, takes next whichever is nearest to the last
# register placed: a register on that net or a cell of the tree that drives more of it. The clk walk is cut into
# the clk chains of equal length; each goes to the scan ports nearest its registers. The pclk walk is the APB
# chain. Buffers that repair put on the old chain links and that drive nothing once the links move are removed.

proc scan_order_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Registers of a clock in walk order. cursor is the name of the caller's {x y}.
proc scan_order_walk {net cursor_name {depth 0}} {
    upvar $cursor_name cursor
    if {$depth > 40} {
        error "scan order: clock tree deeper than 40 nets at [$net getName]"
    }
    set candidates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend candidates [list register $inst {*}[scan_order_centre $inst]]
            }
        } elseif {[[$inst getMaster] isBlock]} {
            continue
        } else {
            set output [scan_order_output $inst]
            if {$output ne "NULL"} {
                lappend candidates [list tree $output {*}[scan_order_centre $inst]]
            }
        }
    }
    set order {}
    while {[llength $candidates]} {
        lassign $cursor cursor_x cursor_y
        set best 0
        set best_distance ""
        set index 0
        foreach candidate $candidates {
            set distance [expr {abs([lindex $candidate 2] - $cursor_x) + abs([lindex $candidate 3] - $cursor_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $candidates $best] kind object x y
        set candidates [lreplace $candidates $best $best]
        if {$kind eq "register"} {
            lappend order $object
            set cursor [list $x $y]
        } else {
            lappend order {*}[scan_order_walk $object cursor [expr {$depth + 1}]]
        }
    }
    return $order
}

proc scan_order_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan order: no port $name"
    }
    return $bterm
}

# The net that feeds a chain's first scan input: the port's net, or the output of the port's input buffer.
proc scan_order_head_net {name} {
    set net [[scan_order_port_net $name] getNet]
    if {$net eq "NULL"} {
        error "scan order: port $name is not connected"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [scan_order_output $inst]
        }
    }
    return $net
}

# The pin that takes a chain's last output: the input of the port's output buffer, or the port itself.
proc scan_order_tail_pin {name} {
    set bterm [scan_order_port_net $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan order: port $name is not connected"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [list iterm [$inst findITerm A]]
            }
        }
    }
    return [list bterm $bterm]
}

proc scan_order_is_first_sync_stage {inst} {
    return [regexp {_sync\\?\.stage\\?\[0\\?\]} [$inst getName]]
}

# Remove buffers and inverters off the clock tree that drive nothing, and the nets they leave without loads.
proc scan_order_remove_dead {} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$::block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [scan_order_output $inst]
            if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]]} {
                continue
            }
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        }
    }
    return $removed
}

proc scan_order_chains {clk_name pclk_name chain_count apb_chain} {
    set block $::block
    foreach {clock} [list $clk_name $pclk_name] {
        set bterm [scan_order_port_net $clock]
        set cursor [scan_order_centre_of_bterm $bterm]
        set walk($clock) [scan_order_walk [$bterm getNet] cursor]
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    set walked [expr {[llength $walk($clk_name)] + [llength $walk($pclk_name)]}]
    if {$walked != $flops} {
        error "scan order: the clock walks reach $walked of $flops scan flops"
    }

    # clk chains of equal length in walk order, then each to the free port pair nearest its registers
    set core_chains [expr {$chain_count - 1}]
    set total [llength $walk($clk_name)]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last [expr {($chain + 1) * $total / $core_chains - 1}]
        set members [lrange $walk($clk_name) $first $last]
        set sum 0
        foreach inst $members {
            incr sum [lindex [scan_order_centre $inst] 0]
        }
        lappend chains [list $members [expr {$sum / [llength $members]}]]
    }
    set ports {}
    for {set index 0} {$index < $chain_count} {incr index} {
        if {$index == $apb_chain} {
            continue
        }
        lappend ports [list $index [lindex [scan_order_centre_of_bterm [scan_order_port_net scan_in\[$index\]]] 0]]
    }
    set ports [lsort -integer -index 1 $ports]
    set chains [lsort -integer -index 1 $chains]
    set assigned {}
    foreach chain $chains port $ports {
        lappend assigned [lindex $port 0] [lindex $chain 0]
    }
    lappend assigned $apb_chain $walk($pclk_name)

    # ends of the old chains, found before any link moves
    foreach {index members} $assigned {
        set head($index) [scan_order_head_net scan_in\[$index\]]
        set tail($index) [scan_order_tail_pin scan_out\[$index\]]
    }
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        }
    }
    set lengths {}
    foreach {index members} $assigned {
        # A chain that ended on a synchroniser's first stage would drive a port from a metastable flop.
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [scan_order_is_first_sync_stage [lindex $members $end]]} {
            incr end -1
        }
        if {$end < [llength $members] - 1} {
            set moved [lindex $members $end]
            set members [concat [lreplace $members $end $end] [list $moved]]
        }
        set net $head($index)
        set link 0
        foreach inst $members {
            incr link
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_link_${index}_$link]
                $qn connect $net
            }
        }
        lassign $tail($index) kind pin
        $pin disconnect
        $pin connect $net
        lappend lengths [llength $members]
    }
    # QN nets that only fed a scan input before
    set dangling 0
    foreach net [$block getNets] {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads && [regexp {^scan_(chain|link)_} [$net getName]]} {
            odb::dbNet_destroy $net
            incr dangling
        }
    }
    set removed [scan_order_remove_dead]
    puts "scan order: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]\
        flops, $removed buffers and $dangling nets left without loads removed"
}

proc scan_order_centre_of_bterm {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
