# loading shared by the view sessions: one corner's libraries, the routed database and its parasitics

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every register behind a
# clock gate went untimed. Sign-off times them, and so do these sessions: they read a copy of the SEQ library
# without the condition on the ICG clock arcs, in the build folder.
proc ungated_copy {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} {
        error "[file tail $file]: no ICG clock arc condition found"
    }
    set copy [file join $::build_dir views liberty [file tail $file]]
    file mkdir [file dirname $copy]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# Each view is written in a session with one corner loaded. With two, the fast model took the slow corner's
# clock-to-output, which hides hold misses at the parent.
proc read_corner_design {corner} {
    read_corner_libraries $corner
    read_db $::build_dir/final.odb

    # The kit has one set of extraction rules, so the typical corner reads the slow corner's file, which is the same.
    set spef_corner [expr {$corner eq "tt" ? "ss" : $corner}]
    read_spef $::build_dir/final_$spef_corner.spef
}

proc read_corner_libraries {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
            if {![llength $files]} {
                error "no $group $vt library at $tag in $lib_dir"
            }
            set file [lindex $files 0]
            if {$group eq "SEQ"} {
                set file [ungated_copy $file]
            }
            read_liberty $file
        }
    }
    foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
}

# Sign-off's settings after its SDC: propagated clocks, on-chip variation, and the recovery, removal and clock
# gating checks.
proc time_as_signoff {} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
