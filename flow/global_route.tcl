# ska global route, antenna check and timing repair on global-route parasitics

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/global_route_common.tcl

# The SDC's port budgets count from the mean clock arrival once the tree is built.
set clock_tree_built 1
open_corner_stage $build_dir/4_cts.odb {ss ff}
set_padding
file mkdir $build_dir/reports

# Legalise what a repair moved or added, route again only the nets that changed, and stop on new overflow.
proc reroute_changes {step} {
    global_route -start_incremental
    detailed_placement
    set overflow [route_overflow -end_incremental \
        -congestion_report_file $::build_dir/reports/global_route_congestion_$step.rpt]
    puts "global route after $step: total overflow $overflow"
    if {$overflow > 0} {
        error "global route overflows by $overflow after $step"
    }
}

# layers and clock trunks on M6 and M7 (flow/global_route_common.tcl)
set_global_route_layers

# clock cells clear of blocked rows and columns
# The tree stage clears the tree cells of the blocked spans before it balances the tree (see
# place_clock_cells_clear_of_spans), so this step finds only the few it left. Here no legalising follows, so a
# cell takes a free gap within a few microns or stays, and a cell that has no gap with three free tracks settles
# for a row or column with one or two.
place_clock_cells_clear_of_spans
set stranded [place_clock_cells_clear_of_spans 1]
puts "clock cells: [llength [clock_cells_in_blocked_spans]] with pins in rows or columns of under 3 free tracks,\
    [llength $stranded] of them with none"
foreach inst $stranded {
    puts "  [$inst getName]"
}

# trunks first, then every other net around them (flow/global_route_common.tcl)
route_trunks_first $build_dir/reports/global_route

# electrical repair
estimate_parasitics -global_routing
repair_design
reroute_changes repair_design

# timing repair
# Setup is repaired at SS on every endpoint under the margin. With the worst endpoint alone (-repair_tns 0) the
# repair stopped at -29.2 ps on route-6's placement with the tree of clock-spans, 98 endpoints failing. Hold is not
# repaired here. The estimate now times the trunks on their own routes, but on route-4's tree it still leaves
# about 19,900 endpoints under the 25 ps hold margin, most of them scan inputs, and in route-4's first global route
# hold repair spent an hour on such a set. Hold is repaired at the tree stage, on the trunk layers' estimate, and
# after detailed routing by the ECO stage, on extracted wires.
estimate_parasitics -global_routing
# With the fitted wire capacitance, the routed worst paths of route-2 still read up to 61 ps (27 ps on average)
# worse than this estimate, so the repair keeps a margin.
repair_timing -setup -repair_tns 100 -skip_last_gasp -setup_margin $route_setup_margin
reroute_changes repair_timing

# second setup repair
# The repair times the nets it changes on its own estimate until they are routed again. In a trial on route-6's
# placement it ended at +40.4 ps, and once the changed nets were routed, a d1_key fan-out net read 94 ps of wire
# delay to one load and setup read -19.4 ps. So the repair runs again on the routed changes.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_last_gasp -setup_margin $route_setup_margin
reroute_changes repair_timing_again

# antennas
# The kit's technology LEF has no antenna rules and its library no diode cell (GRT-0246), so both steps find
# nothing today. They stay, so that rules added to the LEF get repaired and checked here.
repair_antennas -iterations 3
set antenna_nets [check_antennas -report_file $build_dir/reports/global_route_antennas.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules after repair"
}

global_connect
check_placement -verbose
check_constrained

# trunk guides
source $project_dir/scripts/trunk_guides.tcl
trunk_guide_report $build_dir/reports/global_route_trunk_guides.rpt

# reports
estimate_parasitics -global_routing
set report $build_dir/reports/global_route_timing.rpt
report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 > $report
report_checks -scenes ss -path_delay min -digits 1 >> $report
report_checks -scenes ff -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
report_scene_slacks "global route"
puts "setup violations: [sta::endpoint_violation_count max], hold violations: [sta::endpoint_violation_count min]"
report_design_area
save_stage $build_dir/5_1_global_route.odb
