# ska timing and electrical ECO on the routed database, one round a session

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_eco.tcl
source $flow_dir/global_route_common.tcl
source $flow_dir/scan_enable.tcl
source $flow_dir/slew_leftovers.tcl
source $flow_dir/eco_wires.tcl
source $flow_dir/trunk_route.tcl
source $project_dir/scripts/trunk_guides.tcl
source $flow_dir/access_points.tcl

# Make runs this script once a round (SKA_ECO_ROUND 1, 2, ...) until a round writes eco/done. Round N reads the
# routed database of round N-1 (the detailed route stage's for the first), and its detailed route runs in a child
# session, so that every round starts from a database read afresh.
set round $::env(SKA_ECO_ROUND)
set eco_dir $build_dir/eco
set input [expr {$round == 1 ? "$build_dir/5_2_detail_route.odb" : "$eco_dir/round_[expr {$round - 1}].odb"}]
set clock_tree_built 1
open_corner_stage $input {ss ff} 0
set_padding
set block [ord::get_db_block]
file mkdir $build_dir/reports $eco_dir

set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
if {[file exists $flow_dir/clock_layers.tcl]} {
    source $flow_dir/clock_layers.tcl
}

# parasitics
# Extraction rewrites the wires that it reads and drops the router's patches (280,924 of them in route-2's DEF),
# so the database that we edit is never extracted itself. A separate OpenROAD process extracts the round's input
# database with the kit's rules, and the SPEF is read for each corner. Sign-off extracts in the same way: on
# route-2 this SPEF's nets were sign-off's to the byte, and so were the slacks. SKA_ECO_SPEF may name a folder with
# SS.spef and FF.spef (a sign-off run's parasitics) to be read in the first round instead.
proc read_parasitics {round} {
    global eco_dir flow_dir input
    if {$round == 1 && [info exists ::env(SKA_ECO_SPEF)]} {
        foreach corner {ss ff} {
            read_spef -corner $corner [file join $::env(SKA_ECO_SPEF) [string toupper $corner].spef]
        }
        return
    }
    set spef $eco_dir/extract_$round.spef
    set ::env(SKA_EXTRACT_ODB) $input
    set ::env(SKA_EXTRACT_SPEF) $spef
    exec openroad -exit -no_init -threads 1 $flow_dir/eco_extract.tcl > $eco_dir/extract_$round.log 2>@1
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    file delete $spef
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

# The nets of the cells that the repair added have no parasitics, so the timer takes their pin loads alone. Each
# gets a placement estimate of its wire before the next repair step. On route-9 a BUFx2 that the first round added
# to the directory key fan-out drove 3.5 fF of pins without wire and 39.4 fF once routed, and setup went from +2.3 to
# -59.4 ps at SS.
proc estimate_new_nets {before} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    dict for {name net} $nets {
        est::estimate_parasitic_net $net
    }
    sta::delays_invalid
    puts "new nets: [dict size $nets] nets of added cells estimated from the placement"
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
# A round routes its changes in one of three ways (SKA_ECO_REROUTE). Each takes the wires off the changed nets, the
# nets at the last route's leftover violations and the nets that pass near them, and gives those nets guides from a
# trunk-first global route of the whole design without wires, as in the global route stage.
# - "incremental", the default, keeps every other wire, and the router, given the routed database, routes only the
#   nets without wires. The unchanged nets keep the wires, and so the parasitics, that the repair timed. On
#   route-6's database it stopped with DRT-1231 (no access point) on the SE pins of two untouched flops whose scan
#   enable nets the round had changed; route_round then takes the wires off the nets around such a pin too, and
#   falls back to "guides" for the round if the router still finds no access.
# - "guides" takes every other wire off as well, keeps the other nets' guides and runs the detailed router as the
#   detailed route stage does. A route on the same guides lays the unchanged nets much as before, but it is a whole
#   detailed route: route-8's took over two hours and was still at 45 violations after pass 12.
# - "full" gives every net new guides and routes the whole design again. On route-6 that undid the round's setup
#   repair: +5.4 ps on the repair's estimate, -157.7 ps on the new wires (runs/route-6.rst).
# An incremental global route in the routed database, which takes the routed wires as blockages, sent 554 nets of
# route-6's round more than 20 um beyond their pins and one 183.5 um, so it is not used.
set eco_reroute incremental
if {[info exists ::env(SKA_ECO_REROUTE)]} {
    set eco_reroute $::env(SKA_ECO_REROUTE)
}
if {$eco_reroute ni {guides incremental full}} {
    error "eco: SKA_ECO_REROUTE is guides, incremental or full, not $eco_reroute"
}
# A round that fell back to "guides" has routed the whole design; the next round does not route again.
if {[file exists $build_dir/eco/fallback]} {
    set eco_reroute guides
}

proc leftover_violations {report} {
    if {![file exists $report]} {
        error "eco: no detailed route report $report"
    }
    set nets [dict create]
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
        }
    }
    close $in
    return $nets
}

# The signal nets whose wires come within margin um of a leftover violation, on its layer or the routing layers
# next to it (both sides of a cut layer's violation). Routing only a short's own two nets again moved route-10's
# leftover shorts at the SRAM edges to other neighbours on the same crowded M5 to M7 tracks, so these nets lose
# their wires too and the router has room there. Clock nets and the held trunks keep their wires. On route-10's
# ECO report (6 M6 shorts) a margin of 1 um gave 256 nets, in 39 s on one thread.
set leftover_margin 1.0
proc nets_near_violations {report margin} {
    global block
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]
    set boxes {}
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[string match "*bbox*" $line]} {
            if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
                    $line -> x1 y1 x2 y2 layer_name]} {
                error "eco: unparsed violation box in $report: $line"
            }
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "eco: unknown layer $layer_name in $report"
            }
            set level [$layer getRoutingLevel]
            if {$level == 0} {
                set level [expr {[[$layer getUpperLayer] getRoutingLevel] - 0.5}]
            }
            lappend boxes [list [expr {round(($x1 - $margin) * $micron)}] [expr {round(($y1 - $margin) * $micron)}] \
                [expr {round(($x2 + $margin) * $micron)}] [expr {round(($y2 + $margin) * $micron)}] $level]
        }
    }
    close $in
    set nets [dict create]
    if {![llength $boxes]} {
        return $nets
    }
    set trunks [dict create]
    foreach net [clock_trunk_nets] {
        dict set trunks [$net getName] 1
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [dict exists $trunks [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set near 0
        while {!$near && [$iterator getNextPath $path]} {
            while {!$near && [$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set level [[$shape getTechLayer] getRoutingLevel]
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2 box_level
                    if {abs($level - $box_level) <= 1 && [$shape xMax] >= $x1 && [$shape xMin] <= $x2
                            && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Guides against their pins (flow/global_route_common.tcl). The global route stage's guides of route-5 reached at
# most 60.2 um beyond their pins' box, and the ECO's of route-6 50.7 um. Past guide_excess_limit um the round stops
# before its detailed route.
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

# The detailed route runs in a child session on the round's saved database (flow/eco_droute.tcl), which gives the
# listed nets their new guides and takes their wires off. It can stop with DRT-1231 where a pin has no access
# point, at times on a net that the round did not touch. We then add that net to the list and start a new child.
# Where the pin's net is listed already (route-6's SE pins), the signal nets of the cells within a micron and a
# row of the pin's cell lose their wires too; clock nets and the held trunks keep theirs. After three such
# attempts an incremental round falls back to "guides", which routes every net on the guides and found every
# pin on route-7 and route-8. A second call of the router in one session routed the whole design anew on route-4
# (46,008 violations after its first pass), so each attempt is a new child.
proc neighbour_nets {inst} {
    global block
    set micron [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $micron}]
    set x2 [expr {[$box xMax] + $micron}]
    set y1 [expr {[$box yMin] - 270 * $micron / 1000}]
    set y2 [expr {[$box yMax] + 270 * $micron / 1000}]
    set trunks [dict create]
    foreach net [clock_trunk_nets] {
        dict set trunks [$net getName] 1
    }
    set names {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
                    || [dict exists $trunks [$net getName]]} {
                continue
            }
            set clocked 0
            foreach pin [$net getITerms] {
                if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                    set clocked 1
                    break
                }
            }
            if {!$clocked} {
                lappend names [$net getName]
            }
        }
    }
    lsort -unique $names
}

proc route_round {round passes nets guides} {
    global block eco_dir build_dir flow_dir thread_count eco_reroute
    set ::env(SKA_ECO_ROUTE_IN) $eco_dir/edit_$round.odb
    set ::env(SKA_ECO_ROUTE_OUT) $eco_dir/round_$round.odb
    set ::env(SKA_ECO_ROUTE_DRC) $build_dir/reports/eco_drc_$round.rpt
    set ::env(SKA_ECO_ROUTE_NETS) $eco_dir/nets_$round.txt
    set ::env(SKA_ECO_ROUTE_GUIDES) $guides
    set mode $eco_reroute
    set first_nets $nets
    set neighbour_attempts 0
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set ::env(SKA_ECO_ROUTE_ALL) [expr {$mode ne "incremental"}]
        set ::env(SKA_ECO_ROUTE_PASSES) $passes
        set out [open $eco_dir/nets_$round.txt w]
        puts $out [join $nets "\n"]
        close $out
        set log $eco_dir/route_${round}_$attempt.log
        set started [clock seconds]
        set failed [catch {exec openroad -exit -no_init -threads $thread_count $flow_dir/eco_droute.tcl \
            > $log 2>@1} message]
        set text [exec cat $log]
        puts [format "eco route: attempt %d (%s, %d nets) %s after %.1f minutes" $attempt $mode [llength $nets] \
            [expr {$failed ? "stopped" : "ended"}] [expr {([clock seconds] - $started) / 60.0}]]
        if {!$failed} {
            file delete $eco_dir/edit_$round.odb
            if {![regexp {eco route: (\d+) router violations} $text -> violations]} {
                error "eco route: no result line in $log"
            }
            if {$mode ne $eco_reroute} {
                set channel [open $eco_dir/fallback w]
                puts $channel "round $round fell back from $eco_reroute to $mode"
                close $channel
            }
            return $violations
        }
        if {![string match *DRT-1231* $text]} {
            puts [exec tail -n 20 $log]
            # A router that crashes has written nothing. From the second round on, the last round's routed
            # database stands as this round's result, and the next round ends the stage on it.
            if {$round > 1 && [string match "*Signal * received*" $text]} {
                set previous [expr {$round - 1}]
                file copy -force $eco_dir/round_$previous.odb $eco_dir/round_$round.odb
                file copy -force $build_dir/reports/eco_drc_$previous.rpt $build_dir/reports/eco_drc_$round.rpt
                set in [open $eco_dir/violations_$previous.txt]
                set violations [string trim [read $in]]
                close $in
                set channel [open $eco_dir/crashed w]
                puts $channel "the router of round $round crashed ($log); round $previous's routed database stands"
                close $channel
                puts "eco route: attempt $attempt crashed; round $previous's routed database stands for round $round"
                return $violations
            }
            error "eco route: the routing session failed ($log): $message"
        }
        set added {}
        set listed_pins {}
        foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $text] {
            foreach {pin inst_name pin_name} [regexp -all -inline {([^\s/()]+)/([^\s/().,]+)} $line] {
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getName] ni $nets} {
                    lappend nets [$net getName]
                    lappend added [$net getName]
                } else {
                    lappend listed_pins $inst
                }
            }
        }
        if {[llength $listed_pins] && $mode eq "incremental" && $neighbour_attempts < 3} {
            incr neighbour_attempts
            foreach inst [lsort -unique $listed_pins] {
                foreach name [neighbour_nets $inst] {
                    if {$name ni $nets} {
                        lappend nets $name
                        lappend added $name
                    }
                }
            }
        }
        if {![llength $added]} {
            if {$mode eq "incremental"} {
                puts "eco route: DRT-1231 on pins whose nets and neighbours are routed again already ($log);\
                    falling back to guides for this round"
                set mode guides
                set nets $first_nets
                continue
            }
            puts [exec tail -n 20 $log]
            error "eco route: DRT-1231 names no pin of a net not yet routed again ($log)"
        }
        puts "eco route: DRT-1231 in attempt $attempt, [llength $added] more nets routed again: [lrange $added 0 19]"
    }
    error "eco route: DRT-1231 after six attempts"
}

# trunk sessions
# The given trunk nets are routed in sessions of flow/detail_route_trunks_session.tcl on this session's database,
# which then holds the round's guides and no signal wires, with the other trunks held from trunk_lines (net name to
# its line of eco_write_wires) and M2 to M5 open only within reach of the routed pins, as in the trunk route stage.
# Nets whose windows could meet go to separate sessions. A net that the router leaves at a violation is returned
# for the signal route; the others get their new lines in trunk_lines. Returns {routed left_at_violations}.
proc route_trunk_sessions {round nets reach trunk_lines via_lines} {
    upvar $trunk_lines lines
    upvar $via_lines vias
    global block eco_dir build_dir flow_dir thread_count
    set dbu [$block getDbUnitsPerMicron]
    set groups [separate_nets $nets [expr {round((2 * $reach + 0.1) * $dbu)}]]
    set routed {}
    set failed {}
    set index 0
    foreach group $groups {
        incr index
        set name trunks_${round}_[string map {. {}} $reach]_$index
        set names [lmap net $group {$net getName}]
        write_net_names $group $eco_dir/${name}_nets.txt
        set out [open $eco_dir/${name}_held.txt w]
        set held 0
        dict for {net_name line} $lines {
            if {$net_name ni $names} {
                puts $out $line
                incr held
            }
        }
        foreach line $vias {
            puts $out $line
        }
        puts $out [list end $held]
        close $out
        set ::env(SKA_TRUNK_DATABASE) $eco_dir/trunk_input_$round.odb
        set ::env(SKA_TRUNK_ROUTE) $eco_dir/${name}_nets.txt
        set ::env(SKA_TRUNK_HELD) $eco_dir/${name}_held.txt
        set ::env(SKA_TRUNK_REACH) $reach
        set ::env(SKA_TRUNK_WIRES) $eco_dir/${name}_wires.txt
        set ::env(SKA_TRUNK_DRC) $build_dir/reports/eco_${name}_drc.rpt
        set log $eco_dir/$name.log
        if {[catch {exec openroad -exit -no_init -threads $thread_count $flow_dir/detail_route_trunks_session.tcl \
                > $log 2>@1} message]} {
            puts [exec tail -n 20 $log]
            error "eco trunks: the routing session $name failed ($log): $message"
        }
        if {![regexp {trunk session: (\d+) wires written, (\d+) router violations} [exec cat $log] -> count \
                violations]} {
            error "eco trunks: no result line in $log"
        }
        set at_violations {}
        if {$violations} {
            set in [open $::env(SKA_TRUNK_DRC)]
            set text [read $in]
            close $in
            set named [dict create]
            foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
                dict set named $net_name 1
            }
            foreach net_name $names {
                if {[dict exists $named $net_name]} {
                    lappend at_violations $net_name
                }
            }
        }
        set in [open $::env(SKA_TRUNK_WIRES)]
        foreach line [split [read $in] "\n"] {
            switch -- [lindex $line 0] {
                net {
                    if {[lindex $line 1] ni $at_violations} {
                        dict set lines [lindex $line 1] $line
                        lappend routed [lindex $line 1]
                    }
                }
                via {
                    lappend vias $line
                }
            }
        }
        close $in
        lappend failed {*}$at_violations
        puts "eco trunks: session $name, [llength $group] nets at a reach of $reach um, $violations router violations,\
            [llength $at_violations] nets at them"
    }
    list $routed $failed
}

# finish
# The round that stops saves its input, the last routed database, as the stage's result.
proc finish_stage {reason} {
    global build_dir eco_dir
    puts "eco: $reason"
    set report $build_dir/reports/eco_timing.rpt
    report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 > $report
    report_checks -scenes ss -path_delay min -digits 1 >> $report
    report_checks -scenes ff -path_delay min -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_scene_slacks "eco"
    check_placement -verbose
    check_supplies
    report_design_area
    save_stage $build_dir/5_3_eco.odb
    set out [open $eco_dir/done w]
    puts $out $reason
    close $out
    exit
}

# figures of the round's input
# The port budgets take the register nearest the mean clock arrival as their reference once the SDC is read, so it
# is read after the parasitics (runs/route-2-timing.rst, port budgets).
set round_start [clock seconds]
read_parasitics $round
read_constraints
set figures [eco_figures]
print_figures "eco round $round before" $figures
set out [open $eco_dir/figures_$round.txt w]
puts $out $figures
close $out
if {[file exists $eco_dir/crashed]} {
    set in [open $eco_dir/crashed]
    set reason [string trim [read $in]]
    close $in
    finish_stage "stopping: $reason"
}

# Rounds end once all is clean, once no class with violations moved in the last round, or after SKA_ECO_ROUNDS
# rounds, one unless told otherwise. A round that routes the whole design takes as long as the detailed route
# stage. An incremental round took about two hours on route-10 (132.3 and 123.5 minutes), and the closure stage
# that follows (flow/eco_closure.tcl) is one more round on this stage's result, so a second round here would make
# three routes after the detailed route. On route-10 the second round took the router's leftovers from 2 to 6 and
# setup from -59.4 to -44.8 ps, and the closure round then met setup with Vt swaps alone (runs/route-10.rst).
set eco_rounds 1
if {[file exists $eco_dir/fallback]} {
    set eco_rounds [expr {$round - 1}]
}
if {[info exists ::env(SKA_ECO_ROUNDS)]} {
    set eco_rounds $::env(SKA_ECO_ROUNDS)
}
# The last round's router violations count too: a round whose timing is clean still routes again the nets at
# them, as long as rounds are left.
set route_left 0
if {$round > 1} {
    set in [open $eco_dir/violations_[expr {$round - 1}].txt]
    set route_left [string trim [read $in]]
    close $in
    if {![string is integer -strict $route_left]} {
        error "eco: no router violation count in violations_[expr {$round - 1}].txt"
    }
}
if {[clean $figures] && !$route_left} {
    finish_stage "clean after [expr {$round - 1}] rounds"
}
if {$round > 1 && !$route_left} {
    set in [open $eco_dir/figures_[expr {$round - 1}].txt]
    set previous [read $in]
    close $in
    if {![llength [classes_moving $previous $figures]]} {
        finish_stage "no class with violations moved in round [expr {$round - 1}], stopping"
    }
}
if {$round > $eco_rounds} {
    finish_stage "stopping after $eco_rounds rounds"
}

# repair
# The clk leaf cells are sized right after repair_design, since the resizer leaves clock nets alone, and before
# timing repair, so that setup and hold see the new clock arrivals. A swap keeps its nets' extracted parasitics.
# The nets of new cells have none until they are routed, and estimate_new_nets estimates them one by one. With the
# placement as the parasitics' source for the whole design, every swapped cell's nets would lose their extracted
# parasitics too (the clk leaf sizing stops on that).
set before [cell_states]
# The scan_en tree is split first. repair_design alone works only on the SE nets that are over the limit on this
# route, and on route-6 the full reroute then put 133 SE pins of other nets over it.
split_scan_enable_nets
# The slew, capacitance and setup repairs add no BUFx2. On route-10 each ECO round's slew repair put a BUFx2 on the
# directory key fan-out (load_slew44935 in round 1, wire45102 after it in round 2), timed on the placement estimate
# of its new nets; routed, the second drove 22.3 fF at 114.4 ps of slew, the two read 79.5 and 63.3 ps of delay,
# and setup went from +10.0 ps on the repair's estimate to -44.8 ps (runs/route-10.rst). With BUFx2 out, the
# smallest buffer that these repairs can add is BUFx3, which leaves more drive for a wire that the router makes
# longer than the estimate. The hold repair may still use BUFx2, since there a buffer is for its delay.
set weak_buffers [get_lib_cells -quiet BUFx2_ASAP7_75t_*]
if {![llength $weak_buffers]} {
    error "eco: no BUFx2 in the libraries to keep out of the repairs"
}
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 10
repair_slew_leftovers 10
estimate_new_nets $before
set clock_sizing [size_clock_leaves]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
estimate_new_nets $before
unset_dont_use $weak_buffers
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
set leftover_report [expr {$round == 1 ? "$build_dir/reports/detail_route_drc.rpt"
    : "$build_dir/reports/eco_drc_[expr {$round - 1}].rpt"}]
set leftover_nets [leftover_violations $leftover_report]
puts "eco round $round: [dict size $leftover_nets] nets at the last route's leftover violations are routed again too"
set touched [dict merge $touched $leftover_nets]
set near_nets [nets_near_violations $leftover_report $leftover_margin]
puts "eco round $round: [dict size $near_nets] signal nets with wires within $leftover_margin um of those violations lose\
    their wires too"
set touched [dict merge $touched $near_nets]
puts [format "eco round %d: %d cells added, %d removed, %d resized (%d more swapped for the same pins),\
    %d reconnected, %d moved; %d nets to route again" $round [llength $added] [llength $removed] \
    [llength $resized] [llength $swapped] [llength $reconnected] [llength $moved] [dict size $touched]]

# trunks to route again
# A trunk net that the round changed went to the router with the other changed nets, and the router took the
# cheapest way to the new pins: route-13's ECO left 63 pieces below M6 on three tap nets whose last-level gates the
# clock leaf sizing had resized (runs/route-13.rst). Such nets, and trunk nets that come to the round with pieces
# below M6, are routed in trunk sessions of their own after the global route, and the child holds their new wires
# with the other trunks. The full reroute still routes them with the signals.
set trunk_nets [lmap entry [trunk_guide_nets] {lindex $entry 0}]
set pin_reach [expr {round($clock_pin_access_length * [$block getDbUnitsPerMicron])}]
set trunks_again {}
if {$eco_reroute ne "full"} {
    foreach net $trunk_nets {
        if {[dict exists $touched [$net getName]] || [pieces_below_m6 $net $pin_reach]} {
            lappend trunks_again $net
            dict unset touched [$net getName]
        }
    }
}
if {[llength $trunks_again]} {
    eco_write_wires $block [lmap net $trunk_nets {$net getName}] $eco_dir/trunk_wires_$round.txt
}
puts "eco round $round: [llength $trunks_again] trunk nets to route in trunk sessions"

# guides
# The edited database keeps every wire for the child. The global route then runs on this session's copy with all
# signal wires taken off.
global_connect
write_db $eco_dir/edit_$round.odb
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco round $round: wires of all $unwired routed signal nets taken off for the global route"
set_global_route_layers
route_trunks_first $build_dir/reports/eco_global_route_$round
report_guide_excess $round
set guides $eco_dir/guides_$round.txt
write_guides $guides

# trunk sessions
# The windows narrow from 0.6 to 0.45 um for nets that still have pieces below M6 or that a session left at a
# router violation, as in the trunk route stage. A net keeps the last wire that a session routed without a
# violation, and one that never had such a wire goes to the signal route.
set ::env(SKA_ECO_ROUTE_TRUNKS) ""
if {[llength $trunks_again]} {
    # A routing session on a database that holds an earlier route's pin access catalog stops in the router's
    # write-back (signal 11 in odb::dbITerm::setAccessPoint), as the child's comment on the catalog says, so the
    # sessions' database has none.
    wipe_access_points $block
    write_db $eco_dir/trunk_input_$round.odb
    set trunk_lines [dict create]
    set via_lines {}
    set in [open $eco_dir/trunk_wires_$round.txt]
    foreach line [split [read $in] "\n"] {
        switch -- [lindex $line 0] {
            net {
                dict set trunk_lines [lindex $line 1] $line
            }
            via {
                lappend via_lines $line
            }
        }
    }
    close $in
    set left $trunks_again
    set rerouted [dict create]
    foreach reach {0.6 0.5 0.45} {
        if {![llength $left]} {
            break
        }
        lassign [route_trunk_sessions $round $left $reach trunk_lines via_lines] routed failed
        foreach name $routed {
            dict set rerouted $name 1
        }
        set file $eco_dir/trunks_$round.txt
        set out [open $file w]
        dict for {name line} $trunk_lines {
            if {[dict exists $rerouted $name]} {
                puts $out $line
            }
        }
        foreach line $via_lines {
            puts $out $line
        }
        puts $out [list end [dict size $rerouted]]
        close $out
        # pieces on the new wires, read in this session's block, which holds no other wires now
        eco_read_wires $block $file
        set left [lmap name $failed {$block findNet $name}]
        foreach name $routed {
            set net [$block findNet $name]
            if {[pieces_below_m6 $net $pin_reach]} {
                lappend left $net
            }
        }
    }
    set pieces 0
    foreach net $left {
        if {[dict exists $rerouted [$net getName]]} {
            incr pieces [pieces_below_m6 $net $pin_reach]
        } else {
            dict set touched [$net getName] $net
        }
    }
    puts "eco round $round: [dict size $rerouted] trunk nets routed again in trunk sessions,\
        [expr {[llength $trunks_again] - [dict size $rerouted]}] left to the signal route at violations,\
        $pieces pieces below M6 left on the others"
    if {[dict size $rerouted]} {
        set ::env(SKA_ECO_ROUTE_TRUNKS) $eco_dir/trunks_$round.txt
    }
}

# route
# Each mode runs to pass 24, as the detailed route stage does. route-9's incremental route, then limited to 8
# passes, left 164 violations, and a new round spends about 20 minutes on extraction, repair and global route
# before its router starts again at the first pass.
set nets [dict keys $touched]
set passes 24
if {$eco_reroute eq "full"} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
}
set violations [route_round $round $passes $nets $guides]
file delete $guides
puts "eco round $round: $violations router violations left"
set out [open $eco_dir/violations_$round.txt w]
puts $out $violations
close $out
puts [format "eco round %d: %.1f minutes, peak memory %.1f GB in this session" $round \
    [expr {([clock seconds] - $round_start) / 60.0}] [peak_memory]]
