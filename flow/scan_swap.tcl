# ska scan swap: every flop becomes a scan flop of the same drive and threshold

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's SDFH cells have QN only, like the DFFHQN cells that synthesis maps to, so the logic is unchanged.
# They have no reset pins, which is why the RTL resets every flop synchronously.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match {ICG*} $master_name] || ![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "[$inst getName] is a $master_name, which has no scan flop"
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect
check_supplies
check_constrained 1

set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * double([$core_box dy])}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
puts [format "scan swap: utilisation %.1f%% with scan flops and taps" [expr {100 * $used / $core_area}]]

save_stage $build_dir/2_2_scan_swap.odb
