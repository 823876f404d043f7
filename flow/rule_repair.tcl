# ska rule repair: the router once more over the closed design with no wire held, and timing on its wires

source [file join [file dirname [info script]] common.tcl]

# held trunks
# The detailed route stage and every ECO round route the signals with the trunk wires held as special wires, and
# the router's count leaves out the end-of-line and corner rules against held wires. route-13's detailed route read
# 0 violations, and sign-off found 758 between a signal and a trunk wire (runs/route-13.rst). Here every wire stays
# and nothing is held, so the router's first pass counts those violations, and the passes after it route again the
# nets at them, trunks included.
#
# runs
# Each run is a routing session (flow/rule_repair_route.tcl) and a timing session on its result
# (flow/rule_repair_timing.tcl), which writes the edits for the next run. The signal nets near the router's
# leftover violations lose their wires, in a ring that widens by a micron with each run. Where an endpoint's hold
# at SS or FF is under the floor, the resizer's hold repair aims at the margin above it, and an endpoint that the
# resizer leaves under the margin gets hold buffers at its own pin. The stage ends on a run that leaves no router
# violation and no endpoint under the floor. A database that still has either after the last run is not saved,
# and the stage fails, so that neither reaches the finish stage or sign-off.
#
# hold floor and margin
# The floor stands for the difference between this timing and sign-off's on the same wires. route-2's comparison
# found none on register paths (runs/route-2-timing.rst), and route-14's finish stage read hold at FF 0.3 ps
# under sign-off. The margin is the closure's.
#
# Each routing session repeats the pin access and the first pass over the whole design (10 of the first run's 17
# minutes on route-13's closure result), and holds about 25 GB, so the timing session runs after it and not
# beside it.
set rule_dir $build_dir/rule_repair
file delete -force $rule_dir
file mkdir $rule_dir $build_dir/reports
set input $build_dir/5_4_closure.odb
set edits $rule_dir/edits_0.txt
close [open $edits w]

proc run_child {script log {allowed_error ""}} {
    set failed [catch {exec openroad -exit -no_init -threads $::thread_count $::flow_dir/$script > $log 2>@1} message]
    set in [open $log]
    set text [read $in]
    close $in
    puts -nonewline $text
    if {$failed && ($allowed_error eq "" || ![string match *$allowed_error* $text])} {
        error "rule repair: $script failed ($log): $message"
    }
    return [list $failed $text]
}

# pins without access
# The router can stop with DRT-1231 where it finds no access point to a pin, as on a scan enable pin of an
# untouched flop in a trial of this stage on the detailed route's database. The pin is added to the edits, and
# the next attempt takes the wires off its net and off the signal nets of the cells around it
# (flow/rule_repair_route.tcl). Each attempt is a new session, since a second router call in one session routes
# the whole design anew (flow/eco.tcl).
proc route_run {run edits} {
    global rule_dir
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set ::env(SKA_RULE_EDITS) $edits
        set log $rule_dir/route_${run}_$attempt.log
        lassign [run_child rule_repair_route.tcl $log DRT-1231] failed text
        if {!$failed} {
            return $text
        }
        set in [open $edits]
        set listed [read $in]
        close $in
        set added {}
        foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $text] {
            if {![regexp {Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} {
                error "rule repair: unparsed DRT-1231 line in $log: $line"
            }
            set edit [list access $inst_name $pin_name]
            if {[string first $edit $listed] < 0 && $edit ni $added} {
                lappend added $edit
            }
        }
        if {![llength $added]} {
            error "rule repair: DRT-1231 names no pin that the last attempt had not freed ($log)"
        }
        puts "rule repair, run $run: DRT-1231 in attempt $attempt on [llength $added] pins: [lrange $added 0 9]"
        set edits $rule_dir/edits_[expr {$run - 1}]_[expr {$attempt + 1}].txt
        set out [open $edits w]
        puts -nonewline $out $listed
        foreach edit $added {
            puts $out $edit
        }
        close $out
    }
    error "rule repair: DRT-1231 after four attempts in run $run"
}

set last_run 4
set ::env(SKA_RULE_HOLD_FLOOR) 2.0
set ::env(SKA_RULE_HOLD_MARGIN) 5.0
for {set run 1} {$run <= $last_run} {incr run} {
    set ::env(SKA_RULE_INPUT) $input
    set ::env(SKA_RULE_OUTPUT) $rule_dir/routed_$run.odb
    set ::env(SKA_RULE_DRC) $build_dir/reports/rule_repair_drc_$run.rpt
    set text [route_run $run $edits]
    if {![regexp {rule repair route: (\d+) router violations left} $text -> violations]} {
        error "rule repair: no result line in the last routing log of run $run"
    }
    if {$run > 1} {
        file delete $input $::env(SKA_RULE_SPEF)
    }
    set input $rule_dir/routed_$run.odb

    set ::env(SKA_RULE_ROUTED) $input
    set ::env(SKA_RULE_EDITS_OUT) $rule_dir/edits_$run.txt
    set ::env(SKA_RULE_SPEF) $rule_dir/extract_$run.spef
    set ::env(SKA_RULE_RING) $run
    set text [lindex [run_child rule_repair_timing.tcl $rule_dir/timing_$run.log] 1]
    if {![regexp {rule repair timing: (\d+) edits, (\d+) nets to route again, (\d+) hold endpoints under the floor} \
            $text -> count near hold]} {
        error "rule repair: no result line in $rule_dir/timing_$run.log"
    }
    set edits $rule_dir/edits_$run.txt
    puts "rule repair, run $run: $violations router violations, $near nets near them,\
        $hold hold endpoints under $::env(SKA_RULE_HOLD_FLOOR) ps"
    if {$violations == 0 && $hold == 0} {
        break
    }
    if {$run == $last_run} {
        error "rule repair: $violations router violations and $hold hold endpoints under the floor after $last_run\
            runs, and no database is saved (timing: $rule_dir/timing_$run.log, violations: $::env(SKA_RULE_DRC))"
    }
}
file delete $::env(SKA_RULE_SPEF)
file rename -force $input $build_dir/5_5_rule_repair.odb
