# ska trial of the detailed route's held trunks in one region: the signal nets with all pins in it are routed around
# every trunk wire of the trunk route stage's database, and each trunk wire is compared with its copy from before
# usage: HOLD_DATABASE=5_2_trunk_route.odb HOLD_REGION="x1 y1 x2 y2" (dbu) HOLD_OUT=prefix \
#     openroad -exit -no_init -threads 4 scripts/trunk_hold_region.tcl

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/eco_wires.tcl
source $flow_dir/trunk_route.tcl

read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
lassign $::env(HOLD_REGION) rx1 ry1 rx2 ry2

# trunks and signals
set trunk_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend trunk_nets $net
    }
}
set before [dict create]
foreach net $trunk_nets {
    dict set before [$net getName] [eco_wire_steps [$net getWire]]
}
set signals {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [net_pin_boxes $net]
    if {[llength $boxes] < 2} {
        continue
    }
    set inside 1
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < $rx1 || $y1 < $ry1 || $x2 > $rx2 || $y2 > $ry2} {
            set inside 0
            break
        }
    }
    if {$inside} {
        lappend signals $net
    }
}

# route
set held_file $::env(HOLD_OUT)_held.txt
eco_write_wires $block [lmap net $trunk_nets {$net getName}] $held_file
set held [hold_wires $trunk_nets]
set set_aside [set_aside_other_nets $signals]
lassign [thin_rail_vias $signals 16 500] arrays cuts
puts "hold trial: [llength $held] trunks held, [llength $signals] signal nets routed in $::env(HOLD_REGION),\
    [llength $set_aside] set aside, $cuts rail cuts kept"
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
detailed_route -droute_end_iter 14 -output_drc $::env(HOLD_OUT)_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
release_wires $held
eco_read_wires $block $held_file

# compare
set changed 0
foreach net $trunk_nets {
    if {[eco_wire_steps [$net getWire]] ne [dict get $before [$net getName]]} {
        incr changed
    }
}
set unrouted 0
foreach net $signals {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set reach [expr {round($clock_pin_access_length * [$block getDbUnitsPerMicron])}]
set pieces 0
foreach net $trunk_nets {
    incr pieces [pieces_below_m6 $net $reach]
}
puts "hold trial: $violations router violations, $unrouted signal nets without wire, $changed trunk wires changed,\
    $pieces trunk pieces below M6"
