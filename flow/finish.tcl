# ska fill, final database and files, extraction and the final timing report

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# The SDC is read once the routed parasitics are in, so that its port budgets count from the routed clock.
set clock_tree_built 1
open_corner_stage $build_dir/5_5_rule_repair.odb {ss ff} 0
set block [ord::get_db_block]

# fill
# Plain fillers only. Decap cells placed after routing can break the spacing to the wires above them.
set fillers {}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# final database and files
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v

# parasitics
# The kit has one set of extraction rules, so both corners get the same parasitics. Each still has its own file,
# which the views and the report read by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $build_dir/final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
read_constraints
write_sdc -no_timestamp $build_dir/final.sdc

# final timing, SS setup and SS and FF hold
file mkdir $build_dir/reports
set report $build_dir/reports/final_timing.rpt
report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 > $report
report_checks -scenes ss -path_delay max -group_path_count 1 -digits 1 >> $report
report_checks -scenes ss -path_delay min -digits 1 >> $report
report_checks -scenes ff -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
# slack of each scene in ps (route-2's report printed seconds as ps, so every line read 0.0)
report_scene_slacks "final"
puts "setup violations: [sta::endpoint_violation_count max], hold violations: [sta::endpoint_violation_count min]"
report_clock_skew -digits 1
report_design_area
