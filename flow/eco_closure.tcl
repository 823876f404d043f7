# ska closure ECO: up to two rounds of flow/eco.tcl on the ECO stage's routed database, whose setup repair adds no cell
#
# The ECO stage's rounds repair setup, hold, slew, capacitance and fanout on the extracted parasitics, and time the
# nets of the cells that they add on the placement's estimate. On route-10 the setup repair of each round read the
# design as met on that estimate, and the routed wires of the buffers that the round had added put the directory key
# fan-out 44.8 ps short (runs/route-10.rst). This stage runs the same round once or twice more on the ECO's result,
# with the setup repair limited to moves that add no cell (Vt swaps, sizing, pin swaps and the removal of buffers),
# so that what it changes is timed on extracted wires, and routes again the nets at the ECO's leftover router
# violations. Its hold, slew, capacitance and fanout repairs are the ECO's.
#
# Make (flow/route.mk, closure) gives it a build folder of its own (SKA_BUILD) whose 5_2_detail_route.odb is the
# ECO's result and whose reports/detail_route_drc.rpt is the ECO's last router report, and it writes that
# folder's 5_3_eco.odb.

source [file join [file dirname [info script]] common.tcl]

# two rounds
# On route-13 the first closure round cleared three of the ECO's four router violations, but the 155 nets that it
# routed again near them came back longer, and 35 pins went over the slew limit at SS. A second round buffered
# them on their extracted wires and took that to 14 pins, with hold at FF met (runs/route-13.rst).
if {![info exists ::env(SKA_ECO_ROUNDS)]} {
    set ::env(SKA_ECO_ROUNDS) 2
}

rename repair_timing repair_timing_with_all_moves
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -skip_buffering -skip_gate_cloning
        puts "closure: repair_timing $args"
    }
    repair_timing_with_all_moves {*}$args
}

source $flow_dir/eco.tcl
