# ska: second slew repair of the nets that repair_design leaves over the limit

# repair_design finds a net over the slew limit on the parasitics that the timer holds (the extracted wires in the
# ECO), but it places its buffers on the net's Steiner tree, timed with the signal wire RC and an Elmore factor for
# 20-80% slews where the kit's libraries measure 10-90%. Where the router took a net around the spill SRAMs, the
# tree reads a fraction of the routed slew and gets no buffer. On route-7, net31412 read 563 ps on its routed wires
# (240.7 um of wire, 6.3 kohm from the driver to place31411/A) and 194 ps on its 116 um tree.
# Each such net is repaired again with a longest wire. Since the slew of a wire grows about with the square of its
# length, the driver's distance to its farthest load is scaled by sqrt(limit / slew), the limit taken with the
# margin. SE pins are left out, because split_scan_enable_nets shapes those nets.
proc slew_leftover_nets {margin} {
    set nets [dict create]
    foreach scene [sta::get_scenes] {
        sta::redirect_string_begin
        report_check_types -scenes $scene -max_slew -violators -digits 1
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} {
                continue
            }
            if {[string match */SE $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {![llength $pin] || [get_property $pin direction] ne "input"} {
                continue
            }
            set net [get_full_name [get_nets -of_objects $pin]]
            set ratio [expr {$limit * (1.0 - $margin / 100.0) / $slew}]
            if {![dict exists $nets $net] || $ratio < [dict get $nets $net]} {
                dict set nets $net $ratio
            }
        }
    }
    return $nets
}

proc pin_point {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Returns {net longest_wire_um ...} for the nets that it repaired.
proc repair_slew_leftovers {margin} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set repaired {}
    dict for {net ratio} [slew_leftover_nets $margin] {
        set pins [get_pins -of_objects [get_nets $net]]
        set driver [lindex [get_pins -quiet $pins -filter "direction==output"] 0]
        if {$driver eq ""} {
            continue
        }
        lassign [pin_point $driver] driver_x driver_y
        set reach 0
        foreach pin $pins {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            lassign [pin_point $pin] x y
            set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        set length [expr {max(10.0, $reach / $units * sqrt($ratio))}]
        rsz::repair_net_cmd [get_nets $net] [sta::distance_ui_sta $length] $margin $margin
        lappend repaired $net [format %.1f $length]
    }
    puts "slew leftovers: [expr {[llength $repaired] / 2}] nets repaired again (net, longest wire um): $repaired"
    return $repaired
}
