# ska timing and electrical ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_eco.tcl
source $flow_dir/eco_wires.tcl
source $flow_dir/global_route_common.tcl
source $flow_dir/scan_enable.tcl

set clock_tree_built 1
open_corner_stage $build_dir/5_2_detail_route.odb {ss ff} 0
set_padding
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $build_dir/reports $eco_dir

set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
if {[file exists $flow_dir/clock_layers.tcl]} {
    source $flow_dir/clock_layers.tcl
}

# parasitics
# Extraction rewrites the wires that it reads and drops the router's patches (280,924 of them in route-2's DEF),
# so the database that we edit and save is never extracted itself. Each round writes a copy, which a separate
# OpenROAD process extracts with the kit's rules, and the SPEF is read for each corner. Sign-off extracts in the
# same way: on route-2 this SPEF's nets were sign-off's to the byte, and so were the slacks. SKA_ECO_SPEF may name
# a folder with SS.spef and FF.spef (a sign-off run's parasitics) to be read in the first round instead; later
# rounds are always extracted, since the edits change the wires.
proc read_parasitics {round} {
    global eco_dir flow_dir
    if {$round == 1 && [info exists ::env(SKA_ECO_SPEF)]} {
        foreach corner {ss ff} {
            read_spef -corner $corner [file join $::env(SKA_ECO_SPEF) [string toupper $corner].spef]
        }
        return
    }
    set odb $eco_dir/round_$round.odb
    set spef $eco_dir/round_$round.spef
    write_db $odb
    set ::env(SKA_EXTRACT_ODB) $odb
    set ::env(SKA_EXTRACT_SPEF) $spef
    exec openroad -exit -no_init -threads 1 $flow_dir/eco_extract.tcl > $eco_dir/extract_$round.log 2>@1
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    file delete $odb $spef
}

# figures
# Violating endpoints are counted per scene from the paths, since the timer's own count adds both scenes.
proc violating_endpoints {scene side} {
    llength [find_timing_paths -path_delay $side -scenes $scene -slack_max -1e-6 -group_path_count 1000000 \
        -endpoint_path_count 1]
}

# Pins over the slew, capacitance and fanout limits of one scene, from report_check_types. The timer's own counts
# of capacitance and fanout stopped this OpenROAD with signal 11 (in CheckFanouts) on the routed database.
proc electrical_violations {scene} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set counts [dict create slew 0 cap 0 fanout 0]
    set class ""
    foreach line [split $text "\n"] {
        switch -regexp -- $line {
            {^max slew} { set class slew }
            {^max capacitance} { set class cap }
            {^max fanout} { set class fanout }
            {\(VIOLATED\)} {
                if {$class eq ""} {
                    error "report_check_types: a violation outside the slew, capacitance and fanout sections"
                }
                dict incr counts $class
            }
        }
    }
    return $counts
}

proc eco_figures {} {
    set figures [dict create]
    foreach {name scene side} {setup ss max hold_ss ss min hold_ff ff min} {
        set scene_object [sta::find_scene $scene]
        dict set figures ${name}_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
        dict set figures ${name}_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
        dict set figures $name [violating_endpoints $scene $side]
    }
    set ss [electrical_violations ss]
    set ff [electrical_violations ff]
    dict set figures slew [dict get $ss slew]
    dict set figures slew_ff [dict get $ff slew]
    dict set figures cap [expr {max([dict get $ss cap], [dict get $ff cap])}]
    dict set figures fanout [expr {max([dict get $ss fanout], [dict get $ff fanout])}]
    return $figures
}

proc print_figures {label figures} {
    puts [format "%s: setup ss %.1f ps, tns %.1f ps, %d endpoints; hold ss %.1f ps, %d; hold ff %.1f ps, tns %.1f ps,\
        %d; slew %d ss, %d ff; cap %d; fanout %d" $label \
        [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup] \
        [dict get $figures hold_ss_wns] [dict get $figures hold_ss] \
        [dict get $figures hold_ff_wns] [dict get $figures hold_ff_tns] [dict get $figures hold_ff] \
        [dict get $figures slew] [dict get $figures slew_ff] [dict get $figures cap] [dict get $figures fanout]]
}

# A class still moves while its count falls or, at the same count, its worst slack improves.
proc classes_moving {previous figures} {
    set moving {}
    foreach {class wns} {setup setup_wns hold_ss hold_ss_wns hold_ff hold_ff_wns slew {} slew_ff {} cap {} fanout {}} {
        set count [dict get $figures $class]
        if {$count == 0} {
            continue
        }
        if {$count < [dict get $previous $class]
                || ($wns ne "" && [dict get $figures $wns] > [dict get $previous $wns] + 0.5)} {
            lappend moving $class
        }
    }
    return $moving
}

proc clean {figures} {
    foreach class {setup hold_ss hold_ff slew slew_ff cap fanout} {
        if {[dict get $figures $class] > 0} {
            return 0
        }
    }
    return 1
}

# cells
# Master, place and connections of each cell, to tell afterwards what the repair and the legaliser changed
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# Two masters of one size whose pins have the same shapes, such as the RVT, LVT and SLVT versions of a cell. A
# swap between them leaves every wire of the cell's nets in place.
proc same_pins {name other} {
    global pin_shapes
    foreach master_name [list $name $other] {
        if {![info exists pin_shapes($master_name)]} {
            set master [[ord::get_db] findMaster $master_name]
            set shapes [list [$master getWidth] [$master getHeight]]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
            set pin_shapes($master_name) $shapes
        }
    }
    expr {$pin_shapes($name) eq $pin_shapes($other)}
}

proc signal_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return NULL
    }
    return $net
}

proc peak_memory {} {
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> kilobytes
    close $status
    expr {$kilobytes / 1048576.0}
}

# routing
# A round routes its changes in one of two ways (SKA_ECO_REROUTE). "full", the default, takes every signal wire
# off, keeps the global routes (the changed nets' from the incremental global route) and runs the detailed router
# as the detailed route stage does. "held" routes only the changed nets, the nets within eco_window um of a new,
# resized or moved cell on M1 to M3 and, in the first round, the nets at the detailed route's leftover violations,
# in a session of their own with every other wire held (flow/eco_wires.tcl, flow/eco_route.tcl). On run-5's first
# round the held route, with a window of 0.1 um on M1 and M2, still read 10,167 violations after four passes
# (30,550 after the first): with every other wire fixed, the new routes found no legal room, and a full route
# reads about 100,000 after its first pass and 43 after fifteen (runs/route-5.rst).
set eco_reroute full
if {[info exists ::env(SKA_ECO_REROUTE)]} {
    set eco_reroute $::env(SKA_ECO_REROUTE)
}
if {$eco_reroute ni {full held}} {
    error "eco: SKA_ECO_REROUTE is full or held, not $eco_reroute"
}
set eco_window 1.5
proc leftover_violations {report} {
    if {![file exists $report]} {
        error "eco: no detailed route report $report"
    }
    set nets [dict create]
    set regions {}
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [signal_net $name]
                    if {$net ne "NULL"} {
                        dict set nets $name $net
                    }
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend regions [region_around [list $x1 $y1 $x2 $y2] $::eco_window]
        }
    }
    close $in
    return [list $nets $regions]
}

# a box in um, widened by a margin in um, in database units
proc region_around {box margin} {
    set units [$::block getDbUnitsPerMicron]
    lassign $box x1 y1 x2 y2
    list [expr {round(($x1 - $margin) * $units)}] [expr {round(($y1 - $margin) * $units)}] \
        [expr {round(($x2 + $margin) * $units)}] [expr {round(($y2 + $margin) * $units)}]
}

proc cell_region {name} {
    set box [[$::block findInst $name] getBBox]
    set units [$::block getDbUnitsPerMicron]
    region_around [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]] $::eco_window
}

# Guides of the full reroute against the pins (flow/global_route_common.tcl). The global route stage's guides of
# route-5 reached at most 60.2 um beyond their pins' box (422 nets over 20 um); the incremental route of route-5's
# ECO trial sent 33 nets over 100 um and one 260.2 um. Past guide_excess_limit um the round stops before the
# detailed route, which would take 1.5 hours to lay such detours.
set guide_excess_limit 100
proc report_guide_excess {round} {
    set report $::build_dir/reports/eco_guide_excess_$round.rpt
    lassign [guide_excess $report] count worst net
    puts [format "eco round %d: %d nets with guides over 20 um beyond their pins, worst %.1f um (%s), see %s" \
        $round $count $worst $net $report]
    if {$worst > $::guide_excess_limit} {
        error "eco round $round: guides of $net reach $worst um beyond its pins, over $::guide_excess_limit um"
    }
}

# rounds
# Each round reads the parasitics of the routed wires, repairs slew, capacitance and fanout, setup at SS and hold
# at SS and FF, legalises only what the repair added or resized, and routes again only the nets whose cells were
# added, resized, moved or connected anew. The rounds end once all is clean, once no class with violations moves,
# or after SKA_ECO_ROUNDS rounds.
# A full reroute takes as long as the detailed route stage, so it gets one round unless told otherwise.
set eco_rounds [expr {$eco_reroute eq "full" ? 1 : 3}]
if {[info exists ::env(SKA_ECO_ROUNDS)]} {
    set eco_rounds $::env(SKA_ECO_ROUNDS)
}
# Passes of the detailed router in each round: those of the detailed route stage for a full reroute
set eco_route_passes [expr {$eco_reroute eq "full" ? 14 : 8}]
set round 1
set stage_start [clock seconds]
while 1 {
    set round_start [clock seconds]
    read_parasitics $round
    # The port budgets take the register nearest the mean clock arrival as their reference once the SDC is read,
    # so it is read after the first round's parasitics (runs/route-2-timing.rst, port budgets).
    if {$round == 1} {
        read_constraints
    }
    set figures [eco_figures]
    print_figures "eco round $round before" $figures
    if {[clean $figures]} {
        puts "eco: clean after [expr {$round - 1}] rounds"
        break
    }
    if {$round > 1} {
        set moving [classes_moving $previous $figures]
        if {![llength $moving]} {
            puts "eco: no class with violations moved in round [expr {$round - 1}], stopping"
            break
        }
    }
    if {$round > $eco_rounds} {
        puts "eco: stopping after $eco_rounds rounds"
        break
    }
    set previous $figures

    # repair
    # The incremental route is started before the resizer changes anything, or its callback stops OpenROAD with
    # signal 11 on the first swap. repair_design goes first: after a swap in the same incremental route it stops
    # with RSZ-0074 (no tree from the global routes). The clk leaf cells are sized right after it, since the
    # resizer leaves clock nets alone, and before timing repair, so that setup and hold see the new clock arrivals.
    # A full reroute routes every net again from a new global route, so it needs no incremental route here.
    set before [cell_states]
    if {$eco_reroute ne "full"} {
        global_route -start_incremental
    }
    # The scan_en tree is split first. repair_design alone works only on the SE nets that are over the limit on this
    # route, and on route-6 the full reroute then put 133 SE pins of other nets over it.
    split_scan_enable_nets
    repair_design -slew_margin 10 -cap_margin 10
    set clock_sizing [size_clock_leaves]
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "hold repair: stopped at its limit of 1% of the cells in buffers"
    }

    # legalise new and resized cells only
    # Every cell that is unchanged, or swapped for a master with the same pins, is LOCKED while the legaliser runs,
    # so that only new cells and cells of a new size move. The LOCKED ones are PLACED again afterwards, and the
    # sized clk leaf cells FIRM again, like the rest of the tree.
    set repaired [cell_states]
    set added {}
    set resized {}
    set swapped {}
    set reconnected {}
    set locked {}
    dict for {name state} $repaired {
        if {![dict exists $before $name]} {
            lappend added $name
            continue
        }
        set old [dict get $before $name]
        set inst [$block findInst $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            if {[same_pins [lindex $old 0] [lindex $state 0]]} {
                lappend swapped $name
            } else {
                lappend resized $name
                continue
            }
        } elseif {[lindex $old 3] ne [lindex $state 3]} {
            lappend reconnected $name
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed {}
    dict for {name state} $before {
        if {![dict exists $repaired $name]} {
            lappend removed $name
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict get $clock_sizing firm] {
        [$block findInst $name] setPlacementStatus FIRM
    }
    check_placement -verbose

    set moved {}
    foreach name [concat $resized $swapped $reconnected] {
        set old [dict get $before $name]
        set inst [$block findInst $name]
        if {[$inst getLocation] ne [lindex $old 1] || [$inst getOrient] ne [lindex $old 2]} {
            lappend moved $name
        }
    }

    # nets to route again
    # All nets of every new, resized or moved cell. Of a reconnected cell, only the nets that a pin left or joined,
    # and of a removed cell, the nets that it was on. A swap for a master with the same pins needs no new wires.
    set touched [dict create]
    foreach name [concat $added $resized $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $reconnected {
        set old_pins [lindex [dict get $before $name] 3]
        set new_pins [lindex [dict get $repaired $name] 3]
        foreach {pin net_name} [concat $old_pins $new_pins] {
            if {![dict exists $old_pins $pin] || ![dict exists $new_pins $pin]
                    || [dict get $old_pins $pin] ne [dict get $new_pins $pin]} {
                set net [signal_net $net_name]
                if {$net ne "NULL"} {
                    dict set touched $net_name $net
                }
            }
        }
    }
    foreach name $removed {
        foreach {pin net_name} [lindex [dict get $before $name] 3] {
            set net [signal_net $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
    set regions [lmap name [concat $added $resized $moved] {cell_region $name}]
    if {$round == 1} {
        lassign [leftover_violations $build_dir/reports/detail_route_drc.rpt] leftover_nets leftover_regions
        puts "eco round 1: [dict size $leftover_nets] nets at the detailed route's [llength $leftover_regions]\
            leftover violations are routed again too"
        set touched [dict merge $touched $leftover_nets]
        lappend regions {*}$leftover_regions
    }
    set destroyed 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts [format "eco round %d: %d cells added, %d removed, %d resized (%d more swapped for the same pins),\
        %d reconnected, %d moved; %d nets to route again (%d had wires)" $round [llength $added] \
        [llength $removed] [llength $resized] [llength $swapped] [llength $reconnected] [llength $moved] \
        [dict size $touched] $destroyed]

    # route
    # A full reroute takes every signal wire off and routes the whole design again as the global route stage does,
    # trunks first (flow/global_route_common.tcl), then runs the detailed router on those guides. On route-5 the
    # changed nets' guides came instead from an incremental global route in this session, opened from the routed
    # database: it routed the round's 504 nets over an empty grid (2% use on every layer) and still sent 2-pin
    # nets of 40 to 90 um across the die (194 guide boxes, 690 um of wire for net43017 of 84 um), which left setup
    # at -1014 ps after the detailed route (runs/route-5.rst). The held route keeps the incremental route.
    global_connect
    if {$eco_reroute eq "full"} {
        set unwired 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unwired
            }
        }
        puts "eco round $round: wires of all $unwired routed signal nets taken off for a full route"
        set_global_route_layers
        route_trunks_first $build_dir/reports/eco_global_route_$round
        report_guide_excess $round
        set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
        detailed_route -droute_end_iter $eco_route_passes -output_drc $build_dir/reports/eco_drc.rpt \
            -drc_report_iter_step 10 -verbose 1
        set violations [drt::detailed_route_num_drvs]
    } else {
        global_route -end_incremental -verbose
        set violations [eco_route_nets $block [dict keys $touched] $regions $eco_dir/route_$round \
            $eco_route_passes]
    }
    puts "eco round $round: $violations router violations left"
    set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
    if {[file exists $flow_dir/clock_layers.tcl]} {
        source $flow_dir/clock_layers.tcl
    }
    puts [format "eco round %d: %.1f minutes, peak memory %.1f GB" $round \
        [expr {([clock seconds] - $round_start) / 60.0}] [peak_memory]]
    incr round
}

# reports
set report $build_dir/reports/eco_timing.rpt
report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 > $report
report_checks -scenes ss -path_delay min -digits 1 >> $report
report_checks -scenes ff -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scene_slacks "eco"
check_placement -verbose
check_supplies
report_design_area
puts [format "eco: %.1f minutes, peak memory %.1f GB" [expr {([clock seconds] - $stage_start) / 60.0}] [peak_memory]]
save_stage $build_dir/5_3_eco.odb
