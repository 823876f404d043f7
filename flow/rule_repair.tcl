# ska rule repair: the router once more over the closed design, with the clock trunks as regular wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/trunk_route.tcl
source $flow_dir/access_points.tcl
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

# pin access catalog
# The closure's database holds the last route's catalog, on which the router's write-back has stopped before
# (flow/eco_droute.tcl).
wipe_access_points $block

# route
# Given a wire on every net, the router routes none again in its first pass and only counts. The later passes
# take the nets at its violations.
set_thread_count $thread_count
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
set start [clock seconds]
detailed_route -droute_end_iter 24 -output_drc $build_dir/reports/rule_repair_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts [format "rule repair: %d router violations left, %.1f minutes" $violations \
    [expr {([clock seconds] - $start) / 60.0}]]

# trunk pieces after
# The passes may take a trunk net off M6 and M7 beside a pin. Nets with more pieces than before are listed for
# the rule check.
set moved {}
set pieces_after 0
foreach net $trunk_nets {
    set count [pieces_below_m6 $net $reach]
    incr pieces_after $count
    if {$count > [dict get $pieces_before [$net getName]]} {
        lappend moved "[$net getName] [dict get $pieces_before [$net getName]] to $count"
    }
}
puts "rule repair: $pieces_after trunk pieces below M6 after, [llength $moved] trunk nets with more than before"
foreach line $moved {
    puts "  $line"
}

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
