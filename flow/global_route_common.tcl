# ska global route: the layers and the trunk-first route, shared by the global route stage and the ECO stage's
# full reroute

# Run global_route and return the total overflow from the last summary table that it prints.
proc route_overflow {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args -allow_congestion -verbose} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set overflow ""
    foreach line [split $text "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "global_route printed no overflow summary"
    }
    return $overflow
}

# layers
# The SRAMs block M1 to M4, so over them M6 is the only layer that runs east-west, and most of the overflow sits
# there. M6 and M7 already give a quarter of their tracks to the feedthrough groups, and M5 and M7 carry little.
# So we keep the platform's reserve of 0.25 only on M2, where the pins are reached, and lower it going up.
# The clock trunks are held to M6 and M7 by clock_layers.tcl, the HOOK of the clock tree stage (root to last-level
# buffers). Without it the trunks may take any clock layer, which breaks the rule on trunk layers.
proc set_global_route_layers {} {
    global flow_dir signal_layers
    set top_layer [lindex $signal_layers 1]
    set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
    set_global_routing_layer_adjustment M2 0.25
    set_global_routing_layer_adjustment M3 0.2
    set_global_routing_layer_adjustment M4 0.2
    set_global_routing_layer_adjustment M5 0.1
    set_global_routing_layer_adjustment M6 0
    set_global_routing_layer_adjustment M7 0
    if {[file exists $flow_dir/clock_layers.tcl]} {
        uplevel #0 [list source $flow_dir/clock_layers.tcl]
    } else {
        puts "clock trunks: flow/clock_layers.tcl is missing, so the trunks are not held to M6 and M7"
    }
}

# trunks first
# FastRoute takes a trunk net for congested wherever the demand of all nets exceeds the tracks of M6 and M7 alone.
# It rips the net up, reroutes it around the congestion, and assigns what finds no room on M6 or M7 to M5 or M4,
# lowering the net's whole layer range with it, without overflow. Routed alone, the trunks keep to M6 and M7. So
# the trunk nets are routed first, and every other net is then routed around them in an incremental round, which
# keeps the routes it has and routes only the nets whose pins changed. The router knows no net that was special
# when it started, so the other nets are not held back as special. Each is cut to a single pin for the trunk pass
# and connected again inside the round. The estimates and the saved guides then see the trunks' own routes.
# Reports go to <prefix>_trunks_congestion.rpt and <prefix>_congestion.rpt.
proc route_trunks_first {prefix} {
    set trunk_nets [clock_trunk_nets]
    foreach net $trunk_nets {
        set is_trunk($net) 1
    }
    set cut_pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[info exists is_trunk($net)] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [lrange [concat [$net getBTerms] [$net getITerms]] 1 end] {
            lappend cut_pins $pin $net
        }
    }
    foreach {pin net} $cut_pins {
        $pin disconnect
    }
    set overflow [route_overflow -congestion_report_file ${prefix}_trunks_congestion.rpt]
    puts "global route of [llength $trunk_nets] trunk nets: total overflow $overflow"
    if {$overflow > 0} {
        error "the trunk nets overflow by $overflow, see ${prefix}_trunks_congestion.rpt"
    }

    # route
    global_route -start_incremental
    foreach {pin net} $cut_pins {
        $pin connect $net
    }
    set overflow [route_overflow -end_incremental -congestion_report_file ${prefix}_congestion.rpt]
    puts "global route around the trunks: total overflow $overflow"
    if {$overflow > 0} {
        error "global route overflows by $overflow, see ${prefix}_congestion.rpt"
    }
    # A net that the round skips keeps no guides and no overflow shows it, so each cut net is checked for guides.
    set unrouted 0
    foreach net [lsort -unique [dict values $cut_pins]] {
        if {![llength [$net getGuides]]} {
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        error "$unrouted nets have no global route after the round around the trunks"
    }
}

# Guides against pins: for each routed signal net, how far the box of its guides reaches beyond the box of its pins
# (half-perimeter, um). Writes the nets that reach further than 20 um, worst first, and returns
# {nets_over_20 worst_excess worst_net}. A net with pins but no guides is an error.
proc guide_excess {report} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set rows {}
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
        if {[llength $xs] < 4 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            incr unrouted
            continue
        }
        set gxs {}
        set gys {}
        foreach guide $guides {
            set box [$guide getBox]
            lappend gxs [$box xMin] [$box xMax]
            lappend gys [$box yMin] [$box yMax]
        }
        set pins [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set reach [expr {[tcl::mathfunc::max {*}$gxs {*}$xs] - [tcl::mathfunc::min {*}$gxs {*}$xs] \
            + [tcl::mathfunc::max {*}$gys {*}$ys] - [tcl::mathfunc::min {*}$gys {*}$ys]}]
        set excess [expr {($reach - $pins) / $units}]
        if {$excess > 20} {
            lappend rows [list [$net getName] $excess [expr {$pins / $units}] [llength $guides]]
        }
    }
    if {$unrouted > 0} {
        error "guide excess: $unrouted signal nets with pins have no guides"
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    set out [open $report w]
    puts $out "# signal nets whose guides reach more than 20 um (half-perimeter) beyond their pins, worst first"
    puts $out "# net excess_um pins_half_perimeter_um guide_boxes"
    foreach row $rows {
        puts $out [format "%s %.1f %.1f %d" {*}$row]
    }
    close $out
    if {![llength $rows]} {
        return [list 0 0.0 {}]
    }
    return [list [llength $rows] [lindex $rows 0 1] [lindex $rows 0 0]]
}
