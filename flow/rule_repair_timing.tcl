# ska rule repair, timing of one routed run: a child session of flow/rule_repair.tcl
#
# It reads the run's database, lists the signal nets near the router's leftover violations, extracts the wires and
# times SS and FF. It writes the edits for the next run (SKA_RULE_EDITS_OUT) and the SPEF that the next run's hold
# repair reads (SKA_RULE_SPEF), and saves no database, since the extraction rewrites the wires that it reads.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunk_route.tcl
source $project_dir/scripts/trunk_guides.tcl

set clock_tree_built 1
open_corner_stage $::env(SKA_RULE_ROUTED) {ss ff} 0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set edits {}

# nets near leftover violations
# Routing only a short's own two nets again moved route-10's leftover shorts to other neighbours on the same
# crowded tracks (flow/eco.tcl), so every signal net with a wire within the ring of a violation, on its layer or
# the routing layers next to it, loses its wire. The ring is a micron after the first run and a micron wider
# after each later one, so that a violation that stays gets more room. Clock nets and trunks keep their wires.
set ring $::env(SKA_RULE_RING)
set tech [ord::get_db_tech]
set boxes {}
set in [open $::env(SKA_RULE_DRC)]
foreach line [split [read $in] "\n"] {
    if {![string match "*bbox*" $line]} {
        continue
    }
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> \
            x1 y1 x2 y2 layer_name]} {
        error "rule repair: unparsed violation box in $::env(SKA_RULE_DRC): $line"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "rule repair: unknown layer $layer_name in $::env(SKA_RULE_DRC)"
    }
    set level [$layer getRoutingLevel]
    set levels [list [expr {$level - 1}] $level [expr {$level + 1}]]
    if {$level == 0} {
        set upper [[$layer getUpperLayer] getRoutingLevel]
        set levels [list [expr {$upper - 1}] $upper]
    }
    lappend boxes [list [expr {round(($x1 - $ring) * $micron)}] [expr {round(($y1 - $ring) * $micron)}] \
        [expr {round(($x2 + $ring) * $micron)}] [expr {round(($y2 + $ring) * $micron)}] $levels]
}
close $in
set skip [dict create]
foreach entry [trunk_guide_nets] {
    dict set skip [[lindex $entry 0] getName] 1
}
set near 0
foreach net [$block getNets] {
    if {![llength $boxes] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
            || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set hit 0
    foreach shape [trunk_wire_shapes [$net getWire]] {
        lassign $shape layer_name x1 y1 x2 y2
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2 levels
            if {$level in $levels && $x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} {
                set hit 1
                break
            }
        }
        if {$hit} {
            break
        }
    }
    if {$hit} {
        lappend edits [list unroute [$net getName]]
        incr near
    }
}
puts "rule repair timing: [llength $boxes] leftover router violations, $near signal nets within $ring um of them"

# parasitics
# The kit has one set of extraction rules, so both scenes read the same SPEF, as in the finish stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(SKA_RULE_SPEF)
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
read_constraints
report_scene_slacks "rule repair timing"

# hold
# The router's later passes move wires that the closure timed, and on one run they left a flop to SRAM write data
# path 0.4 ps short at FF. Where an endpoint at SS or FF is under the floor, the next run repairs every endpoint
# under the margin.
set hold_floor $::env(SKA_RULE_HOLD_FLOOR)
set hold_margin $::env(SKA_RULE_HOLD_MARGIN)
set endpoints [dict create]
foreach scene {ff ss} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [[$path_end path] pin]]
        set slack [get_property $path_end slack]
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
            dict set endpoints $name $slack
        }
    }
}
set worst [lsort -real -index 1 [lmap {name slack} $endpoints {list $name $slack}]]
foreach entry [lrange $worst 0 9] {
    puts [format "rule repair timing: hold %.2f ps at %s" [lindex $entry 1] [lindex $entry 0]]
}
set under_floor 0
foreach entry $worst {
    if {[lindex $entry 1] < $hold_floor} {
        incr under_floor
    }
}
if {$under_floor} {
    lappend edits [list hold_repair $hold_margin]
}

set out [open $::env(SKA_RULE_EDITS_OUT) w]
foreach edit $edits {
    puts $out $edit
}
close $out
puts "rule repair timing: [dict size $endpoints] hold endpoints under the margin of $hold_margin ps"
puts "rule repair timing: [llength $edits] edits, $near nets to route again, $under_floor hold endpoints under the\
    floor of $hold_floor ps"
