# clock tree procs shared by the tree stage, the clock report and the routing stage

# Active edge of a register clock pin: the edge that its clock-to-output arc starts from
proc active_clock_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
            continue
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Clock arrival at every register and macro clock pin of a clock, in ps, midway between the early and the late
# arrival at one corner. Clock gates are not sinks. Returns a list of {pin arrival kind}, kind macro or register.
proc clock_sink_arrivals {clock_name corner} {
    sta::worst_slack_cmd max
    set sinks {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
        set vertex [lindex [$pin vertices] 0]
        set edge [active_clock_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> path_corner path_clock]} {
                    continue
                }
                if {$path_corner eq $corner && $path_clock eq $clock_name} {
                    set edge_time [[sta::find_clock $clock_name] time $edge]
                    lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
                }
            }
            $paths finish
        }
        if {![llength $times]} {
            error "no propagated arrival of $clock_name at [get_full_name $pin] at corner $corner"
        }
        set arrival [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        lappend sinks [list $pin $arrival [expr {[$master isBlock] ? "macro" : "register"}]]
    }
    return $sinks
}

# clock loads by kind
# Macros, repeaters (cells with one input), gates (cells whose output reaches further clock pins) and registers
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_repeater {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && ![[$inst getMaster] isBlock]}]
}

proc reaches_clock_pins {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL" && [reaches_clock_pins [output_net $inst]]} {
            return 1
        }
    }
    return 0
}

proc clock_loads {net} {
    set loads [dict create register {} gate {} macro {} repeater {}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend loads macro $iterm
        } elseif {[is_repeater $inst]} {
            dict lappend loads repeater $iterm
        } elseif {[output_net $inst] ne "NULL" && [reaches_clock_pins [output_net $inst]]} {
            dict lappend loads gate $iterm
        } else {
            dict lappend loads register $iterm
        }
    }
    return $loads
}

# The estimate gives clock wire parasitics only to nets that drive no register, the trunk nets that run on M6 and
# M7. Those layers have a quarter of the resistance of the platform's clock wire, which is meant for lower layers.
proc set_clock_wire_rc {} {
    set_wire_rc -clock -layers {M6 M7}
}

# Feedthrough groups of one layer, as {low high} in dbu across the layer's direction
proc feedthrough_bands {layer_name} {
    set block [ord::get_db_block]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
        }
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
            lappend bands [list [$box yMin] [$box yMax]]
        } else {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    return $bands
}

proc band_at {low high bands} {
    foreach band $bands {
        if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
            return $band
        }
    }
    return ""
}

# Buffers, inverters and gates of every clock tree, from the clock ports down
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
            }
        }
    }
    set cells {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads [clock_loads $net]
        foreach iterm [concat [dict get $loads repeater] [dict get $loads gate]] {
            set inst [$iterm getInst]
            lappend cells $inst
            if {[output_net $inst] ne "NULL"} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $cells
}

# A trunk pin where both M6 and M7 are feedthrough groups can't reach its own layers. The global router then puts
# that stretch on M5 or M4 without a word, or overflows. Returns the clock cells with a pin in such a crossing, each
# with the M7 group it stands in.
proc clock_cells_in_crossings {} {
    set m6 [feedthrough_bands M6]
    set m7 [feedthrough_bands M7]
    set found {}
    foreach inst [clock_tree_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set column [band_at [$pin xMin] [$pin xMax] $m7]
            if {$column ne "" && [band_at [$pin yMin] [$pin yMax] $m6] ne ""} {
                lappend found [list $inst {*}$column]
                break
            }
        }
    }
    return $found
}

# Move the placed clock cells in crossings sideways, a micron clear of the M7 group, for the caller to legalise. A
# cell that the legaliser puts back goes to the far side in the next round. FIRM cells stay. Returns the number moved.
proc clear_clock_cells_of_crossings {round} {
    set block [ord::get_db_block]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set core [$block getCoreArea]
    set margin [$block getDbUnitsPerMicron]
    set moved 0
    foreach entry [clock_cells_in_crossings] {
        lassign $entry inst low high
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {$low - $margin - [$box getDX]}]
        set right [expr {$high + $margin}]
        set near_left [expr {[$box xMin] - $left < $right - [$box xMin]}]
        set x [expr {($near_left == $round % 2) && $left > [$core xMin] ? $left : $right}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        $inst setLocation $x [$box yMin]
        incr moved
    }
    return $moved
}
