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

# Gcell rows that have almost no M6 tracks and gcell columns with almost no M7 tracks, under the feedthrough groups
# and the supply straps, as {x_spans y_spans}: runs of such gcells, {start end} in dbu. A track counts as blocked
# where a group or strap lies within half a wire and a spacing of it, and a gcell with fewer than free_tracks left
# is blocked. Rows and columns that keep a few tracks still serve the trunks, which come first there.
proc blocked_spans {{free_tracks 3}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set tile [$block getGCellTileSize]
    set spans {}
    foreach layer_name {M7 M6} {
        set layer [$tech findLayer $layer_name]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set shapes [feedthrough_bands $layer_name]
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
                        lappend shapes [expr {$horizontal ? [list [$sbox yMin] [$sbox yMax]] : [list [$sbox xMin] [$sbox xMax]]}]
                    }
                }
            }
        }
        set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
        set grid [$block findTrackGrid $layer]
        set free [dict create]
        set cells 0
        foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
            set cell [expr {$track / $tile}]
            set cells [expr {max($cells, $cell + 1)}]
            if {![span_hit $shapes [expr {$track - $reach}] [expr {$track + $reach}]]} {
                dict incr free $cell
            }
        }
        set list {}
        set start ""
        for {set cell 0} {$cell <= $cells} {incr cell} {
            set blocked [expr {$cell < $cells && (![dict exists $free $cell] || [dict get $free $cell] < $free_tracks)}]
            if {$blocked && $start eq ""} {
                set start $cell
            } elseif {!$blocked && $start ne ""} {
                lappend list [list [expr {$start * $tile}] [expr {$cell * $tile}]]
                set start ""
            }
        }
        lappend spans $list
    }
    return $spans
}

proc span_hit {spans low high} {
    foreach span $spans {
        if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# extent of an instance's signal pins, {x1 y1 x2 y2} in dbu, or "" without any
proc signal_pin_extent {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend boxes [$iterm getBBox]
        }
    }
    if {![llength $boxes]} {
        return ""
    }
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# A trunk net loses M6 and M7 wherever its route runs along a blocked row or column: the global router then assigns
# that stretch to M5 or M4, and lowers the whole net's layer range with it, without a word. Its routes start along
# the rows and columns of its pins, so the clock tree cells keep their signal pins out of the blocked spans.
# Returns the cells whose pins are in a span.
proc clock_cells_in_blocked_spans {{free_tracks 3}} {
    lassign [blocked_spans $free_tracks] x_spans y_spans
    set found {}
    foreach inst [clock_tree_cells] {
        set extent [signal_pin_extent $inst]
        if {$extent eq ""} {
            continue
        }
        lassign $extent x1 y1 x2 y2
        if {[span_hit $x_spans $x1 $x2] || [span_hit $y_spans $y1 $y2]} {
            lappend found $inst
        }
    }
    return $found
}

# A tree cell whose output reaches only other tree cells drives a trunk net.
proc drives_tree_only {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [clock_loads $net]
    return [expr {![llength [dict get $loads register]] && ![llength [dict get $loads macro]]}]
}

# bottom edges of the rows that a box covers, on the row grid that starts at bottom
proc rows_of_box {box bottom row_height} {
    set rows {}
    for {set y [expr {$bottom + (([$box yMin] - $bottom) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        lappend rows $y
    }
    return $rows
}

# Move the clock cells of clock_cells_in_blocked_spans to the site of least Manhattan displacement in a row clear
# of the M6 spans, where their pins are clear of the M7 spans as well, with a free site on either side. A cell
# that drives registers moves at most max_move um, since its own leaf wires grow with the move, and a cell that
# drives only tree cells at most max_trunk_move um of trunk wire. A cell with no site within its limit stays, and
# its trunk takes a short jog below M6 there.
# Without make_room a cell takes a free gap and no other cell moves. With it, only fixed cells and tree cells
# block a site, and the caller legalises the other cells around the moved ones. Moved cells are FIRM. Returns
# the cells left in a span.
proc place_clock_cells_clear_of_spans {{free_tracks 3} {make_room 0} {max_move 5} {max_trunk_move 15}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [blocked_spans $free_tracks] x_spans y_spans
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [clock_tree_cells] {
        set in_tree([$inst getId]) 1
    }

    # row segments clear of the M6 spans, and the cells that block them
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![span_hit $y_spans [$box yMin] [$box yMax]]} {
            dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        }
    }
    set bottom [tcl::mathfunc::min {*}[dict keys $segments]]
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} {
            continue
        }
        if {$make_room && ![info exists in_tree([$inst getId])] && $status ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        set box [$inst getBBox]
        foreach y [rows_of_box $box $bottom $row_height] {
            if {[dict exists $segments $y]} {
                lappend taken($y) [list [$box xMin] [$box xMax]]
            }
        }
    }
    set row_ys [lsort -integer [dict keys $segments]]

    set left {}
    set moves {}
    foreach inst [clock_cells_in_blocked_spans $free_tracks] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set width [$box getDX]
        set own [list $x0 [$box xMax]]
        set own_rows [rows_of_box $box $bottom $row_height]
        foreach y $own_rows {
            if {[info exists taken($y)] && [set index [lsearch -exact $taken($y) $own]] >= 0} {
                set taken($y) [lreplace $taken($y) $index $index]
            }
        }
        set limit [expr {round(([drives_tree_only $inst] ? $max_trunk_move : $max_move) * $dbu)}]
        lassign [signal_pin_extent $inst] pin_x1 pin_y1 pin_x2 pin_y2
        set pin_left [expr {$pin_x1 - $x0}]
        set pin_right [expr {$pin_x2 - $x0}]
        set low_index [expr {max([lsearch -integer -sorted -bisect $row_ys [expr {$y0 - $limit}]], 0)}]
        set high_index [lsearch -integer -sorted -bisect $row_ys [expr {$y0 + $limit}]]
        set rows [lsort -command [list apply {{y0 a b} {expr {abs($a - $y0) - abs($b - $y0)}}} $y0] \
            [lrange $row_ys $low_index $high_index]]
        set best ""
        foreach y $rows {
            set dy [expr {abs($y - $y0)}]
            if {$dy > $limit || ($best ne "" && $dy >= [lindex $best 0])} {
                break
            }
            set reach [expr {$limit - $dy}]
            set cells [lsort -integer -index 0 [expr {[info exists taken($y)] ? $taken($y) : {}}]]
            foreach segment [dict get $segments $y] {
                lassign $segment start end orient
                # free stretches of this segment, a site in from each neighbour
                set free {}
                set from $start
                foreach cell $cells {
                    lassign $cell cell_x1 cell_x2
                    if {$cell_x2 <= $start || $cell_x1 >= $end} {
                        continue
                    }
                    lappend free [list $from [expr {$cell_x1 - $site_width}]]
                    set from [expr {max($from, $cell_x2 + $site_width)}]
                }
                lappend free [list $from $end]
                foreach stretch $free {
                    lassign $stretch low high
                    if {$high - $low < $width || $high - $width < $x0 - $reach || $low > $x0 + $reach} {
                        continue
                    }
                    # sites of the stretch outwards from the one nearest x0, the first whose pins miss the M7 spans
                    set first_site [expr {$start + (($low - $start + $site_width - 1) / $site_width) * $site_width}]
                    set last_site [expr {$start + (($high - $width - $start) / $site_width) * $site_width}]
                    set x [expr {$start + round(double($x0 - $start) / $site_width) * $site_width}]
                    set x [expr {min(max($x, $first_site), $last_site)}]
                    set found ""
                    for {set step 0} {$found eq ""} {incr step} {
                        set down [expr {$x - $step * $site_width}]
                        set up [expr {$x + $step * $site_width}]
                        if {($down < $first_site || $x0 - $down > $reach) && ($up > $last_site || $up - $x0 > $reach)} {
                            break
                        }
                        foreach candidate [list $down $up] {
                            if {$candidate >= $first_site && $candidate <= $last_site && abs($candidate - $x0) <= $reach && \
                                    ![span_hit $x_spans [expr {$candidate + $pin_left}] [expr {$candidate + $pin_right}]]} {
                                set found $candidate
                                break
                            }
                        }
                    }
                    if {$found ne ""} {
                        set cost [expr {abs($found - $x0) + $dy}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $found $y $orient]
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            lappend left $inst
            foreach y $own_rows {
                if {[dict exists $segments $y]} {
                    lappend taken($y) $own
                }
            }
            continue
        }
        lassign $best cost x y orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken($y) [list $x [expr {$x + $width}]]
        lappend moves [list [expr {$cost / double($dbu)}] [$inst getName]]
    }

    set short 0
    set long 0
    set farthest {0 -}
    foreach move $moves {
        lassign $move distance name
        if {$distance < 2} {
            incr short
        } elseif {$distance > 5} {
            incr long
        }
        if {$distance > [lindex $farthest 0]} {
            set farthest $move
        }
    }
    if {![llength $moves]} {
        puts "clock cells clear of spans under $free_tracks free tracks: none moved; [llength $left] left in a span\
            with no site within their limit"
        return $left
    }
    puts [format "clock cells clear of spans under %d free tracks: %d moved, %d under 2 um, %d over 5 um, farthest\
        %.2f um (%s); %d left in a span with no site within their limit" $free_tracks [llength $moves] $short $long \
        {*}$farthest [llength $left]]
    return $left
}

# Trunk nets: the nets that drive a clock tree cell, from the clock ports to the inputs of the last-level buffers
# and gates
proc clock_trunk_nets {} {
    set nets [dict create]
    foreach inst [clock_tree_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
                    ([is_repeater $inst] || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
                dict set nets [$iterm getNet] 1
            }
        }
    }
    return [dict keys $nets]
}
