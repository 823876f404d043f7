# ska trial global route of the placed database, for its congestion only; nothing is saved

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/3_place.odb
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
set_global_routing_layer_adjustment M2-[lindex $signal_layers 1] 0.25
file mkdir $build_dir/reports
# A few rounds are enough to read the overflow. The full fifty took over two minutes each at this size.
global_route -allow_congestion -congestion_iterations 3 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
