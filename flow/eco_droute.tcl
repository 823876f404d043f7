# ska ECO round's detailed route, a child session of flow/eco.tcl

source [file join [file dirname [info script]] common.tcl]

read_db $::env(SKA_ECO_ROUTE_IN)
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]

# The router keeps the wires that it finds in the database and routes the nets without wires on their guides.
detailed_route -droute_end_iter $::env(SKA_ECO_ROUTE_PASSES) -output_drc $::env(SKA_ECO_ROUTE_DRC) \
    -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "eco route: $unrouted nets with two or more pins have no wire"
}
puts "eco route: $violations router violations"
save_stage $::env(SKA_ECO_ROUTE_OUT)
