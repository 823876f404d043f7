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

# trunks held
# The trunk nets come routed from their own stage (flow/detail_route_trunks.tcl), the only nets with wires here.
# Routed with the signals, the router's repair passes took them off their guides and gave them M2 to M5 links and
# jogs again (492 pieces below M6 on 7007917, runs/trunk-below-m6.rst), so here it sees them as fixed metal.
set trunk_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend trunk_nets $net
    }
}
set held_file $build_dir/reports/detail_route_held_wires.txt
eco_write_wires $block [lmap net $trunk_nets {$net getName}] $held_file
set held [hold_wires $trunk_nets]
puts "detail route: [llength $held] trunk nets held"

# The router runs at the flow's thread count; at eight threads it took 22 to 24 GB on this design (route-2).
set_thread_count $thread_count
# This OpenROAD takes the layer range from set_routing_layers (its own layer options stop with DRT-0509).
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
# The router stops at its fifteenth pass (0 to 14) at the latest. On this design a pass took 20 to 24 minutes
# while tens of thousands of violations were left (route-1's trial), so an open-ended route could outlast a working
# session. What is left is counted below, and sign-off's routing and DRC checks report it.
set last_pass 14
detailed_route -droute_end_iter $last_pass -output_drc $build_dir/reports/detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detail route: $violations violations"

# trunks released
release_wires $held
set restored [eco_read_wires $block $held_file]
puts "detail route: $restored trunk wires restored"

check_antennas -report_file $build_dir/reports/detail_route_antennas.rpt
report_design_area
save_stage $build_dir/5_2_detail_route.odb
