# ska scan_en tree: load count and spread of its nets, sourced by flow/cts.tcl and flow/eco.tcl

# The timing-driven placement builds the scan_en tree for the flops alone. The tree stage then hangs 1,490 gate
# copies on the nets of the gates that they copy, each at its own registers, and on route-6 some SE nets spread
# over 190 um with up to 78 loads. The placement and global route estimates read them under the 320 ps limit
# (263 ps at most after the tree stage), but routed, 99 SE pins were over it before the ECO and 133 after the
# ECO's full reroute, up to 536 ps. Of the SE nets spread over 40 um or less (width plus height of their pins'
# box), none read over 203 ps in either route of route-6, so every net of the tree is split to that bound.
set scan_enable_max_loads 32
set scan_enable_max_span 40
set scan_enable_buffer BUFx8_ASAP7_75t_R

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

# Every net of the tree that breaks a bound gets a buffer at the centre of each group of two or more of its loads.
# The buffers take the loads' place on the net, and a net that still breaks a bound is split again. A net whose
# loads lie close together but far from their driver gets one buffer among them, which leaves a wire to a single
# pin. A net that is left with single loads far apart is a long wire for repair_design.
proc split_scan_enable_nets {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted 0
    foreach net [scan_enable_nets] {
        set name [$net getName]
        while 1 {
            set loads {}
            set pins {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
                lappend pins $iterm
            }
            if {[llength $loads] <= $::scan_enable_max_loads && [scan_enable_span $pins] <= $::scan_enable_max_span} {
                break
            }
            set shared {}
            foreach group [scan_enable_groups $loads] {
                if {[llength $group] > 1} {
                    lappend shared $group
                }
            }
            if {![llength $shared]} {
                break
            }
            foreach group $shared {
                set sum_x 0
                set sum_y 0
                foreach iterm $group {
                    lassign [scan_enable_point $iterm] x y
                    incr sum_x $x
                    incr sum_y $y
                }
                set group_pins [lmap iterm $group {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
                insert_buffer -net $name -load_pins $group_pins -buffer_cell $::scan_enable_buffer \
                    -buffer_name scan_enable -location [list [expr {$sum_x / double([llength $group]) / $dbu}] \
                        [expr {$sum_y / double([llength $group]) / $dbu}]]
                incr inserted
            }
        }
    }
    puts "scan enable: $inserted buffers, at most $::scan_enable_max_loads loads within $::scan_enable_max_span um\
        on a net of the scan_en tree"
    return $inserted
}
