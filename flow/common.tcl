# setup common to the ska flow stages

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl

set build_dir build/flow
if {[info exists ::env(SKA_BUILD)]} {
    set build_dir $::env(SKA_BUILD)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
if {[info exists ::env(SKA_THREADS)]} {
    set thread_count $::env(SKA_THREADS)
}
set_thread_count $thread_count

# Liberty at SS, the sign-off setup corner
proc read_slow_libraries {} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt {RVT LVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
        }
    }
    foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
}

# Read the SDC and stop on any warning, since a name that matches nothing only warns.
proc read_constraints {} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $::project_dir/constraints/ska.sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "ska.sdc: $message"
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
    if {$warnings} {
        error "ska.sdc: $warnings warnings while reading, see above"
    }
}

proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The platform's layer values were fitted on smaller designs (aes, ibex and others). With the kit's extraction
    # rules, route-2's nets of 20 um and longer carry 12 to 31% more capacitance per um (fitted per layer on 21,078
    # nets), and the global route estimate read its worst paths about 100 ps too fast. So the estimates get the
    # fitted capacitance, and the placement estimate's wire the mean ratio of 1.18. Resistance stays the platform's.
    foreach {layer resistance capacitance} {M2 4.62311E-02 0.2089 M3 3.63251E-02 0.1800 M4 2.03083E-02 0.2200
            M5 1.93005E-02 0.1927 M6 1.18619E-02 0.2306 M7 1.25311E-02 0.1832} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.2045
    set_wire_rc -clock -resistance 5.13971E-02 -capacitance 0.1706
    # M8 and M9 carry only supply. They need a resistance for the grid checks, which stop (PSM-0021) without one.
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
}

proc open_stage {odb} {
    read_slow_libraries
    read_db $odb
    set_dont_use $::env(DONT_USE_CELLS)
    read_constraints
    set_layer_parasitics
}

proc save_stage {odb} {
    file mkdir [file dirname $odb]
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}

# Every endpoint and input needs a clock, or a set_max_delay that bounds it (the resets). Scan inputs that are
# not stitched yet are counted apart, and only the stages before the stitch pass allow them.
proc check_constrained {{unstitched_allowed 0}} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    set unbounded {}
    set unstitched 0
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|input ports? missing set_input_delay)} $line]} {
            set listing 1
            continue
        }
        if {[regexp {^Warning:} $line]} {
            lappend unbounded "check_setup: $line"
            set listing 0
            continue
        }
        if {!$listing || [string trim $line] eq ""} {
            continue
        }
        set name [string trim $line]
        set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
        set objects [get_pins -quiet $pattern]
        if {[llength $objects] && [string match */SI $name] && [[sta::sta_to_db_pin [sta::find_pin $name]] getNet] eq "NULL"} {
            incr unstitched
            continue
        }
        if {![llength $objects]} {
            set objects [get_ports -quiet $pattern]
        }
        if {![llength $objects]} {
            lappend unbounded "check_setup lists $name, which can't be found"
            continue
        }
        if {[llength [get_ports -quiet $pattern]]} {
            set paths [find_timing_paths -from $objects -path_delay max]
        } else {
            set paths [find_timing_paths -to $objects -path_delay max]
        }
        set bounded 0
        foreach path $paths {
            if {[get_property $path slack] ne "INF"} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend unbounded $name
        }
    }
    if {$unstitched && !$unstitched_allowed} {
        lappend unbounded "$unstitched scan inputs are not stitched"
    }
    if {[llength $unbounded]} {
        puts [join $unbounded "\n"]
        error "[llength $unbounded] unconstrained endpoints or inputs"
    }
    puts "check_setup: every endpoint and input is timed or bounded ($unstitched scan inputs not stitched yet)"
}

# Every supply pin of every instance on VDD or VSS
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        puts [join [lrange $loose 0 19] "\n"]
        error "[llength $loose] supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# One site either side of scan flops and of cells with five or more signal pins, for pin access
proc set_padding {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr pins
                }
            }
            if {[string match SDF* [$master getName]] || $pins >= $::padding_min_signal_pins} {
                lappend padded [$master getName]
            }
        }
    }
    set_placement_padding -masters $padded -left $::padding_sites -right $::padding_sites
    puts "padding: [llength $padded] masters"
}

proc report_timing_summary {file} {
    estimate_parasitics -placement
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay max -group_path_count 1 -digits 1 >> $file
    report_checks -path_delay min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "setup violations: [sta::endpoint_violation_count max], hold violations: [sta::endpoint_violation_count min]"
}
