# ska clock trunk detailed routing: procs of the trunk route (flow/detail_route_trunks.tcl and its routing sessions)
# and of the signal route that holds the trunks (flow/detail_route.tcl)

# Read a list of net names, one a line.
proc read_net_names {block file_name} {
    set in [open $file_name]
    set nets {}
    foreach name [split [string trim [read $in]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            close $in
            error "trunk route: no net $name"
        }
        lappend nets $net
    }
    close $in
    return $nets
}

proc write_net_names {nets file_name} {
    set out [open $file_name w]
    foreach net $nets {
        puts $out [$net getName]
    }
    close $out
}

# pieces below M6
# Shapes of a wire as {layer x1 y1 x2 y2}, one for each segment, patch and via layer, as scripts/check_rules.tcl
# reads them.
proc trunk_wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set started 0
    set virtual 0
    set x 0
    set y 0
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT} {
            set started 0
            set virtual 0
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            lassign [$decoder getPoint] x y
            set started 0
            set virtual 0
        } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
            set started 0
            set virtual 1
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] px py
            if {$started && !$virtual && ($px != $x || $py != $y)} {
                set shape [$wire getShape [$decoder getJunctionId]]
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            set started 1
            set x $px
            set y $py
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
            lappend shapes [list [[$decoder getLayer] getName] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
        }
    }
    rename $decoder ""
    return $shapes
}

# Pin boxes of a net, {x1 y1 x2 y2} each
proc net_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Number of shapes of the net below M6 that lie further than reach (dbu) from every pin of the net, the count of
# the rule check
proc pieces_below_m6 {net reach} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set pins [net_pin_boxes $net]
    set count 0
    foreach shape [trunk_wire_shapes $wire] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer in {M6 M7}} {
            continue
        }
        set distance ""
        foreach pin $pins {
            lassign $pin px1 py1 px2 py2
            set margin [expr {max($px1 - $x1, $py1 - $y1, $x2 - $px2, $y2 - $py2, 0)}]
            if {$distance eq "" || $margin < $distance} {
                set distance $margin
            }
        }
        if {$distance eq "" || $distance > $reach} {
            incr count
        }
    }
    return $count
}

# Split nets into groups in which no two nets have pins closer than apart (dbu), greedily in the given order.
proc separate_nets {nets apart} {
    set bin 5000
    set groups {}
    set group_bins {}
    foreach net $nets {
        set boxes [lmap box [net_pin_boxes $net] {
            lassign $box x1 y1 x2 y2
            list [expr {$x1 - $apart}] [expr {$y1 - $apart}] [expr {$x2 + $apart}] [expr {$y2 + $apart}]
        }]
        set placed 0
        for {set index 0} {!$placed && $index <= [llength $groups]} {incr index} {
            if {$index == [llength $groups]} {
                lappend groups {}
                lappend group_bins [dict create]
            }
            set bins [lindex $group_bins $index]
            set clash 0
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                for {set bx [expr {$x1 / $bin}]} {!$clash && $bx <= $x2 / $bin} {incr bx} {
                    for {set by [expr {$y1 / $bin}]} {!$clash && $by <= $y2 / $bin} {incr by} {
                        if {![dict exists $bins $bx,$by]} {
                            continue
                        }
                        foreach other [dict get $bins $bx,$by] {
                            lassign $other ox1 oy1 ox2 oy2
                            if {$x2 > $ox1 && $x1 < $ox2 && $y2 > $oy1 && $y1 < $oy2} {
                                set clash 1
                                break
                            }
                        }
                    }
                }
            }
            if {$clash} {
                continue
            }
            # pins stored unbloated, so that two nets clash when their pins come within apart
            foreach box [net_pin_boxes $net] {
                lassign $box x1 y1 x2 y2
                for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                        dict lappend bins $bx,$by $box
                    }
                }
            }
            lset group_bins $index $bins
            lset groups $index [concat [lindex $groups $index] [list $net]]
            set placed 1
        }
    }
    return $groups
}

# routing session set-up
# Every signal net that is not routed in the session is made special, with its guides taken off (the router stops
# on a special net with guides, DRT-0218). Returns the nets set aside.
proc set_aside_other_nets {routed} {
    foreach net $routed {
        set keep($net) 1
    }
    set set_aside {}
    foreach net [[ord::get_db_block] getNets] {
        if {[info exists keep($net)] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $net clearGuides
        $net setSpecial
        lappend set_aside $net
    }
    return $set_aside
}

# Hold the wires of the given nets: each becomes special wiring of the same shapes, which the router keeps as fixed
# metal of its net. The net's own wire goes, since the router removes the regular wire of every net when it writes
# its result; the caller writes it again from its file. The guides go too (DRT-0218) and are returned with the held
# nets for release_wires.
proc hold_wires {nets} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk route: net [$net getName] has no wire to hold"
        }
        set special_wire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
                } else {
                    odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax] NONE
                }
            }
        }
        rename $paths ""
        rename $path ""
        rename $path_shape ""
        odb::dbWire_destroy $wire
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm setSpecial
        }
        lappend held [list $net $special_wire $guides]
    }
    return $held
}

proc release_wires {held} {
    set box [odb::Rect]
    foreach entry $held {
        lassign $entry net special_wire guides
        odb::dbSWire_destroy $special_wire
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
            $box init $x1 $y1 $x2 $y2
            set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $made setIsJumper $jumper
            $made setIsConnectedToTerm $to_term
        }
    }
}

# rail vias near the routed pins only
# The M1 to M2 via arrays of the cell rails hold 3.7 million cuts. With them the router of the trunks alone took
# 11.8 GB halfway through its first pass, without them 7.8 GB. The trunks meet those cuts only at the via that
# reaches each trunk pin from M2. So for a trunk session each array is cut into pieces of at most max_cuts
# cuts at the same cut positions, and only the pieces within reach (dbu) of a routed pin are kept. The session's
# database is not saved.
proc thin_rail_vias {nets max_cuts reach} {
    set block [ord::get_db_block]
    set bin 5000
    set near [dict create]
    foreach net $nets {
        foreach box [net_pin_boxes $net] {
            lassign $box x1 y1 x2 y2
            set window [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
            lassign $window x1 y1 x2 y2
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                    dict lappend near $bx,$by $window
                }
            }
        }
    }
    set arrays 0
    set kept 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL" || ![$via hasParams]} {
                    continue
                }
                set params [$via getViaParams]
                set cuts [$params getNumCutCols]
                if {[[$via getBottomLayer] getName] ne "M1" || [$params getNumCutRows] != 1 || $cuts <= $max_cuts \
                        || [$params getXOrigin] || [$params getYOrigin] || [$params getXTopOffset] \
                        || [$params getXBottomOffset]} {
                    continue
                }
                set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
                lassign [$sbox getViaXY] x y
                set left [expr {$x - ($cuts * $pitch - [$params getXCutSpacing]) / 2}]
                # Every piece keeps two cuts or more, since the router takes a one-cut block via for pin access.
                set counts [lrepeat [expr {$cuts / $max_cuts}] $max_cuts]
                if {$cuts % $max_cuts == 1} {
                    lset counts end [expr {$max_cuts + 1}]
                } elseif {$cuts % $max_cuts} {
                    lappend counts [expr {$cuts % $max_cuts}]
                }
                set first 0
                foreach count $counts {
                    set x1 [expr {$left + $first * $pitch}]
                    incr first $count
                    set x2 [expr {$x1 + $count * $pitch - [$params getXCutSpacing]}]
                    set hit 0
                    for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
                        if {![dict exists $near $bx,[expr {$y / $bin}]]} {
                            continue
                        }
                        foreach window [dict get $near $bx,[expr {$y / $bin}]] {
                            lassign $window wx1 wy1 wx2 wy2
                            if {$x2 > $wx1 && $x1 < $wx2 && $y >= $wy1 && $y <= $wy2} {
                                set hit 1
                                break
                            }
                        }
                    }
                    if {!$hit} {
                        continue
                    }
                    set name [$via getName]_$count
                    set piece [$block findVia $name]
                    if {$piece eq "NULL"} {
                        set piece [odb::dbVia_create $block $name]
                        $piece setViaGenerateRule [$via getViaGenerateRule]
                        $params setNumCutCols $count
                        $piece setViaParams $params
                        $params setNumCutCols $cuts
                    }
                    odb::dbSBox_create $swire $piece [expr {($x1 + $x2) / 2}] $y [$sbox getWireShapeType]
                    incr kept $count
                }
                odb::dbSBox_destroy $sbox
                incr arrays
            }
        }
    }
    return [list $arrays $kept]
}

# pin windows
# Rectangles that cover the box minus the union of the windows, {x1 y1 x2 y2} each. The sweep runs bottom to top
# over the windows' edges and keeps each free stretch open until the windows across it change.
proc free_rectangles {box windows} {
    lassign $box bx1 by1 bx2 by2
    set ys [list $by1 $by2]
    set starts [dict create]
    set ends [dict create]
    set index 0
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        lappend ys $y1 $y2
        dict lappend starts $y1 $index
        dict lappend ends $y2 $index
        incr index
    }
    set active [dict create]
    set open [dict create]
    set rectangles {}
    foreach y [lsort -integer -unique $ys] {
        if {[dict exists $ends $y]} {
            foreach index [dict get $ends $y] {
                dict unset active $index
            }
        }
        if {[dict exists $starts $y]} {
            foreach index [dict get $starts $y] {
                dict set active $index 1
            }
        }
        set free {}
        if {$y < $by2} {
            set spans [lsort -integer -index 0 [lmap index [dict keys $active] {
                lassign [lindex $windows $index] x1 y1 x2 y2
                list $x1 $x2
            }]]
            set from $bx1
            foreach span $spans {
                lassign $span x1 x2
                if {$x1 > $from} {
                    lappend free "$from $x1"
                }
                set from [expr {max($from, $x2)}]
            }
            if {$from < $bx2} {
                lappend free "$from $bx2"
            }
        }
        set now [dict create]
        foreach stretch $free {
            dict set now $stretch 1
        }
        dict for {stretch start} $open {
            if {![dict exists $now $stretch]} {
                lassign $stretch x1 x2
                if {$y > $start} {
                    lappend rectangles [list $x1 $start $x2 $y]
                }
                dict unset open $stretch
            }
        }
        foreach stretch $free {
            if {![dict exists $open $stretch]} {
                dict set open $stretch $y
            }
        }
    }
    return $rectangles
}

# Routing blockages on the given layers everywhere outside windows of reach (dbu) around the pins of the given
# nets. Returns the number of blockages on each layer.
proc block_outside_pins {nets reach layer_names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set windows {}
    foreach net $nets {
        foreach box [net_pin_boxes $net] {
            lassign $box x1 y1 x2 y2
            lappend windows [list [expr {max($x1 - $reach, [$die xMin])}] [expr {max($y1 - $reach, [$die yMin])}] \
                [expr {min($x2 + $reach, [$die xMax])}] [expr {min($y2 + $reach, [$die yMax])}]]
        }
    }
    set rectangles [free_rectangles [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
    foreach layer_name $layer_names {
        set layer [$tech findLayer $layer_name]
        foreach rectangle $rectangles {
            set obstruction [odb::dbObstruction_create $block $layer {*}$rectangle]
            # Rule width of a single wire, so that the blockage needs only the plain spacing
            $obstruction setEffectiveWidth [$layer getWidth]
        }
    }
    return [llength $rectangles]
}
