# ska scan_en hold and setup in shift, against its shift budget on clk, at one corner
# usage: SCAN_EN_DATABASE=final.odb SCAN_EN_CORNER=ss|ff SCAN_EN_SPEF=final_ss.spef [SCAN_EN_SDC=ska.sdc]
#     [SCAN_EN_REPORT=scan_en_hold_ss.rpt] openroad -exit -no_init -threads 2 scripts/scan_en_hold.tcl
# SCAN_EN_ESTIMATE=placement in place of SCAN_EN_SPEF times a placed database on the placement estimate.

set started [clock seconds]
set listed_endpoints 20
set hold_margin 10.0

foreach name {SCAN_EN_DATABASE SCAN_EN_CORNER} {
    if {![info exists ::env($name)]} {
        puts "ERROR set SCAN_EN_DATABASE, SCAN_EN_CORNER and SCAN_EN_SPEF (or SCAN_EN_ESTIMATE=placement)"
        exit 2
    }
}
set database $::env(SCAN_EN_DATABASE)
set corner $::env(SCAN_EN_CORNER)
set report_path build/checks/scan_en_hold_$corner.rpt
if {[info exists ::env(SCAN_EN_REPORT)]} {
    set report_path $::env(SCAN_EN_REPORT)
}
file mkdir [file dirname $report_path]
file delete -force $report_path

set lines [list "scan_en_hold on $database, corner [string toupper $corner]"]

# Every way out writes the report, and only a judged reading can end in PASS.
proc finish {status summary} {
    lappend ::lines "session: [expr {[clock seconds] - $::started}] s"
    lappend ::lines "scan_en_hold $::corner: $summary"
    puts [join $::lines "\n"]
    set channel [open $::report_path w]
    puts $channel [join $::lines "\n"]
    close $channel
    exit $status
}

proc could_not_judge {message} {
    finish 2 "could not judge, [string map {"\n" " "} $message], FAIL"
}

if {$corner ni {ss ff}} {
    could_not_judge "corner '$corner' is not ss or ff"
}
set spef ""
set estimate ""
if {[info exists ::env(SCAN_EN_SPEF)] && $::env(SCAN_EN_SPEF) ne ""} {
    set spef $::env(SCAN_EN_SPEF)
} elseif {[info exists ::env(SCAN_EN_ESTIMATE)] && $::env(SCAN_EN_ESTIMATE) ne ""} {
    set estimate $::env(SCAN_EN_ESTIMATE)
    if {$estimate ne "placement"} {
        could_not_judge "SCAN_EN_ESTIMATE is '$estimate', not placement"
    }
} else {
    could_not_judge "no SCAN_EN_SPEF given"
}
foreach file [list $database $spef] {
    if {$file ne "" && ![file readable $file]} {
        could_not_judge "$file is missing"
    }
}

if {![info exists ::env(SKA_THREADS)]} {
    set ::env(SKA_THREADS) 2
}
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/views_corner.tcl
set sdc_path $project_dir/constraints/ska.sdc
if {[info exists ::env(SCAN_EN_SDC)]} {
    set sdc_path $::env(SCAN_EN_SDC)
}
if {![file readable $sdc_path]} {
    could_not_judge "$sdc_path is missing"
}
lappend lines "constraints: $sdc_path in shift, case analysis on scan_en removed"

# one corner, as the view sessions load it
# ungated_copy writes its copy of the SEQ library under build_dir, so that is our own folder here.
set build_dir [file join [file dirname $report_path] scan_en_hold]
if {[catch {
    read_corner_libraries $corner
    read_db $database
} message]} {
    could_not_judge "loading $database at $corner: $message"
}

# parasitics
# The SDC takes the register nearest the mean clock arrival as the reference of its port budgets when it is read,
# so the parasitics go in first. A SPEF that names nets the database lacks only warns, so a warning stops here.
if {$spef ne ""} {
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -line {^\[?(WARNING|ERROR|Warning|Error)} $text]
    if {$failed || $warnings} {
        could_not_judge [expr {$failed ? "read_spef $spef: $message" : "$warnings warnings while reading $spef"}]
    }
    lappend lines "parasitics: $spef"
} else {
    # The estimate gives clock nets the clock wire values, so it needs the clocks. We make them for the estimate
    # alone and leave the real ones to the SDC.
    if {[catch {
        set_layer_parasitics
        create_clock -name clk -period 1000 [get_ports clk]
        create_clock -name pclk -period 1000 [get_ports pclk]
        estimate_parasitics -placement
        delete_clock [all_clocks]
    } message]} {
        could_not_judge "placement estimate: $message"
    }
    lappend lines "parasitics: placement estimate, not extracted"
}

# constraints
set ::SIGNOFF_MODE shift
set ::SIGNOFF_CORNER [string toupper $corner]
set clock_tree_built 1
if {[catch {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_path} sdc_message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "[file tail $sdc_path]: $sdc_message"
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
    if {$warnings} {
        error "[file tail $sdc_path]: $warnings warnings while reading"
    }
    unset_case_analysis [get_ports scan_en]
    time_as_signoff
} message]} {
    could_not_judge "constraints: $message"
}
set references [lsort [array names ::clock_arrival::chosen clk,*]]
if {[llength $references] != 1} {
    could_not_judge "the SDC named [llength $references] reference registers for clk, not one"
}
lappend lines "clk reference register: [string range [lindex $references 0] 4 end]"

# endpoints
# One path to each endpoint reached from scan_en, by capture clock. The pclk registers get no hold check from clk,
# since the SDC cuts hold between the clocks, but any they get is judged with the rest.
set port [get_ports scan_en]
set path_limit 1000000
if {[catch {
    set reached [dict create]
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set reached [get_full_name $pin] 1
    }
    foreach side {min max} {
        set slacks($side) [dict create]
        foreach path [find_timing_paths -from $port -path_delay $side -group_path_count $path_limit \
                -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                error "no slack on the $side path to [get_full_name [get_property $path endpoint]]"
            }
            set clock [get_name [get_property $path endpoint_clock]]
            set pin [get_property $path endpoint]
            set pin_objects([get_full_name $pin]) $pin
            dict set slacks($side) $clock [get_full_name $pin] $slack
        }
    }
} message]} {
    could_not_judge "timing: $message"
}

foreach side {min max} {
    foreach clock [dict keys $slacks($side)] {
        if {$clock ni {clk pclk}} {
            could_not_judge "scan_en paths captured by $clock, which the reading does not expect"
        }
    }
    foreach clock {clk pclk} {
        if {![dict exists $slacks($side) $clock]} {
            dict set slacks($side) $clock [dict create]
        }
    }
}
set hold [dict merge [dict get $slacks(min) clk] [dict get $slacks(min) pclk]]
set pclk_hold [dict size [dict get $slacks(min) pclk]]
set setup [dict get $slacks(max) clk]
set clk_hold [dict size [dict get $slacks(min) clk]]
if {!$clk_hold || ![dict size $setup]} {
    could_not_judge "no clk endpoint of scan_en timed ($clk_hold for hold, [dict size $setup] for setup)"
}

# coverage
# Every endpoint in the fanout of scan_en must be timed for setup, and every one captured by clk for hold too.
set untimed {}
set clk_se 0
dict for {pin -} $reached {
    if {[dict exists $setup $pin]} {
        if {![dict exists $hold $pin]} {
            lappend untimed "$pin (no hold check)"
        }
        if {[string match */SE $pin]} {
            incr clk_se
        }
    } elseif {![dict exists $slacks(max) pclk $pin]} {
        lappend untimed "$pin (no setup check)"
    }
}
foreach pin [dict keys $hold] {
    if {![dict exists $reached $pin]} {
        lappend untimed "$pin (timed, but not in the fanout)"
    }
}
set pclk_count [dict size [dict get $slacks(max) pclk]]
set others [expr {[dict size $setup] - $clk_se}]
lappend lines "endpoints in the fanout of scan_en: [dict size $reached], of which clk [dict size $setup] ($clk_se SE pins,\
    $others others) and pclk $pclk_count (setup only, hold between the clocks is cut)"
foreach pin [lrange $untimed 0 [expr {$listed_endpoints - 1}]] {
    lappend lines "  untimed: $pin"
}

# hold
set ranked [lsort -real -stride 2 -index 1 $hold]
lassign $ranked worst_hold_pin worst_hold
set under_zero 0
set under_margin 0
foreach {pin slack} $ranked {
    if {$slack < 0} {
        incr under_zero
    }
    if {$slack < $hold_margin} {
        incr under_margin
        if {$under_margin <= $listed_endpoints} {
            lappend lines [format "  hold %+.1f ps at %s" $slack $pin]
        }
    }
}
lappend lines [format "hold: %d endpoints (%d of pclk), worst %+.1f ps at %s, %d under 0, %d under %+.0f ps" \
    [dict size $hold] $pclk_hold $worst_hold $worst_hold_pin $under_zero $under_margin $hold_margin]

# setup
lassign [lsort -real -stride 2 -index 1 $setup] worst_setup_pin worst_setup
lappend lines [format "clk setup: %d endpoints, worst %+.1f ps at %s" [dict size $setup] $worst_setup $worst_setup_pin]
if {$pclk_count} {
    lassign [lsort -real -stride 2 -index 1 [dict get $slacks(max) pclk]] pin slack
    lappend lines [format "pclk setup, not judged: %d endpoints, worst %+.1f ps at %s, against the bound between the\
        clocks, which the 4 ns input delay on clk counts against" $pclk_count $slack $pin]
}

# worst paths
foreach {side pin} [list min $worst_hold_pin max $worst_setup_pin] {
    sta::redirect_string_begin
    report_checks -from $port -to $pin_objects($pin) -path_delay $side -fields {slew cap fanout} -digits 1
    lappend lines [string trimright [sta::redirect_string_end]]
}

# verdict
# A negative setup slack at clk fails too, since sign-off holds scan_en constant and times neither.
set status 0
set verdict PASS
if {$worst_hold < 0 || $worst_setup < 0 || [llength $untimed]} {
    set status 1
    set verdict FAIL
}
finish $status [format "worst hold %+.1f ps at %s, %d endpoints under 0, %d under %+.0f ps, worst setup %+.1f ps%s, %s" \
    $worst_hold $worst_hold_pin $under_zero $under_margin $hold_margin $worst_setup \
    [expr {[llength $untimed] ? ", [llength $untimed] endpoints untimed" : ""}] $verdict]
