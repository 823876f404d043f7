# ska clock insertion and skew, on a database at one mode and corner
# usage: CLOCK_DATABASE=db.odb CLOCK_MODE=func|shift CLOCK_CORNER=SS|FF [CLOCK_LIMITS=limits.tcl] [CLOCK_SPEF=db.spef]
#     openroad -exit -no_init scripts/clock_report.tcl
# Parasitics come from the SPEF where one is given, else from the placement estimate.

set insertion_limit 350.0
set skew_limit 80.0
set listed_sinks 5

foreach name {CLOCK_DATABASE CLOCK_MODE CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "ERROR set CLOCK_DATABASE, CLOCK_MODE and CLOCK_CORNER"
        exit 2
    }
}
set database $::env(CLOCK_DATABASE)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF} || ![file exists $database]} {
    puts "ERROR mode must be func or shift, corner SS or FF, and $database must exist"
    exit 2
}
if {[info exists ::env(CLOCK_LIMITS)]} {
    source $::env(CLOCK_LIMITS)
}

source [file join [file dirname [info script]] ../flow/common.tcl]
source $flow_dir/clock.tcl

set passed 0
set failed 0
proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

# A check that stops with an error fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: $message"
    }
}

proc finish {} {
    puts "clock_report: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# one corner, cells and macros
if {[catch {
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set slow [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
            read_liberty [string map [list _SS_ _${corner}_] $slow]
        }
    }
    # The fakeram macros have a typical view only, which serves both corners.
    foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
    read_db $database
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_constraints
    set_layer_parasitics
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_SPEF)]} {
        read_spef $::env(CLOCK_SPEF)
    } else {
        set_clock_wire_rc
        estimate_parasitics -placement
    }
} message]} {
    result setup 0 "could not load $database in $mode at $corner: $message"
    finish
}
puts "clock_report: $database, mode $mode, corner $corner, limits $insertion_limit ps insertion, $skew_limit ps skew"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift it would leave every gated
# register without a clock. The gates are open in shift, and their delay is the same as in func, so we read the
# tree without the case on scan_en.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "clock_report: case analysis on scan_en removed for the clock arrivals"
}

set scene [lindex [get_scenes] 0]
set arrivals [dict create]
foreach clock_name {clk pclk} {
    check $clock_name/arrivals {
        dict set arrivals $clock_name [clock_sink_arrivals $clock_name $scene]
        if {![llength [dict get $arrivals $clock_name]]} {
            error "$clock_name reaches no register"
        }
    }
}

# Every register and SRAM clock pin must be a sink of one of the two clocks.
check sinks {
    set counted 0
    dict for {clock_name sinks} $arrivals {
        incr counted [llength $sinks]
    }
    set all [llength [all_registers -clock_pins]]
    result sinks [expr {$counted == $all}] "$counted of $all register and SRAM clock pins reached by clk or pclk"
}

dict for {clock_name sinks} $arrivals {
    check $clock_name {
        set sorted [lsort -real -index 1 $sinks]
        set times {}
        foreach sink $sorted {
            lappend times [lindex $sink 1]
        }
        set low [lindex $times 0]
        set high [lindex $times end]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$high - $low}]
        puts [format "%s: %d sinks, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
            $clock_name [llength $times] $low $mean $high $skew]
        foreach {label part} [list latest [lreverse [lrange $sorted end-[expr {$listed_sinks - 1}] end]] \
                earliest [lrange $sorted 0 [expr {$listed_sinks - 1}]]] {
            foreach sink $part {
                lassign $sink pin time kind
                puts [format "  %-8s %7.1f ps  %-8s %s" $label $time $kind [get_full_name $pin]]
            }
        }
        result $clock_name/insertion [expr {$high <= $insertion_limit}] [format "%.1f ps, limit %.1f ps" $high $insertion_limit]
        result $clock_name/skew [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.1f ps" $skew $skew_limit]
    }
}
finish
