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
# (flow/rule_repair_timing.tcl), which writes the edits for the next run: the signal nets near the router's
# leftover violations lose their wires, and a hold repair runs where the new wires took an endpoint under 2 ps.
# The stage ends on a run that leaves nothing to edit, or after the third. Each routing session repeats the pin
# access and the first pass over the whole design (10 of the first run's 17 minutes on route-13's closure result),
# and holds about 25 GB, so the timing session runs after it and not beside it.
set rule_dir $build_dir/rule_repair
file delete -force $rule_dir
file mkdir $rule_dir $build_dir/reports
set input $build_dir/5_4_closure.odb
set edits $rule_dir/edits_0.txt
close [open $edits w]

proc run_child {script log} {
    set failed [catch {exec openroad -exit -no_init -threads $::thread_count $::flow_dir/$script > $log 2>@1} message]
    set in [open $log]
    set text [read $in]
    close $in
    puts -nonewline $text
    if {$failed} {
        error "rule repair: $script failed ($log): $message"
    }
    return $text
}

set last_run 3
for {set run 1} {$run <= $last_run} {incr run} {
    set ::env(SKA_RULE_INPUT) $input
    set ::env(SKA_RULE_EDITS) $edits
    set ::env(SKA_RULE_OUTPUT) $rule_dir/routed_$run.odb
    set ::env(SKA_RULE_DRC) $build_dir/reports/rule_repair_drc_$run.rpt
    set text [run_child rule_repair_route.tcl $rule_dir/route_$run.log]
    if {![regexp {rule repair route: (\d+) router violations left} $text -> violations]} {
        error "rule repair: no result line in $rule_dir/route_$run.log"
    }
    if {$run > 1} {
        file delete $input $::env(SKA_RULE_SPEF)
    }
    set input $rule_dir/routed_$run.odb

    set ::env(SKA_RULE_ROUTED) $input
    set ::env(SKA_RULE_EDITS_OUT) $rule_dir/edits_$run.txt
    set ::env(SKA_RULE_SPEF) $rule_dir/extract_$run.spef
    set text [run_child rule_repair_timing.tcl $rule_dir/timing_$run.log]
    if {![regexp {rule repair timing: (\d+) edits, (\d+) nets to route again, (\d+) hold endpoints under} $text -> \
            count near hold]} {
        error "rule repair: no result line in $rule_dir/timing_$run.log"
    }
    set edits $rule_dir/edits_$run.txt
    puts "rule repair, run $run: $violations router violations, $near nets near them, $hold hold endpoints under 2 ps"
    if {!$count} {
        break
    }
    if {$run == $last_run} {
        puts "rule repair: the edits of run $run are left undone, after $last_run runs"
    }
}
file delete $::env(SKA_RULE_SPEF)
file rename -force $input $build_dir/5_5_rule_repair.odb
