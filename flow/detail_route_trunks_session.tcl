# ska trunk routing session, run by flow/detail_route_trunks.tcl as a separate process: routes the named trunk
# nets alone, with the wires of other trunk nets held, and writes the new wires to a file
#
# Inputs from the environment: SKA_TRUNK_DATABASE (the global route), SKA_TRUNK_ROUTE (names of the nets to route,
# one a line), SKA_TRUNK_HELD (wires of trunk nets to hold, or empty), SKA_TRUNK_REACH (um around each routed pin
# that M2 to M5 stay open, or 0 for no blockages), SKA_TRUNK_WIRES (the output) and SKA_TRUNK_DRC (the router's
# violation report).

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_wires.tcl
source $flow_dir/trunk_route.tcl

set start [clock seconds]
read_db $::env(SKA_TRUNK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [read_net_names $block $::env(SKA_TRUNK_ROUTE)]

# held trunks
set held {}
if {$::env(SKA_TRUNK_HELD) ne ""} {
    eco_read_wires $block $::env(SKA_TRUNK_HELD)
    set held_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend held_nets $net
        }
    }
    set held [hold_wires $held_nets]
}

# other nets and rail vias
set set_aside [set_aside_other_nets $routed]
lassign [thin_rail_vias $routed 16 [expr {round(0.5 * $dbu)}]] arrays cuts
puts "trunk session: [llength $routed] nets to route, [llength $held] held, [llength $set_aside] set aside;\
    $arrays rail via arrays cut, $cuts cuts kept near the routed pins"

# pin windows
set reach [expr {round($::env(SKA_TRUNK_REACH) * $dbu)}]
if {$reach > 0} {
    set count [block_outside_pins $routed $reach {M2 M3 M4 M5}]
    puts "trunk session: $count blockages on each of M2 to M5 outside $::env(SKA_TRUNK_REACH) um of the routed pins"
}

# route
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
detailed_route -droute_end_iter 14 -output_drc $::env(SKA_TRUNK_DRC) -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

set unrouted {}
foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "trunk session: [llength $unrouted] nets have no wire after the route: [lrange $unrouted 0 9]"
}
set written [eco_write_wires $block [lmap net $routed {$net getName}] $::env(SKA_TRUNK_WIRES)]
puts [format "trunk session: %d wires written, %d router violations, %.1f minutes" $written $violations \
    [expr {([clock seconds] - $start) / 60.0}]]
