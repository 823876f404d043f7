# ska detailed route of the clock trunk nets alone, before the signals

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_wires.tcl
source $flow_dir/trunk_route.tcl
source $project_dir/scripts/trunk_guides.tcl

# The routing sessions take the memory. This session only holds the database and the trunk wires between them,
# so it reads neither libraries nor constraints.
set stage_start [clock seconds]
read_db $build_dir/5_1_global_route.odb
file mkdir $build_dir/reports
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    error "5_1_global_route.odb holds no global route"
}
set dbu [$block getDbUnitsPerMicron]
set work_dir $build_dir/trunk_route
file mkdir $work_dir

# Route the given nets in a session of flow/detail_route_trunks_session.tcl, with the wires of all other trunk
# nets held, and write their new wires into the block. Returns the router's violation count.
proc route_trunk_session {name nets held_nets reach} {
    global work_dir block
    write_net_names $nets $work_dir/${name}_nets.txt
    set held_file ""
    if {[llength $held_nets]} {
        set held_file $work_dir/${name}_held.txt
        eco_write_wires $block [lmap net $held_nets {$net getName}] $held_file
    }
    set ::env(SKA_TRUNK_DATABASE) $::build_dir/5_1_global_route.odb
    set ::env(SKA_TRUNK_ROUTE) $work_dir/${name}_nets.txt
    set ::env(SKA_TRUNK_HELD) $held_file
    set ::env(SKA_TRUNK_REACH) $reach
    set ::env(SKA_TRUNK_WIRES) $work_dir/${name}_wires.txt
    set ::env(SKA_TRUNK_DRC) $::build_dir/reports/detail_route_trunks_${name}_drc.rpt
    set log $work_dir/$name.log
    file delete -force $::env(SKA_TRUNK_WIRES)
    if {[catch {exec openroad -exit -no_init -threads $::thread_count $::flow_dir/detail_route_trunks_session.tcl \
            > $log 2>@1} message]} {
        puts [exec tail -n 20 $log]
        error "trunk route: the routing session $name failed ($log): $message"
    }
    if {![regexp {trunk session: (\d+) wires written, (\d+) router violations, ([0-9.]+) minutes} [exec cat $log] -> \
            count violations minutes]} {
        error "trunk route: no result line in $log"
    }
    set written [eco_read_wires $block $::env(SKA_TRUNK_WIRES)]
    if {$written != [llength $nets]} {
        error "trunk route: session $name wrote $written wires for [llength $nets] nets"
    }
    puts "trunk route: session $name, [llength $nets] nets routed beside [llength $held_nets] held,\
        reach [expr {$reach > 0 ? "$reach um" : "open"}], $violations router violations, $minutes minutes"
    return $violations
}

# Nets of the given list that the router's violation report names
proc violation_nets {report nets} {
    set in [open $report]
    set text [read $in]
    close $in
    set named [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set named $name 1
    }
    set found {}
    foreach net $nets {
        if {[dict exists $named [$net getName]]} {
            lappend found $net
        }
    }
    return $found
}

# Write the wires of the named nets back from a file of eco_write_wires
proc restore_wires {file_name names} {
    set in [open $file_name]
    set lines [split [read $in] "\n"]
    close $in
    set keep [dict create]
    foreach name $names {
        dict set keep $name 1
    }
    set out [open $file_name.restore w]
    set count 0
    foreach line $lines {
        if {$line eq ""} {
            continue
        }
        switch -- [lindex $line 0] {
            net {
                if {[dict exists $keep [lindex $line 1]]} {
                    puts $out $line
                    incr count
                }
            }
            via {
                puts $out $line
            }
        }
    }
    puts $out [list end $count]
    close $out
    eco_read_wires $::block $file_name.restore
}

proc nets_with_pieces {nets} {
    set reach [expr {round($::clock_pin_access_length * $::dbu)}]
    set found {}
    set pieces 0
    foreach net $nets {
        set count [pieces_below_m6 $net $reach]
        if {$count} {
            lappend found $net
            incr pieces $count
        }
    }
    return [list $found $pieces]
}

# all trunks
# The trunk nets are those of the rule check (scripts/trunk_guides.tcl traces them as scripts/check_rules.tcl does).
set trunk_nets [lmap entry [trunk_guide_nets] {lindex $entry 0}]
set first_violations [route_trunk_session all $trunk_nets {} 0]
lassign [nets_with_pieces $trunk_nets] offenders pieces
puts "trunk route: all [llength $trunk_nets] trunk nets routed, $pieces pieces below M6 on [llength $offenders] nets"

# nets with pieces again, inside their pin windows
# The router takes the cheapest way between a pin and its trunk on M6 or M7, and a run on M2 to M5 saves the two
# vias up to M7 and back: M3 links between close pins of one net, M5 steps between tracks (runs/trunk-below-m6.rst).
# It has no layer range for single nets, so each net with such pieces is routed again with M2 to M5 blocked outside
# a window around each of its own pins, the rest of the trunks held. Nets routed in one session keep the windows of
# two of them and 0.1 um apart, so that none reaches another's windows. Where the 0.6 um windows of two pins of one
# net meet, a link between them can end a little past the rule's 1.2 um (5 on 7007917's global route), so the later
# rounds narrow the windows.
set window_reaches {0.6 0.5 0.45}
set round 1
set kept {}
while {[llength $offenders] && $round <= 3} {
    set window_reach [lindex $window_reaches $round-1]
    set window_separation [expr {round((2 * $window_reach + 0.1) * $dbu)}]
    set groups [separate_nets [lmap net $offenders {expr {$net in $kept ? [continue] : $net}}] $window_separation]
    if {![llength $groups]} {
        break
    }
    puts "trunk route: round $round, [llength $offenders] nets in [llength $groups] groups"
    set index 1
    foreach group $groups {
        foreach net $group {
            set in_group($net) 1
        }
        set held_nets {}
        foreach net $trunk_nets {
            if {![info exists in_group($net)]} {
                lappend held_nets $net
            }
        }
        array unset in_group
        set previous $work_dir/round${round}_${index}_previous.txt
        eco_write_wires $block [lmap net $group {$net getName}] $previous
        if {[route_trunk_session round${round}_$index $group $held_nets $window_reach]} {
            # A pin that needs more room than its windows keeps the wire it had, with its pieces.
            set report $build_dir/reports/detail_route_trunks_round${round}_${index}_drc.rpt
            set failed [violation_nets $report $group]
            restore_wires $previous [lmap net $failed {$net getName}]
            lappend kept {*}$failed
            puts "trunk route: [llength $failed] nets at violations keep their earlier wires:\
                [lmap net $failed {$net getName}]"
        }
        incr index
    }
    lassign [nets_with_pieces $trunk_nets] offenders pieces
    puts "trunk route: after round $round, $pieces pieces below M6 on [llength $offenders] nets"
    incr round
}
foreach net $offenders {
    puts "  [$net getName]: [pieces_below_m6 $net [expr {round($clock_pin_access_length * $dbu)}]] pieces"
}

set written [eco_write_wires $block [lmap net $trunk_nets {$net getName}] $build_dir/5_2_trunk_wires.txt]
puts [format "trunk route: %d trunk wires, %d router violations in the first session, %d nets kept at violations of\
    their windows, %.1f minutes" $written $first_violations [llength $kept] [expr {([clock seconds] - $stage_start) / 60.0}]]
save_stage $build_dir/5_2_trunk_route.odb
