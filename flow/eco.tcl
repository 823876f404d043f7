# ska timing ECO on the routed database: repair on extracted parasitics, then route only what changed
#
# First version, not in the make chain. Its one run on route-2 (runs/route-2.rst) changed or moved 42,520 cells in
# repair and legalising, so that 76,563 nets would have been routed again, and was stopped before its detailed
# route. The next version holds the unchanged cells in place and repairs the worst paths only.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set clock_tree_built 1
open_corner_stage $build_dir/5_2_detail_route.odb {ss ff}
set_padding
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc extract_both {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/eco_$label.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::build_dir/eco_$label.spef
    }
}

# The cells as routed: master and place of each, so that we know afterwards which nets lost their wires' ends.
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

extract_both before
report_scene_slacks "eco before"
puts "setup violations: [sta::endpoint_violation_count max], hold violations: [sta::endpoint_violation_count min]"
set before [cell_states]

# repair
# Setup at SS and hold at SS and FF, on the routed parasitics. The tree's cells stay where they are.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 1} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "hold repair: stopped at its limit of 1% of the cells in buffers"
}
detailed_placement
optimize_mirroring

# Every net of a cell that is new, resized, moved or flipped loses its wires, and the router takes it again.
set after [cell_states]
set touched [dict create]
set changed 0
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set removed 0
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
# Nets whose driver or loads were removed have lost ends as well; their wires are redone too.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: %d cells changed or added, %d removed, %d nets to route again" \
    $changed $removed [dict size $touched]]
global_route -end_incremental
global_connect

set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
detailed_route -droute_end_iter 14 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
puts "eco detail route: [drt::detailed_route_num_drvs] violations"

extract_both after
report_scene_slacks "eco after"
puts "setup violations: [sta::endpoint_violation_count max], hold violations: [sta::endpoint_violation_count min]"
check_placement -verbose
check_supplies
report_design_area
save_stage $build_dir/5_3_eco.odb
