# ska timing model of one corner (SKA_CORNER ss or ff), and at ss the abstract LEF

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set corner $::env(SKA_CORNER)
if {$corner ni {ss ff}} {
    error "SKA_CORNER is '$corner', not ss or ff"
}

# The model would count the SDC's driving cell into every arc from an input port, the clock's too, and the parent
# times its own drivers. So this session reads the SDC with set_driving_cell doing nothing.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

set clock_tree_built 1
open_corner_stage $build_dir/final.odb $corner
read_spef -corner $corner $build_dir/final_$corner.spef
set_clock_latency -source 0 [all_clocks]

file mkdir $build_dir/views
write_timing_model -scene $corner -library_name ska_$corner -cell_name ska $build_dir/views/ska_$corner.lib

# abstract
# The feedthrough groups are routing obstructions in our database, and the parent routes across the block in
# them. We remove them from this session's copy so that the abstract leaves the groups open.
if {$corner eq "ss"} {
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] in $feedthrough_layers} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "abstract: $removed feedthrough obstructions left out"
    write_abstract_lef $build_dir/views/ska.lef
}
