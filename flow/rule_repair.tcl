# ska rule repair: the router once more over the closed design, with the clock trunks as regular wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/trunk_route.tcl
source $flow_dir/access_points.tcl
source $flow_dir/eco_wires.tcl
source $project_dir/scripts/trunk_guides.tcl

read_db $build_dir/5_4_closure.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

# held trunks
# The detailed route stage and every ECO round route the signals with the trunk wires held as special wires, and
# the router's count leaves out the end-of-line and corner rules against held wires. route-13's detailed route read
# 0 violations, and sign-off found 758 between a signal and a trunk wire (runs/route-13.rst). Here every wire stays
# and nothing is held, so the router's first pass counts those violations, and the passes after it route again the
# nets at them, trunks included.
set trunk_nets [lmap entry [trunk_guide_nets] {lindex $entry 0}]
set reach [expr {round($clock_pin_access_length * [$block getDbUnitsPerMicron])}]
set pieces_before [dict create]
foreach net $trunk_nets {
    dict set pieces_before [$net getName] [pieces_below_m6 $net $reach]
}
puts "rule repair: [llength $trunk_nets] trunk nets, [tcl::mathop::+ 0 {*}[dict values $pieces_before]] pieces below M6\
    before"

# Signal nets with a wire on the same layer within margin (dbu) of the given shapes ({layer x1 y1 x2 y2}), found
# through a grid of bin (dbu) squares
proc signal_nets_beside {block shapes margin skip} {
    set bin 2000
    set boxes [dict create]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
            for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
                dict lappend boxes $layer,$bx,$by $box
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]
                || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        foreach shape [trunk_wire_shapes [$net getWire]] {
            lassign $shape layer x1 y1 x2 y2
            for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
                    if {![dict exists $boxes $layer,$bx,$by]} {
                        continue
                    }
                    foreach box [dict get $boxes $layer,$bx,$by] {
                        lassign $box bx1 by1 bx2 by2
                        if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# The given nets' lines of a wire file, with its via lines, into a new file
proc select_wires {in_file names out_file} {
    set in [open $in_file]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $out_file w]
    set count 0
    foreach line $lines {
        switch -- [lindex $line 0] {
            net {
                if {[lindex $line 1] in $names} {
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
}

# route
# Given a wire on every net, the router routes none again in its first pass and only counts. The later passes
# take the nets at its violations, trunks too, and on route-13 they took two trunk nets off M6 and M7 beside a
# pin. Such a net gets its wire from before the pass back, the signal nets beside that wire lose theirs, and the
# router runs again, so that the signals go round the trunk. Each run repeats the pin access and the first pass
# over the whole design (10 of the first run's 17 minutes on route-13's closure result).
set_thread_count $thread_count
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
set trunk_names [lmap net $trunk_nets {$net getName}]
set trunk_lookup [dict create]
foreach name $trunk_names {
    dict set trunk_lookup $name 1
}
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set last_run 3
for {set run 1} {$run <= $last_run} {incr run} {
    set before_file $build_dir/reports/rule_repair_trunks_$run.txt
    eco_write_wires $block $trunk_names $before_file
    set pieces_start [dict create]
    foreach net $trunk_nets {
        dict set pieces_start [$net getName] [pieces_below_m6 $net $reach]
    }

    # pin access catalog
    # A database that a route has written holds the router's catalog, on which its write-back has stopped before
    # (flow/eco_droute.tcl).
    wipe_access_points $block
    set start [clock seconds]
    detailed_route -droute_end_iter 24 -output_drc $build_dir/reports/rule_repair_drc_$run.rpt -drc_report_iter_step 1 \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts [format "rule repair, run %d: %d router violations left, %.1f minutes" $run $violations \
        [expr {([clock seconds] - $start) / 60.0}]]

    set moved {}
    foreach net $trunk_nets {
        set count [pieces_below_m6 $net $reach]
        if {$count > [dict get $pieces_start [$net getName]]} {
            lappend moved [$net getName]
            puts "  [$net getName]: [dict get $pieces_start [$net getName]] to $count pieces below M6"
        }
    }
    puts "rule repair, run $run: [llength $moved] trunk nets with more pieces below M6 than before"
    if {![llength $moved] || $run == $last_run} {
        break
    }

    # moved trunks back
    set restore_file $build_dir/reports/rule_repair_restore_$run.txt
    select_wires $before_file $moved $restore_file
    eco_read_wires $block $restore_file
    set shapes {}
    foreach name $moved {
        lappend shapes {*}[trunk_wire_shapes [[$block findNet $name] getWire]]
    }
    set beside [signal_nets_beside $block $shapes $margin $trunk_lookup]
    foreach net $beside {
        odb::dbWire_destroy [$net getWire]
    }
    puts "rule repair, run $run: [llength $moved] trunk nets back to their wires, [llength $beside] signal nets beside\
        them routed again"
}

set pieces_after 0
foreach net $trunk_nets {
    incr pieces_after [pieces_below_m6 $net $reach]
}
puts "rule repair: $pieces_after trunk pieces below M6 after"

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "rule repair: $unrouted nets with two or more pins have no wire"
}

check_antennas -report_file $build_dir/reports/rule_repair_antennas.rpt
save_stage $build_dir/5_5_rule_repair.odb
