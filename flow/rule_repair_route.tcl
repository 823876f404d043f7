# ska rule repair, one routing run: a child session of flow/rule_repair.tcl

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/global_route_common.tcl
source $flow_dir/trunk_route.tcl
source $flow_dir/access_points.tcl
source $project_dir/scripts/trunk_guides.tcl

# edits of the last timing run
# Signal nets near the last run's leftover router violations lose their wires, and keep their guides, so the
# router takes them again on the guides that they were routed on. A hold repair reads the last run's SPEF.
set unroutes {}
set access_pins {}
set hold_margin ""
set in [open $::env(SKA_RULE_EDITS)]
foreach line [split [read $in] "\n"] {
    switch -- [lindex $line 0] {
        unroute {
            lappend unroutes [lindex $line 1]
        }
        hold_repair {
            set hold_margin [lindex $line 1]
        }
        access {
            lappend access_pins [lrange $line 1 2]
        }
        "" {
        }
        default {
            error "rule repair: unparsed line in $::env(SKA_RULE_EDITS): $line"
        }
    }
}
close $in

# hold slack of every endpoint under the margin at SS or FF, the worse of the two
proc hold_endpoints_under {margin} {
    set endpoints [dict create]
    foreach scene {ff ss} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            set name [get_full_name [[$path_end path] pin]]
            set slack [get_property $path_end slack]
            if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
                dict set endpoints $name $slack
            }
        }
    }
    return $endpoints
}

# setup slack at SS of the worst path to a pin, or -inf where none is timed
proc endpoint_setup_slack {name} {
    set path_ends [find_timing_paths -path_delay max -scenes ss -to [get_pins $name] -sort_by_slack]
    if {![llength $path_ends]} {
        return -inf
    }
    return [get_property [lindex $path_ends 0] slack]
}

# A BUFx2 between the endpoint's net and its pin, placed at the pin. The legaliser moves it to a row.
proc insert_hold_buffer {name} {
    set pin [get_pins $name]
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || [$load getInst] eq "NULL"} {
        error "rule repair: $name is not a cell pin"
    }
    lassign [$load getAvgXY] found x y
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -load_pins [list $name] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name rule_hold -net_name rule_hold
}

# placement estimates for the nets of cells added since the names in existing, as in the ECO
proc estimate_new_nets {existing} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $nets] {
        est::estimate_parasitic_net [get_nets $name]
    }
    sta::delays_invalid
}

if {$hold_margin eq ""} {
    read_db $::env(SKA_RULE_INPUT)
    set block [ord::get_db_block]
} else {
    # hold repair
    # The new buffers are placed with every other cell locked, and the incremental global route gives guides to
    # the nets that the repair changed and takes their wires off.
    set clock_tree_built 1
    open_corner_stage $::env(SKA_RULE_INPUT) {ss ff} 0
    set block [ord::get_db_block]
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SKA_RULE_SPEF)
    }
    read_constraints
    set_padding
    set_global_route_layers
    global_route -start_incremental
    set existing [dict create]
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "rule repair: the hold repair stopped at its limit of 1% of the cells in buffers"
    }
    estimate_new_nets $existing

    # endpoints that the repair left
    # repair_timing -hold can leave endpoints under its margin (RSZ-0064), and one left so in every run would fail
    # the stage. Each endpoint still under the margin gets a hold buffer in front of its own pin, up to three in
    # turn, while its setup slack at SS stays above 30 ps, about twice a BUFx2's delay there. An endpoint left
    # under the margin is listed, and the next timing session decides on it.
    set pin_buffers [dict create]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set short [hold_endpoints_under $hold_margin]
        if {$pass == 1} {
            puts "rule repair route: [dict size $short] hold endpoints under $hold_margin ps after the resizer's\
                hold repair"
        }
        set inserted 0
        dict for {name hold} $short {
            if {![llength [get_pins -quiet $name]]} {
                puts [format "rule repair route: pass %d, hold %.2f ps at the port %s, no buffer" $pass $hold $name]
                continue
            }
            set setup [endpoint_setup_slack $name]
            puts [format "rule repair route: pass %d, hold %.2f ps, setup at SS %.1f ps at %s" $pass $hold $setup $name]
            if {$setup < 30.0 || [dict exists $pin_buffers $name] && [dict get $pin_buffers $name] >= 3} {
                continue
            }
            insert_hold_buffer $name
            dict incr pin_buffers $name
            incr inserted
        }
        if {!$inserted} {
            break
        }
        estimate_new_nets $existing
    }
    set short [hold_endpoints_under $hold_margin]
    puts "rule repair route: [dict size $pin_buffers] endpoints given hold buffers at their pins,\
        [dict size $short] left under $hold_margin ps"
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    set added [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            dict incr added [[$inst getMaster] getName]
        }
    }
    puts "rule repair route: hold repair added [expr {[llength [$block getInsts]] - [dict size $existing]}] cells\
        ([join [lmap {master count} $added {string cat $count " " $master}] ", "])"
}

# pins without access
# A pin named by the router's DRT-1231 in an earlier attempt frees its surroundings: its own net and the signal
# nets of every cell within a micron and a row of its cell lose their wires. Clock nets and trunks keep theirs.
set trunk_names [dict create]
foreach entry [trunk_guide_nets] {
    dict set trunk_names [[lindex $entry 0] getName] 1
}
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach pin $access_pins {
    lassign $pin inst_name pin_name
    # the router prints the name with its brackets escaped, and the database may hold it either way
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "rule repair: no pin $inst_name/$pin_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
        lappend unroutes [$net getName]
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $micron}]
    set x2 [expr {[$box xMax] + $micron}]
    set y1 [expr {[$box yMin] - $row_height}]
    set y2 [expr {[$box yMax] + $row_height}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
                    || [dict exists $trunk_names [$net getName]]} {
                continue
            }
            set clocked 0
            foreach net_pin [$net getITerms] {
                if {[[$net_pin getMTerm] getSigType] eq "CLOCK"} {
                    set clocked 1
                    break
                }
            }
            if {!$clocked} {
                lappend unroutes [$net getName]
            }
        }
    }
}
set unroutes [lsort -unique $unroutes]

set unrouted 0
foreach name $unroutes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "rule repair: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "rule repair route: wires taken off $unrouted nets near leftover violations and pins without access"

# trunks before
set trunk_nets [lmap entry [trunk_guide_nets] {lindex $entry 0}]
set reach [expr {round($clock_pin_access_length * [$block getDbUnitsPerMicron])}]
set pieces_before 0
foreach net $trunk_nets {
    incr pieces_before [pieces_below_m6 $net $reach]
}

# route
# Given a wire on every net, the router routes none again in its first pass and only counts. Its later passes
# take the nets at its violations, trunks too. A database that a route has written holds the router's pin access
# catalog, on which its write-back has stopped before (flow/eco_droute.tcl), so the catalog goes first.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
wipe_access_points $block
set start [clock seconds]
detailed_route -droute_end_iter 24 -output_drc $::env(SKA_RULE_DRC) -drc_report_iter_step 1 -verbose 1
set violations [drt::detailed_route_num_drvs]

set pieces_after 0
foreach net $trunk_nets {
    incr pieces_after [pieces_below_m6 $net $reach]
}
puts "rule repair route: [llength $trunk_nets] trunk nets, $pieces_before pieces below M6 before, $pieces_after after"

set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
}
if {$unwired} {
    error "rule repair: $unwired nets with two or more pins have no wire"
}

check_antennas -report_file [file rootname $::env(SKA_RULE_DRC)]_antennas.rpt
save_stage $::env(SKA_RULE_OUTPUT)
puts [format "rule repair route: %d router violations left, %.1f minutes" $violations \
    [expr {([clock seconds] - $start) / 60.0}]]
