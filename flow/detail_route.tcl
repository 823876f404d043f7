# ska detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_wires.tcl
source $flow_dir/trunk_route.tcl

set clock_tree_built 1
open_stage $build_dir/5_2_trunk_route.odb
if {![grt::have_routes]} {
    error "5_2_trunk_route.odb holds no global route"
}
file mkdir $build_dir/reports
set block [ord::get_db_block]

# held trunks
# The trunk route stage wired the clock trunks alone, on M6 and M7 but at their pins. The router keeps them as
# fixed metal while the signals route, since a repair pass would otherwise route them again on any layer
# (runs/trunk-below-m6.rst).
set trunk_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend trunk_nets $net
    }
}
if {![llength $trunk_nets]} {
    error "5_2_trunk_route.odb holds no trunk wires"
}
set trunk_file $build_dir/reports/detail_route_trunk_wires.txt
eco_write_wires $block [lmap net $trunk_nets {$net getName}] $trunk_file
set held [hold_wires $trunk_nets]
puts "detail route: [llength $held] trunk nets held"

# The router runs at the flow's thread count; at eight threads it took 22 to 24 GB on this design (route-2).
set_thread_count $thread_count
# This OpenROAD takes the layer range from set_routing_layers (its own layer options stop with DRT-0509).
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
# The router stops at its 25th pass (0 to 24) at the latest. A pass took 20 to 24 minutes while tens of thousands
# of violations were left (route-1's trial), but about two minutes with a few dozen, and route-7's ECO route
# stopped at pass 14 with two shorts left after its pass 13 had gone from 35 to 2.
set last_pass 24
detailed_route -droute_end_iter $last_pass -output_drc $build_dir/reports/detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detail route: $violations violations"

release_wires $held
eco_read_wires $block $trunk_file
set reach [expr {round($clock_pin_access_length * [$block getDbUnitsPerMicron])}]
set pieces 0
foreach net $trunk_nets {
    incr pieces [pieces_below_m6 $net $reach]
}
puts "detail route: [llength $trunk_nets] trunk wires written back, $pieces trunk pieces below M6"

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "detail route: $unrouted nets with two or more pins have no wire"
}

check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt
report_design_area
save_stage $build_dir/5_2_detail_route.odb
