# ska clk leaf sizing on extracted parasitics, sourced by flow/eco.tcl

source $flow_dir/clock.tcl

# Sign-off holds every register clock pin to the specification's 60 ps of slew at TT, and the ECO session times
# only SS and FF. On route-3's sign-off run the SS slew of a register clock pin was 1.20 to 1.47 times its TT slew
# on the same parasitics, the least where a long leaf wire makes most of the slew, since that part hardly changes
# with the corner. So 68 ps at SS stands for 60 ps at TT, with about 5% to spare.
set clock_leaf_slew_bar 68.0

# Drive ladders, weakest first
# ICGx2p67DC and ICGx4DC are left out: at 2.3 to 2.5 times the area of ICGx3 and ICGx4 they drive 46 fF no faster
# at SS. Each size keeps the threshold voltage of the cell that it replaces.
set clock_leaf_ladders {
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

# Slew at every register clock pin in ps, the larger of rise and fall. The vertex gives the larger of the two
# scenes' slews, which is SS's.
proc register_clock_slews {} {
    sta::find_delays
    set slews [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        dict set slews $iterm [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    }
    if {![dict size $slews]} {
        error "clock leaf sizing: no register clock pin found"
    }
    return $slews
}

# Nets whose register clock pins are over the bar, each with its pins' slews
proc slow_leaf_nets {slews bar} {
    set nets [dict create]
    dict for {iterm slew} $slews {
        if {$slew > $bar} {
            dict lappend nets [[$iterm getNet] getName] $slew
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The next master up the ladder, or "" at its top or for a cell on no ladder. A master that the ladder names but
# the database or the Liberty lacks stops the stage.
proc stronger_master {master_name} {
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
        return ""
    }
    foreach ladder $::clock_leaf_ladders {
        set index [lsearch -exact $ladder $size]
        if {$index < 0} {
            continue
        }
        if {$index == [llength $ladder] - 1} {
            return ""
        }
        set name [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
            error "clock leaf sizing: $name, the size above $master_name, has no LEF or Liberty in this session"
        }
        return $master
    }
    return ""
}

# clk arrival at the register clock pins at SS, min / mean / max in ps
proc leaf_arrival_spread {} {
    set times {}
    foreach sink [clock_sink_arrivals clk ss] {
        lassign $sink pin time kind
        if {$kind eq "register"} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "clock leaf sizing: clk reaches no register at SS"
    }
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}

proc pins_over {slews bar} {
    set count 0
    dict for {iterm slew} $slews {
        if {$slew > $bar} {
            incr count
        }
    }
    return $count
}

proc worst_clock_pin {slews} {
    set worst ""
    set worst_slew 0.0
    dict for {iterm slew} $slews {
        if {$slew > $worst_slew} {
            set worst "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set worst_slew $slew
        }
    }
    format "%.1f ps at %s" $worst_slew $worst
}

# Drivers whose nets lack parasitics in full or in part, from the timer's annotation report, by name
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set counts [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers} $text]
    if {[llength $counts] != 4} {
        error "clock leaf sizing: report_parasitic_annotation gave no count of unannotated drivers:\n$text"
    }
    set names [regexp -all -inline -line {^ (\S+)$} $text]
    set drivers {}
    foreach {line name} $names {
        lappend drivers $name
    }
    if {[llength $drivers] != [lindex $counts 1] + [lindex $counts 3]} {
        error "clock leaf sizing: report_parasitic_annotation listed [llength $drivers] drivers for counts\
            [lindex $counts 1] and [lindex $counts 3]:\n$text"
    }
    return [lsort $drivers]
}

# Whether a driver pin (instance/pin, or a port) is on a clock net: a cell that was swapped, or a net that reaches
# a clock pin of a register or gate, or a clock pin of a swapped cell
proc clock_driver {name swapped} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        if {$inst_name in $swapped} {
            return 1
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "clock leaf sizing: no pin $name in the block"
        }
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || ([[$iterm getInst] getName] in $swapped && [$mterm getName] in {CLK GCLK})} {
            return 1
        }
    }
    return 0
}

# Leaf drivers whose register clock pins are over the bar go one size up the ladder, and the slews are timed
# again, until no pin is over or every driver left over is at the top of its ladder. Returns the figures.
proc size_clock_leaves {} {
    global clock_leaf_slew_bar
    set bar $clock_leaf_slew_bar
    set start [clock seconds]
    set slews [register_clock_slews]
    set over_before [pins_over $slews $bar]
    set worst_before [worst_clock_pin $slews]
    set spread_before [leaf_arrival_spread]
    set unannotated [unannotated_drivers]
    puts [format "clock leaf sizing: %d of %d register clock pins over %.1f ps at SS, worst %s" $over_before \
        [dict size $slews] $bar $worst_before]

    set original [dict create]
    for {set pass 1} {1} {incr pass} {
        set sized 0
        set stuck [dict create]
        dict for {net_name pin_slews} [slow_leaf_nets $slews $bar] {
            set net [[ord::get_db_block] findNet $net_name]
            set driver [net_driver $net]
            set box [$net getTermBBox]
            set where [format "%d loads over %.1f x %.1f um, %d of them over the bar, worst %.1f ps" \
                [expr {[llength [$net getITerms]] - 1}] [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}] \
                [llength $pin_slews] [tcl::mathfunc::max {*}$pin_slews]]
            if {$driver eq "NULL"} {
                dict set stuck $net_name "driven by a port, $where"
                continue
            }
            set master_name [[$driver getMaster] getName]
            set master [stronger_master $master_name]
            if {$master eq ""} {
                dict set stuck [$driver getName] "$master_name, $where"
                continue
            }
            if {![dict exists $original [$driver getName]]} {
                dict set original [$driver getName] $master_name
            }
            if {![$driver swapMaster $master]} {
                error "clock leaf sizing: $master_name of [$driver getName] could not be swapped for [$master getName]"
            }
            incr sized
        }
        if {!$sized} {
            break
        }
        set slews [register_clock_slews]
        puts [format "clock leaf sizing, pass %d: %d drivers one size up, %d pins over" $pass $sized \
            [pins_over $slews $bar]]
    }

    # The swaps keep each net's extracted parasitics. Should the timer drop those of a clock net, the leaf slews
    # would read as if the wires were gone, so that stops the stage. On route-13 a swap of a gate copy dropped
    # those of the scan_en net at its SE pin, which no clock slew reads, so such nets are only listed.
    set lost {}
    foreach name [unannotated_drivers] {
        if {$name ni $unannotated} {
            lappend lost $name
        }
    }
    set swapped [dict keys $original]
    foreach name $lost {
        if {[clock_driver $name $swapped]} {
            error "clock leaf sizing: the clock net of $name has no full parasitics after the swaps"
        }
    }
    if {[llength $lost]} {
        puts "clock leaf sizing: [llength $lost] nets off the clock lost their parasitics with the swaps: $lost"
    }
    # The tree's cells are FIRM, which the legaliser leaves where they are. A sized cell that grew would overlap its
    # neighbours, so it is PLACED until the caller has legalised it.
    set firm {}
    foreach name [dict keys $original] {
        set inst [[ord::get_db_block] findInst $name]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend firm $name
        }
    }

    set over_after [pins_over $slews $bar]
    set spread_after [leaf_arrival_spread]
    set steps [dict create]
    dict for {name master_name} $original {
        set new_name [[[[ord::get_db_block] findInst $name] getMaster] getName]
        dict incr steps "[lindex [split $master_name _] 0] to [lindex [split $new_name _] 0]"
    }
    set step_text {}
    dict for {step count} $steps {
        lappend step_text "$count $step"
    }
    puts [format "clock leaf sizing: %d drivers resized (%s), %d pins over %.1f ps after, worst %s, in %d s" \
        [dict size $original] [join $step_text ", "] $over_after $bar [worst_clock_pin $slews] \
        [expr {[clock seconds] - $start}]]
    puts [format "clock leaf sizing: clk at the registers at SS %.1f / %.1f / %.1f ps (min / mean / max) before,\
        %.1f / %.1f / %.1f ps after" {*}$spread_before {*}$spread_after]
    dict for {name what} $stuck {
        puts "clock leaf sizing: no stronger cell for $name ($what)"
    }
    dict create over_before $over_before resized [dict size $original] over_after $over_after \
        spread_before $spread_before spread_after $spread_after cells [dict keys $original] firm $firm \
        stuck [dict keys $stuck]
}
