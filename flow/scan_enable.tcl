# ska scan_en tree: load count and spread of its nets, sourced by flow/cts.tcl and flow/eco.tcl

# The tree stage hangs each gate copy on the SE net of the gate that it copies, at the copy's own registers. On
# route-6 that spread SE nets over up to 190 um with up to 78 loads, which the placement and global route estimates
# read under the 320 ps limit and the routed wires at up to 536 ps. No SE net spread over 40 um or less read over
# 203 ps in either of route-6's routes, so the tree is split to that bound.
set scan_enable_max_loads 32
set scan_enable_max_span 40
set scan_enable_buffer BUFx8_ASAP7_75t_R
# A net that still breaks a bound after this many splits is left as it is and counted.
set scan_enable_max_rounds 16

proc scan_enable_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# width plus height of the pins' box, um
proc scan_enable_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [scan_enable_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])
        / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Halve the loads across their longer side until each group is within both bounds.
proc scan_enable_groups {loads} {
    if {[llength $loads] <= $::scan_enable_max_loads && [scan_enable_span $loads] <= $::scan_enable_max_span} {
        return [list $loads]
    }
    set points [lmap iterm $loads {list $iterm {*}[scan_enable_point $iterm]}]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]]] [scan_enable_groups [lrange $sorted $half end]]
}

# Nets from the scan_en port down through its buffers and inverters
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set next [list [[$block findBTerm scan_en] getNet]]
    while {[llength $next]} {
        set net [lindex $next end]
        set next [lrange $next 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend next [$pin getNet]
                }
            }
        }
    }
    return $nets
}

# A point clear of the macros: a point inside one moves to the nearest side of it, a quarter micron beyond.
proc scan_enable_clear {x y} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDbUnitsPerMicron] / 4}]
    if {![info exists ::scan_enable_macros]} {
        set ::scan_enable_macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend ::scan_enable_macros [$inst getBBox]
            }
        }
    }
    foreach box $::scan_enable_macros {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    }
    list $x $y
}

proc scan_enable_buffer_at {net_name iterms x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    insert_buffer -net $net_name -load_pins $pins -buffer_cell $::scan_enable_buffer -buffer_name scan_enable \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Every net of the tree that breaks a bound gets a buffer at the centre of each group of two or more of its loads,
# and the net is looked at again. A net left with single loads far apart gets a buffer halfway from the driver to
# each of them, and the nets of those buffers are looked at in turn, so that a long run of the tree becomes a chain
# of wires within the bound. On route-6's tree the groups alone left the nets above them 140 um wide with four
# loads, and the global route estimate read 464 ps at the far one.
proc split_scan_enable_nets {} {
    set inserted 0
    set left 0
    set next [scan_enable_nets]
    while {[llength $next]} {
        set net [lindex $next end]
        set next [lrange $next 0 end-1]
        set name [$net getName]
        set rounds 0
        while {[incr rounds] <= $::scan_enable_max_rounds} {
            set loads {}
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                } elseif {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            set pins [concat $loads [expr {$driver eq "NULL" ? {} : [list $driver]}]]
            if {[llength $loads] <= $::scan_enable_max_loads && [scan_enable_span $pins] <= $::scan_enable_max_span} {
                break
            }
            set shared {}
            foreach group [scan_enable_groups $loads] {
                if {[llength $group] > 1} {
                    lappend shared $group
                }
            }
            if {[llength $shared]} {
                foreach group $shared {
                    set sum_x 0
                    set sum_y 0
                    foreach iterm $group {
                        lassign [scan_enable_point $iterm] x y
                        incr sum_x $x
                        incr sum_y $y
                    }
                    scan_enable_buffer_at $name $group {*}[scan_enable_clear [expr {$sum_x / [llength $group]}] \
                        [expr {$sum_y / [llength $group]}]]
                    incr inserted
                }
                continue
            }
            if {$driver eq "NULL"} {
                break
            }
            # A halfway point that a macro pushes back towards the driver or the load gains too little, and the
            # wire stays. A point pushed onto the load itself would be split again for ever.
            lassign [scan_enable_point $driver] driver_x driver_y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set repeated 0
            foreach iterm $loads {
                lassign [scan_enable_point $iterm] x y
                lassign [scan_enable_clear [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]] half_x half_y
                set whole [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$whole <= $::scan_enable_max_span * $dbu || abs($half_x - $x) + abs($half_y - $y) > 0.75 * $whole
                    || abs($half_x - $driver_x) + abs($half_y - $driver_y) > 0.75 * $whole} {
                    continue
                }
                scan_enable_buffer_at $name [list $iterm] $half_x $half_y
                lappend next [$iterm getNet]
                incr inserted
                incr repeated
            }
            if {!$repeated} {
                break
            }
        }
        if {$rounds > $::scan_enable_max_rounds} {
            incr left
        }
    }
    puts "scan enable: $inserted buffers, at most $::scan_enable_max_loads loads within $::scan_enable_max_span um\
        on a net of the scan_en tree, $left nets left after $::scan_enable_max_rounds splits"
    return $inserted
}
