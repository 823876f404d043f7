# ska clock tree: the clk trunk and H-tree, the tree builder's leaf clusters, the pclk tree and timing repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock.tcl
source $flow_dir/corners.tcl
source $flow_dir/scan_order.tcl
source $flow_dir/scan_enable.tcl

# elapsed time of each step, for the run records
set step_start [clock seconds]
proc step_done {label} {
    puts [format "step %s: %d s" $label [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# SS for setup and hold, FF for hold
open_corner_stage $build_dir/3_place.odb {ss ff}
set_padding
step_done open

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc gated_nets {net} {
    set nets {}
    foreach iterm [dict get [clock_loads $net] gate] {
        set gated [output_net [$iterm getInst]]
        lappend nets $gated {*}[gated_nets $gated]
    }
    return $nets
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $name"
    }
    return [$bterm getNet]
}

set clk_net [port_net clk]
set pclk_net [port_net pclk]
set clk_loads [clock_loads $clk_net]
set clk_gated [gated_nets $clk_net]
set pclk_gated [gated_nets $pclk_net]
foreach net [list $clk_net $pclk_net {*}$clk_gated {*}$pclk_gated] {
    set loads [clock_loads $net]
    if {[llength [dict get $loads repeater]]} {
        error "[$net getName] is buffered already, and this stage expects the clock nets as synthesis left them"
    }
    if {[llength [dict get $loads macro]] && $net ne $clk_net} {
        error "a macro is clocked from [$net getName], away from the clk tree"
    }
}

# feedthrough groups
# Branch points and their buffers sit clear of the groups, so that the trunk runs straight and each buffer reaches
# both layers in place.
set band_margin [expr {round(0.3 * $dbu)}]
set m6_bands [feedthrough_bands M6]
set m7_bands [feedthrough_bands M7]

proc clear_of_bands {value bands} {
    foreach band $bands {
        lassign $band low high
        set low [expr {$low - $::band_margin}]
        set high [expr {$high + $::band_margin}]
        if {$value > $low && $value < $high} {
            return [expr {$value - $low < $high - $value ? $low : $high}]
        }
    }
    return $value
}

# Move a point out of every macro and its halo, to the nearest free point in the core. Banks stand back to back,
# so a step out of one box can land in the next, and we search outwards from the point.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc macro_box_at {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return $box
        }
    }
    return ""
}

proc clear_of_macros {x y} {
    set candidates [list [list 0 $x $y]]
    set seen {}
    while {[llength $candidates]} {
        set candidates [lsort -integer -index 0 $candidates]
        lassign [lindex $candidates 0] distance point_x point_y
        set candidates [lrange $candidates 1 end]
        set box [macro_box_at $point_x $point_y]
        if {$box eq ""} {
            return [list $point_x $point_y]
        }
        lassign $box x1 y1 x2 y2
        foreach {next_x next_y} [list $x1 $point_y $x2 $point_y $point_x $y1 $point_x $y2] {
            if {$next_x <= [$::core xMin] || $next_x >= [$::core xMax] || $next_y <= [$::core yMin] || $next_y >= [$::core yMax]} {
                continue
            }
            if {"$next_x,$next_y" in $seen} {
                continue
            }
            lappend seen "$next_x,$next_y"
            lappend candidates [list [expr {abs($next_x - $x) + abs($next_y - $y)}] $next_x $next_y]
        }
    }
    error "no free point near [microns $x] [microns $y] outside the macros"
}

# Place a new buffer centred on x, y (dbu), on the site grid and in the orientation of its row.
proc place_buffer {inst x y} {
    set master [$inst getMaster]
    set row_height [$master getHeight]
    set site_width [[lindex [$::block getRows] 0] getSpacing]
    set left [expr {[$::core xMin] + round(($x - [$master getWidth] / 2 - [$::core xMin]) / double($site_width)) * $site_width}]
    set bottom [expr {[$::core yMin] + round(($y - $row_height / 2 - [$::core yMin]) / double($row_height)) * $row_height}]
    set left [expr {min(max($left, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($bottom, [$::core yMin]), [$::core yMax] - $row_height)}]
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $bottom} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc add_buffer {name master_name input_net x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    place_buffer $inst $x $y
    return $inst
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of a group of pins' cells, moved out of the macros
proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [clear_of_macros [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# clk H-tree
# The trunk comes down on M7 from the pin to the centre of the core. From there an H reaches the centres of the
# four quadrants, and from each of those a smaller H reaches the centres of its four cells, 16 taps on a 4 by 4
# grid. Each branch point has two buffers side by side, one for the west half of its H and one for the east
# half, since one buffer driving the whole H was slow on these thin layers. Both halves have the same length.
# The root's halves carried 155 um and 31 fF of wire each and gave the first level a 92 ps edge, so the root has a
# buffer for each quarter of its H (quarter_levels), on wires of 115 um.
set trunk_buffer BUFx24_ASAP7_75t_SL
set quarter_levels 1
set tap_columns 4
set tap_rows 4

proc grid_cell {x y} {
    set column [expr {min(max(int(($x - [$::core xMin]) * $::tap_columns / [$::core dx]), 0), $::tap_columns - 1)}]
    set row [expr {min(max(int(($y - [$::core yMin]) * $::tap_rows / [$::core dy]), 0), $::tap_rows - 1)}]
    return [list $column $row]
}

set pin_box [[$block findBTerm clk] getBBox]
set centre_x [clear_of_bands [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $m7_bands]
set centre_y [clear_of_bands [expr {([$core yMin] + [$core yMax]) / 2}] $m6_bands]

# port buffer
# The SDC drives clk through a BUFx4, which took about 50 ps at SS over the trunk down to the root and left a 90
# to 100 ps edge there. A buffer right under the pin drives the trunk instead, and the port sees one input.
lassign [clear_of_macros $centre_x [expr {[$core yMax] - round(2 * $dbu)}]] port_x port_y
set port_buffer [add_buffer clk_tree_port $trunk_buffer $clk_net $port_x $port_y]
set branches [list [list [output_net $port_buffer] $centre_x $centre_y clk_tree_root]]
set levels [expr {round(log($tap_columns) / log(2))}]
set taps [dict create]
for {set level 1} {$level <= $levels} {incr level} {
    set offset_x [expr {[$core dx] / double(2 ** ($level + 1))}]
    set offset_y [expr {[$core dy] / double(2 ** ($level + 1))}]
    set next {}
    set index 0
    foreach branch $branches {
        lassign $branch input x y name
        lassign [clear_of_macros $x $y] place_x place_y
        foreach side_x {-1 1} {
            set side [expr {$side_x < 0 ? "west" : "east"}]
            if {$level > $quarter_levels} {
                set half [add_buffer ${name}_$side $trunk_buffer $input $place_x $place_y]
            }
            foreach side_y {-1 1} {
                if {$level <= $quarter_levels} {
                    set half [add_buffer ${name}_[expr {$side_y < 0 ? "south" : "north"}]_$side $trunk_buffer $input \
                        $place_x $place_y]
                }
                set x1 [clear_of_bands [expr {round($x + $side_x * $offset_x)}] $m7_bands]
                set y1 [clear_of_bands [expr {round($y + $side_y * $offset_y)}] $m6_bands]
                if {$level == $levels} {
                    set cell [grid_cell $x1 $y1]
                    lassign [clear_of_macros $x1 $y1] tap_x tap_y
                    dict set taps $cell [add_buffer clk_tap_[join $cell _] $trunk_buffer [output_net $half] $tap_x $tap_y]
                } else {
                    lappend next [list [output_net $half] $x1 $y1 clk_tree_${level}_$index]
                    incr index
                }
            }
        }
    }
    set branches $next
}
if {[dict size $taps] != $tap_columns * $tap_rows} {
    error "the H-tree has [dict size $taps] taps on a $tap_columns by $tap_rows grid"
}
puts "clk H-tree: $levels levels below the root, [dict size $taps] taps"

# clock gates by region
# A gate whose registers spread over several grid cells is split, one copy for each cell, and a copy with more
# than split_max_sinks registers is split again in halves across its longer side. Every gated branch is then local
# to its tap and of about the same depth. Groups under split_min_sinks registers stay with the largest group. Each
# gate sits at the centre of its registers and hangs on the tap of the cell it sits in. A copy whose registers
# spread over more than split_max_span um is split as well, since its leaf wires were the slowest part of the tree.
# That holds for copies of two or three registers too. A stray pair 135 um apart, joined to the largest group of
# its gate, was the latest branch by 14 ps before balancing (337.6 ps at SS), and every other branch was padded
# up to it.
set split_min_sinks 8
set split_max_sinks 16
set split_max_span 30

# launch side of the directory loop
# These registers start the directory loop's worst paths, and the paths into them have time to spare. On route-6's
# placement with the tree of the clock-spans run, the global route with every endpoint repaired left its worst paths
# (+34.6 to +44.9 ps) on these launches, at 281 to 294 ps with the derate, while their inputs had 91 ps or more. So
# they get gate copies and leaf buffers of their own, and the balance aims them launch_lead ps before the other sinks.
set launch_lead 20.0
set launch_registers {^u_directory\.(d1_key|d2_same|d2_size|d2_prev_match|allocated_valid|prev_bin|prev_live|wr_valid)(\\?\[|\$)}

proc is_launch {iterm} {
    return [regexp $::launch_registers [[$iterm getInst] getName]]
}

proc bisect {loads limit {span 0}} {
    set points {}
    foreach load $loads {
        lappend points [list $load {*}[centre_of [[$load getInst] getBBox]]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $limit && ($span == 0 || max($width, $height) <= $span)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

# A gate's delay follows its input edge, and the RVT gate is slow to pass a slow edge on, so every gate on the
# tree takes the SLVT cell of the same size, like the rest of the tree.
proc lvt_master {inst} {
    set name [[$inst getMaster] getName]
    set fast [[ord::get_db] findMaster [regsub {_(R|L)$} $name _SL]]
    if {$fast eq "NULL"} {
        return [$inst getMaster]
    }
    return $fast
}

foreach iterm [concat [dict get $clk_loads gate] [dict get [clock_loads $pclk_net] gate]] {
    [$iterm getInst] swapMaster [lvt_master [$iterm getInst]]
}

set gates_by_cell [dict create]
set copies 0
foreach iterm [dict get $clk_loads gate] {
    set gate [$iterm getInst]
    set gated [output_net $gate]
    set sides [dict create]
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            dict lappend sides [is_launch $load] $load
        }
    }
    set clusters {}
    dict for {launch side_loads} $sides {
        set groups [dict create]
        foreach load $side_loads {
            dict lappend groups [grid_cell {*}[centre_of [[$load getInst] getBBox]]] $load
        }
        set largest ""
        dict for {cell loads} $groups {
            if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
                set largest $cell
            }
        }
        dict for {cell loads} $groups {
            if {$cell ne $largest && [llength $loads] < $split_min_sinks} {
                dict lappend groups $largest {*}$loads
                dict unset groups $cell
            }
        }
        dict for {cell loads} $groups {
            foreach part [bisect $loads $split_max_sinks [expr {round($split_max_span * $dbu)}]] {
                lappend clusters [list [grid_cell {*}[centroid $part]] $part]
            }
        }
    }
    set index 0
    foreach cluster $clusters {
        lassign $cluster cell loads
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK" && [$pin getNet] ne "NULL"} {
                    [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                }
            }
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            $net setSigType CLOCK
            foreach pin [$copy getITerms] {
                if {[$pin isOutputSignal]} {
                    $pin connect $net
                }
            }
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            incr copies
        }
        incr index
        place_buffer $copy {*}[centroid $loads]
        dict lappend gates_by_cell $cell $copy
    }
}
puts "clk gates: [llength [dict get $clk_loads gate]] split into [expr {[llength [dict get $clk_loads gate]] + $copies}]"

# sinks to taps
# Each tap drives the gates of its cell directly, and the ungated registers of the cell through one more buffer,
# whose net the tree builder takes. The SRAM clock pins leave the net now and join the leaf level after the tree,
# since the tree builder would give them a tree of their own.
foreach iterm [dict get $clk_loads gate] {
    $iterm disconnect
}
dict for {cell gates} $gates_by_cell {
    foreach gate $gates {
        foreach pin [$gate getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
                $pin connect [output_net [dict get $taps $cell]]
            }
        }
    }
}
# Ungated registers are clustered like the gated ones, at most split_max_sinks to a leaf buffer at their centre, and
# the leaf buffers hang on the taps beside the gates. In route-2 they sat under one buffer a cell with the tree
# builder's levels below, about 100 ps after the gated branches, and every gate then took a chain of delay buffers.
set registers_by_cell [dict create]
foreach iterm [dict get $clk_loads register] {
    dict lappend registers_by_cell [list {*}[grid_cell {*}[centre_of [[$iterm getInst] getBBox]]] [is_launch $iterm]] $iterm
}
set leaf_buffers_made 0
set index_of [dict create]
dict for {key registers} $registers_by_cell {
    set cell [lrange $key 0 1]
    dict incr index_of $cell 0
    set index [dict get $index_of $cell]
    foreach cluster [bisect $registers $split_max_sinks [expr {round($split_max_span * $dbu)}]] {
        set cell_name [expr {[llength $cluster] > 8 ? "BUFx4f_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
        set buffer [add_buffer clk_leaf_[join $cell _]_$index $cell_name [output_net [dict get $taps $cell]] {*}[centroid $cluster]]
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect [output_net $buffer]
        }
        incr index
        incr leaf_buffers_made
    }
    dict set index_of $cell $index
}
set register_roots {}
set macro_pins [dict get $clk_loads macro]
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "clk sinks: [llength [dict get $clk_loads register]] ungated registers under $leaf_buffers_made leaf buffers,\
    [llength $macro_pins] SRAM clock pins held back"

# tap groups
# A tap that drives many gates over its cell gives the far ones a slow edge, and a gate is slow to pass one on.
# So the gates and leaf buffers of such a tap are split by position into groups of tap_group_size, each behind a
# buffer of its own.
set tap_group_size 12
set tap_group_buffer BUFx12f_ASAP7_75t_SL
set tap_groups 0
dict for {cell tap} $taps {
    set net [output_net $tap]
    set tap_loads [clock_loads $net]
    set loads [concat [dict get $tap_loads gate] [dict get $tap_loads repeater]]
    if {[llength $loads] <= $tap_group_size} {
        continue
    }
    set index 0
    foreach group [bisect $loads $tap_group_size] {
        set buffer [add_buffer clk_tap_[join $cell _]_$index $tap_group_buffer $net {*}[centroid $group]]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect [output_net $buffer]
        }
        incr index
        incr tap_groups
    }
}
puts "clk taps: $tap_groups group buffers"

# parallel taps
# The cells of the busiest banks had 32 group buffers on one tap (110 to 140 fF), and the tap and group buffer of
# their branches took 110 ps at SS, against 75 ps on a tap of 8. A tap with more than tap_max_groups group buffers
# shares them with further taps on the same input, each at the centre of its share.
set tap_max_groups 16
set parallel_taps [dict create]
dict for {cell tap} $taps {
    set inputs [dict get [clock_loads [output_net $tap]] repeater]
    if {[llength $inputs] <= $tap_max_groups} {
        continue
    }
    set shares [bisect $inputs $tap_max_groups]
    for {set index 1} {$index < [llength $shares]} {incr index} {
        set share [lindex $shares $index]
        set parallel [add_buffer clk_tap_[join $cell _]_part$index $trunk_buffer [[$tap findITerm A] getNet] {*}[centroid $share]]
        foreach iterm $share {
            $iterm disconnect
            $iterm connect [output_net $parallel]
        }
        dict set parallel_taps [list {*}$cell $index] $parallel
    }
}
set taps [dict merge $taps $parallel_taps]
puts "clk taps: [dict size $parallel_taps] parallel taps"

# Taps over macros only get no sinks, and we remove them.
dict for {cell tap} $taps {
    set net [output_net $tap]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
        dict unset taps $cell
    }
}
puts "clk taps: [dict size $taps] with sinks"
step_done "trunk, gates and taps"

# tree builder
# Listed nets get a tree each and nothing above them is rebuilt. Every gated net must be listed too, or its
# registers hang on the gate with no tree.
# Gate copies of up to direct_max_sinks registers drive them without a tree below, so that gate and registers see
# the same latency. In route-2 the tree builder's two levels and the delay buffers behind each gate put its
# registers about 90 ps after the gate, and the enable paths into the gates were the worst at the tree stage.
set direct_max_sinks 16
set direct 0
set roots [concat [list $pclk_net] $pclk_gated $register_roots]
dict for {cell gates} $gates_by_cell {
    foreach gate $gates {
        set registers [llength [dict get [clock_loads [output_net $gate]] register]]
        set others [expr {[llength [[output_net $gate] getITerms]] - 1 - $registers}]
        if {$others == 0 && $registers <= $direct_max_sinks} {
            set size [expr {$registers > 8 ? "ICGx4" : "ICGx2"}]
            $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
            incr direct
        } else {
            lappend roots [output_net $gate]
        }
    }
}
puts "clk gates driving their registers directly: $direct"
set root_names {}
foreach net $roots {
    lappend root_names [$net getName]
}
puts "tree builder: [llength $roots] nets"
set_clock_wire_rc
clock_tree_synthesis -clk_nets [join $root_names " "] -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_buffer BUFx16f_ASAP7_75t_SL \
    -apply_ndr none -no_insertion_delay
step_done "tree builder"

# SRAM clock pins on the leaf level
# Each SRAM gets a buffer of its own, in parallel with the nearest leaf buffer of an ungated branch and driven
# from the same net, so that the macro's 25 fF does not slow the registers of that leaf.
proc ungated_leaf_buffers {net} {
    set leaves {}
    foreach iterm [dict get [clock_loads $net] repeater] {
        set output [output_net [$iterm getInst]]
        if {$output eq "NULL"} {
            continue
        }
        if {[llength [dict get [clock_loads $output] register]]} {
            lappend leaves [$iterm getInst]
        }
        lappend leaves {*}[ungated_leaf_buffers $output]
    }
    return $leaves
}

# The leaf's own size, mostly BUFx2, put 12 of the 20 SRAMs after every gated branch at SS, by up to 36 ps, since
# the buffer stands outside the halo and drives 20 um of wire as well as the pin.
set sram_buffer BUFx8_ASAP7_75t_SL
set leaf_buffers [ungated_leaf_buffers $clk_net]
set index 0
foreach iterm $macro_pins {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set nearest ""
    foreach leaf $leaf_buffers {
        lassign [centre_of [$leaf getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no ungated leaf buffer on clk for the SRAM clock pins"
    }
    lassign [clear_of_macros $pin_x $pin_y] x y
    set buffer [add_buffer clk_sram_$index $sram_buffer [[$nearest findITerm A] getNet] $x $y]
    $iterm connect [output_net $buffer]
    puts [format "%s: beside %s, %.1f um from the pin" [[$iterm getInst] getName] [$nearest getName] [microns $best]]
    incr index
}
step_done "SRAM pins"

# legalise the tree
# We balance the tree where its cells will stay, so it is legalised first. The legaliser may put a clock cell back
# into a feedthrough crossing, so we check again after each round. A few cells in crowded rows keep coming back,
# and their trunk pins then need a short jog on M5.
proc legalise {} {
    detailed_placement
    for {set round 1} {$round <= 6} {incr round} {
        if {![clear_clock_cells_of_crossings $round]} {
            break
        }
        detailed_placement
    }
    puts "legalise: [llength [clock_cells_in_crossings]] clock cells left in feedthrough crossings"
}

legalise
step_done "legalise the tree"

# tree cells clear of blocked rows and columns
# A trunk pin in a row with under 3 free M6 tracks, or a column with under 3 free M7 tracks, takes its whole net
# below M6 at global route (see clock_cells_in_blocked_spans). The tree cells move clear here, before the balance
# times the tree, each to the nearest site, and the legaliser makes room for them among the other cells. Moved into
# free gaps after the balance, gate copies went up to 48 um from their registers in route-6. The tree cells are
# FIRM from here on.
place_clock_cells_clear_of_spans 3 1
set stranded [place_clock_cells_clear_of_spans 1 1]
foreach inst $stranded {
    puts "  left in a span: [$inst getName]"
}
foreach inst [clock_tree_cells] {
    $inst setPlacementStatus FIRM
}
legalise
estimate_parasitics -placement
step_done "tree cells clear of spans"

# balance
# The tree builder balances each listed net on its own, so gated and ungated branches, SRAMs and the pclk gates
# arrive apart. Below the taps, a branch whose latest sink is early by more than balance_step, about one delay
# buffer, gets one more buffer in front of its highest cell that is that early, so a tap group is delayed once
# rather than each gate under it. We repeat until no branch is that early. The target stays the latest arrival of
# the first pass, so that an overshoot does not raise it. The launch registers of the directory loop count as
# launch_lead ps later than they are, so their branches stop that much short of the target.
# A branch early by more than coarse_step takes the BUFx4 of 35 to 55 ps, and one nearer the target the BUFx2 of
# 20 to 35 ps. With the BUFx4 alone and a step of 25 ps, padded branches overshot the target by up to 20 ps and
# set the tree's latest sink.
set balance_step 14.0
set coarse_step 45.0
set balance_corner ss
set delay_buffer BUFx4_ASAP7_75t_L
set fine_delay_buffer BUFx2_ASAP7_75t_SL
set group_buffer BUFx8_ASAP7_75t_SL

# Buffers and gates below a net. The tree builder's dummy loads have no output and do not count.
proc tree_children {net} {
    set loads [clock_loads $net]
    set children {}
    foreach iterm [concat [dict get $loads repeater] [dict get $loads gate]] {
        if {[output_net [$iterm getInst]] ne "NULL"} {
            lappend children $iterm
        }
    }
    return $children
}

proc latest_below {net} {
    global arrival_of latest_of
    set latest ""
    set loads [clock_loads $net]
    foreach iterm [concat [dict get $loads register] [dict get $loads macro]] {
        if {[info exists arrival_of([$iterm getId])]} {
            set time $arrival_of([$iterm getId])
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    foreach iterm [tree_children $net] {
        set output [output_net [$iterm getInst]]
        if {$output eq "NULL"} {
            continue
        }
        set time [latest_below $output]
        set latest_of([$iterm getId]) $time
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    return $latest
}

proc insert_delay {net pins x y cell} {
    set names {}
    foreach iterm $pins {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    insert_buffer -net [$net getName] -load_pins $names -buffer_cell $cell \
        -location [list [microns $x] [microns $y]] -buffer_name clk_delay
}

proc pad_branches {net target} {
    global latest_of arrival_of
    set inserted 0
    set loads [clock_loads $net]
    set sinks {}
    set sinks_latest ""
    foreach iterm [concat [dict get $loads register] [dict get $loads macro]] {
        if {[info exists arrival_of([$iterm getId])]} {
            lappend sinks $iterm
            set time $arrival_of([$iterm getId])
            if {$sinks_latest eq "" || $time > $sinks_latest} {
                set sinks_latest $time
            }
        }
    }
    # Registers that share a net with later branches get a leaf buffer of their own first, which later passes
    # can delay like any other branch.
    if {[llength $sinks] && [llength [tree_children $net]] && $target - $sinks_latest > $::balance_step} {
        insert_delay $net $sinks {*}[centroid $sinks] $::group_buffer
        incr inserted
    }
    foreach iterm [tree_children $net] {
        if {![info exists latest_of([$iterm getId])] || $latest_of([$iterm getId]) eq ""} {
            continue
        }
        set inst [$iterm getInst]
        set output [output_net $inst]
        set early [expr {$target - $latest_of([$iterm getId])}]
        set next {}
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                lappend next $load
            }
        }
        set cell [expr {$early > $::coarse_step ? $::delay_buffer : $::fine_delay_buffer}]
        if {$early <= $::balance_step} {
            incr inserted [pad_branches $output $target]
        } elseif {[llength $next] == 1 && [is_repeater [[lindex $next 0] getInst]]} {
            # A delay buffer goes after the branch's own driver where that drives one buffer, since the slew is
            # sharp there and the delay predictable. Otherwise it goes in front of the branch.
            lassign [centre_of [[[lindex $next 0] getInst] getBBox]] x y
            insert_delay $output $next $x $y $cell
            incr inserted
        } else {
            lassign [centre_of [$inst getBBox]] x y
            insert_delay $net [list $iterm] $x $y $cell
            incr inserted
        }
    }
    return $inserted
}

set launch_count 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    incr launch_count [is_launch [sta::sta_to_db_pin $pin]]
}
if {!$launch_count} {
    error "balance: no clk register matches the directory loop's launch registers ($launch_registers)"
}
puts "balance: $launch_count launch registers of the directory loop aimed $launch_lead ps early"

set clk_starts {}
foreach tap [dict values $taps] {
    lappend clk_starts [output_net $tap]
}
foreach {clock_name starts} [list clk $clk_starts pclk [list $pclk_net]] {
    set target ""
    for {set pass 1} {$pass <= 10} {incr pass} {
        array unset arrival_of
        array unset latest_of
        set times {}
        foreach sink [clock_sink_arrivals $clock_name $balance_corner] {
            lassign $sink pin time
            set iterm [sta::sta_to_db_pin $pin]
            set arrival_of([$iterm getId]) [expr {[is_launch $iterm] ? $time + $launch_lead : $time}]
            lappend times $time
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$times]
        }
        set inserted 0
        foreach net $starts {
            latest_below $net
        }
        foreach net $starts {
            incr inserted [pad_branches $net $target]
        }
        puts [format "balance %s, pass %d: sinks %.1f to %.1f ps, %d delay buffers added" $clock_name $pass \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $inserted]
        if {!$inserted} {
            break
        }
    }
}
step_done balance

# The delay buffers land beside their loads, so a second round of legalising moves them little. Those that land
# in a blocked row or column then move clear of it as the tree did, a site or a row. After that the tree stays
# where it is, and the repairs and legalising below move other cells only.
legalise
place_clock_cells_clear_of_spans 3 1
set stranded [place_clock_cells_clear_of_spans 1 1]
foreach inst $stranded {
    puts "  left in a span: [$inst getName]"
}
foreach inst [clock_tree_cells] {
    $inst setPlacementStatus FIRM
}
legalise
global_connect
step_done "legalise"

# scan chains in tree order (flow/scan_order.tcl)
scan_order_chains clk pclk $scan_chains $scan_apb_chain
step_done "scan order"

# scan_en tree
# The gate copies joined the SE nets of their gates, so the tree that placement built for the flops is split again
# here (flow/scan_enable.tcl). The new buffers are legalised with the repairs below.
split_scan_enable_nets
step_done "scan_en tree"

# timing repair
# Port budgets follow the mean arrival at the registers once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
step_done "repair_design"
repair_timing -setup -max_passes $setup_repair_passes -repair_tns 0
step_done "setup repair"
# Hold is read again on routed parasitics, so we leave a few ps in hand.
set hold_repair_margin 10
repair_timing -hold -hold_margin $hold_repair_margin
step_done "hold repair"
legalise
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constrained

step_done "legalise and checks"
# reports
file mkdir $build_dir/reports
report_timing_summary $build_dir/reports/cts_timing.rpt
foreach clock_name {clk pclk} {
    set times {}
    foreach sink [clock_sink_arrivals $clock_name ss] {
        lappend times [lindex $sink 1]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%s at SS: %d sinks, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" $clock_name \
        [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}
report_design_area
step_done reports
save_stage $build_dir/4_cts.odb
