# wires of single nets as text, to carry a routing session's new wires back into the database of the stage that
# started it (flow/detail_route_trunks.tcl and its sessions)
#
# A wire is written as the list of its encoding steps, with layers, vias, cells and pins by name, so that it can be
# written again into another database of the same design with the same steps. The router's junction ids are kept
# beside each point and via, since a branch names the point that it starts from.

# opcodes of dbWireDecoder
array set eco_wire_opcode {0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA 8 RECT 9 ITERM
    10 BTERM 11 RULE 12 END_DECODE}

proc eco_wire_steps {wire} {
    global eco_wire_opcode
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    # index of the wire's codes after the last point, via or patch
    set cursor 0
    while 1 {
        set code [$decoder next]
        if {![info exists eco_wire_opcode($code)]} {
            error "eco wires: unknown opcode $code in the wire of [[$wire getNet] getName]"
        }
        set op $eco_wire_opcode($code)
        switch -- $op {
            END_DECODE {
                break
            }
            PATH {
                lappend steps [list P [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            JUNCTION {
                lappend steps [list J [$decoder getJunctionValue] [$decoder getWireType]]
            }
            SHORT {
                lappend steps [list S [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            VWIRE {
                lappend steps [list W [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            POINT {
                lappend steps [list p {*}[$decoder getPoint] [$decoder getJunctionId]]
            }
            POINT_EXT {
                lappend steps [list e {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
            }
            VIA {
                lappend steps [list v [[$decoder getVia] getName] [$decoder getJunctionId]]
            }
            TECH_VIA {
                lappend steps [list t [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            }
            RECT {
                # The decoder's getRect has no Tcl binding, so the patch is read from the wire's own codes: the
                # first RECT code after the last point or patch, with its three operands.
                set length [$wire length]
                while {$cursor < $length && ([$wire getOpcode $cursor] & 0x1f) != 14} {
                    incr cursor
                }
                if {$cursor + 3 >= $length} {
                    error "eco wires: no patch codes in the wire of [[$wire getNet] getName] where the decoder has one"
                }
                set rect {}
                for {set index $cursor} {$index < $cursor + 4} {incr index} {
                    if {$index > $cursor && ([$wire getOpcode $index] & 0x1f) != 11} {
                        error "eco wires: patch codes of [[$wire getNet] getName] at $cursor lack their operands"
                    }
                    lappend rect [$wire getData $index]
                }
                incr cursor 4
                lappend steps [list r {*}$rect]
            }
            ITERM {
                set iterm [$decoder getITerm]
                lappend steps [list i [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                lappend steps [list b [[$decoder getBTerm] getName]]
            }
            RULE {
                error "eco wires: the wire of [[$wire getNet] getName] has a non-default rule, which this copy does not carry"
            }
        }
        # The platform's layers have no masks; a colour on a wire would be lost here, so it stops the copy.
        if {$op in {POINT POINT_EXT VIA TECH_VIA}} {
            set cursor [expr {max($cursor, [$decoder getJunctionId] + 1)}]
        }
        if {[$decoder getColor] ne "NULL"} {
            error "eco wires: the wire of [[$wire getNet] getName] has a mask colour, which this copy does not carry"
        }
    }
    rename $decoder ""
    return $steps
}

# The definition of each block via that the steps name: layer and box of each of its shapes.
proc eco_via_definition {block name} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        error "eco wires: no block via $name"
    }
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Write the wires of the named nets, and the block vias that they use, to a file.
proc eco_write_wires {block net_names file_name} {
    set out [open $file_name.tmp w]
    set vias [dict create]
    set count 0
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco wires: no net $name"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set steps [eco_wire_steps $wire]
        foreach step $steps {
            if {[lindex $step 0] eq "v" && ![dict exists $vias [lindex $step 1]]} {
                dict set vias [lindex $step 1] [eco_via_definition $block [lindex $step 1]]
            }
        }
        puts $out [list net $name $steps]
        incr count
    }
    dict for {name boxes} $vias {
        puts $out [list via $name $boxes]
    }
    puts $out [list end $count]
    close $out
    file rename -force $file_name.tmp $file_name
    return $count
}

# Write a wire from its steps into a net that has none.
proc eco_encode_wire {block net steps} {
    set tech [[$block getDataBase] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach step $steps {
        set args [lrange $step 1 end]
        switch -- [lindex $step 0] {
            P {
                $encoder newPath [eco_layer $tech [lindex $args 0]] [lindex $args 1]
            }
            J {
                $encoder newPath [dict get $junctions [lindex $args 0]] [lindex $args 1]
            }
            S {
                $encoder newPathShort [dict get $junctions [lindex $args 0]] [eco_layer $tech [lindex $args 1]] \
                    [lindex $args 2]
            }
            W {
                $encoder newPathVirtualWire [dict get $junctions [lindex $args 0]] \
                    [eco_layer $tech [lindex $args 1]] [lindex $args 2]
            }
            p {
                dict set junctions [lindex $args 2] [$encoder addPoint [lindex $args 0] [lindex $args 1]]
            }
            e {
                dict set junctions [lindex $args 3] \
                    [$encoder addPoint [lindex $args 0] [lindex $args 1] [lindex $args 2]]
            }
            v {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    error "eco wires: no block via [lindex $args 0]"
                }
                dict set junctions [lindex $args 1] [$encoder addVia $via]
            }
            t {
                set via [$tech findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    error "eco wires: no via [lindex $args 0]"
                }
                dict set junctions [lindex $args 1] [$encoder addTechVia $via]
            }
            r {
                $encoder addRect {*}$args
            }
            i {
                set inst [$block findInst [lindex $args 0]]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $args 1]]}]
                if {$iterm eq "NULL"} {
                    error "eco wires: no pin [join $args /] for the wire of [$net getName]"
                }
                $encoder addITerm $iterm
            }
            b {
                set bterm [$block findBTerm [lindex $args 0]]
                if {$bterm eq "NULL"} {
                    error "eco wires: no port [lindex $args 0] for the wire of [$net getName]"
                }
                $encoder addBTerm $bterm
            }
            default {
                error "eco wires: unknown step $step"
            }
        }
    }
    $encoder end
    rename $encoder ""
    return $wire
}

proc eco_layer {tech name} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "eco wires: no layer $name"
    }
    return $layer
}

# Read a file of eco_write_wires into the block: block vias that it lacks are made first, then each net's wire.
# Returns the number of wires written.
proc eco_read_wires {block file_name} {
    set tech [[$block getDataBase] getTech]
    set in [open $file_name]
    set lines [split [read $in] "\n"]
    close $in
    set nets {}
    set expected -1
    foreach line $lines {
        if {$line eq ""} {
            continue
        }
        switch -- [lindex $line 0] {
            net {
                lappend nets [lindex $line 1] [lindex $line 2]
            }
            via {
                set name [lindex $line 1]
                set boxes [lindex $line 2]
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_create $block $name]
                    foreach box $boxes {
                        odb::dbBox_create $via [eco_layer $tech [lindex $box 0]] {*}[lrange $box 1 end]
                    }
                } elseif {[eco_via_definition $block $name] ne $boxes} {
                    error "eco wires: block via $name differs between the two databases"
                }
            }
            end {
                set expected [lindex $line 1]
            }
            default {
                error "eco wires: unparsed line in $file_name: [string range $line 0 80]"
            }
        }
    }
    if {$expected != [llength $nets] / 2} {
        error "eco wires: $file_name is cut short ([expr {[llength $nets] / 2}] wires, the end line says $expected)"
    }
    foreach {name steps} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco wires: no net $name"
        }
        # nets beside the changes come back with new wires in place of their old ones
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        eco_encode_wire $block $net $steps
    }
    return $expected
}
