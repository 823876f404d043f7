# Copy of a database with two in five standard cells swapped to SLVT, over the 32% limit
# usage: PLANT_DATABASE=in.odb PLANT_OUTPUT=build/.../plant.odb openroad -exit -no_init tests/cases/vt_share_plant.tcl

read_db $::env(PLANT_DATABASE)
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base] || [string match TAPCELL* $name]} {
        continue
    }
    incr index
    if {$index % 5 >= 2} {
        continue
    }
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "vt_share_plant: $swapped cells swapped to SLVT"

file mkdir [file dirname $::env(PLANT_OUTPUT)]
write_db $::env(PLANT_OUTPUT)
