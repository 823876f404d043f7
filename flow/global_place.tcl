# ska global placement

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/2_2_scan_swap.odb
set_padding
global_placement -density $place_density -routability_driven -timing_driven
check_constrained 1
save_stage $build_dir/3_1_global_place.odb
