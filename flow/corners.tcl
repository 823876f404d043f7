# timing scenes for the stages that time SS and FF

# open_stage with one scene for each corner named (ss, ff). The FF files are the SS files of the same groups and
# threshold voltages, and the SRAMs' typical view serves every scene. Scenes have to exist before set_layer_rc,
# which stops on an assertion for a scene defined after it.
proc open_corner_stage {odb corners} {
    read_slow_libraries
    if {"ff" in $corners} {
        foreach lib [get_libs *] {
            set file [get_property $lib filename]
            if {[string match *_SS_* [file tail $file]]} {
                read_liberty [file join [file dirname $file] [string map {_SS_ _FF_} [file tail $file]]]
            }
        }
    }
    read_db $odb
    foreach corner $corners {
        set names {}
        foreach lib [get_libs *] {
            set file [file tail [get_property $lib filename]]
            if {[string match *_[string toupper $corner]_* $file] || [string match fakeram* $file]} {
                lappend names [get_name $lib]
            }
        }
        define_scene $corner -mode [sta::cmd_mode_name] -liberty $names
        puts "scene $corner: [llength $names] libraries"
    }
    set_dont_use $::env(DONT_USE_CELLS)
    read_constraints
    set_layer_parasitics
}

# Worst slack and total negative slack for each scene, setup and hold, in ps
proc report_scene_slacks {label} {
    foreach scene [sta::get_scenes] {
        set scene_object [sta::find_scene $scene]
        foreach side {max min} {
            puts [format "%s %s %s: worst slack %.1f ps, tns %.1f ps" $label $scene \
                [dict get {max setup min hold} $side] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
        }
    }
}
