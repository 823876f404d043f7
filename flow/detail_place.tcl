# ska detailed placement and the placed timing report

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/3_3_repair.odb
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constrained

file mkdir $build_dir/reports
report_timing_summary $build_dir/reports/place_timing.rpt
report_design_area
save_stage $build_dir/3_place.odb
write_def $build_dir/3_place.def
