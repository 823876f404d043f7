# ska ECO round's detailed route, a child session of flow/eco.tcl

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_wires.tcl
source $flow_dir/trunk_route.tcl
source $project_dir/scripts/trunk_guides.tcl
source $flow_dir/access_points.tcl

read_db $::env(SKA_ECO_ROUTE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# nets to route again
set in [open $::env(SKA_ECO_ROUTE_NETS)]
set names [split [string trim [read $in]] "\n"]
close $in
set listed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    dict set listed $name $net
}

# trunks routed again
# flow/eco.tcl may have routed some trunk nets again in trunk sessions of their own (SKA_ECO_ROUTE_TRUNKS). They
# get their new wires here and are held with the other trunks below. Those sessions saw no signal wires, so every
# signal net with a wire within 0.1 um of a new trunk shape on the same layer loses its wire and is routed again.
set new_trunks [dict create]
if {[info exists ::env(SKA_ECO_ROUTE_TRUNKS)] && $::env(SKA_ECO_ROUTE_TRUNKS) ne ""} {
    set in [open $::env(SKA_ECO_ROUTE_TRUNKS)]
    foreach line [split [read $in] "\n"] {
        if {[lindex $line 0] eq "net"} {
            dict set new_trunks [lindex $line 1] 1
        }
    }
    close $in
    eco_read_wires $block $::env(SKA_ECO_ROUTE_TRUNKS)
    set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
    set bin 2000
    set boxes [dict create]
    dict for {name flag} $new_trunks {
        dict unset listed $name
        foreach shape [trunk_wire_shapes [[$block findNet $name] getWire]] {
            lassign $shape layer x1 y1 x2 y2
            set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
            for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
                for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
                    dict lappend boxes $layer,$bx,$by $box
                }
            }
        }
    }
    set trunk_names [dict create]
    foreach entry [trunk_guide_nets] {
        dict set trunk_names [[lindex $entry 0] getName] 1
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set near 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]
                || [dict exists $listed [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        set hit 0
        while {!$hit && [$iterator getNextPath $path]} {
            while {!$hit && [$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
                    for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
                        if {![dict exists $boxes $layer,$bx,$by]} {
                            continue
                        }
                        foreach box [dict get $boxes $layer,$bx,$by] {
                            lassign $box bx1 by1 bx2 by2
                            if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        rename $iterator ""
        if {$hit} {
            dict set listed [$net getName] $net
            incr near
        }
    }
    puts "eco route: [dict size $new_trunks] trunk nets with wires from their own sessions, $near signal nets beside\
        them routed again"
}

# their guides
# write_guides gives each net's name, then one box and layer a line between parentheses.
set in [open $::env(SKA_ECO_ROUTE_GUIDES)]
set guided 0
set net NULL
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "("} {
        continue
    } elseif {$line eq ")"} {
        set net NULL
    } elseif {$net eq "NULL" && [llength $line] == 1} {
        set net [expr {[dict exists $listed $line] ? [dict get $listed $line] : "SKIP"}]
        if {$net ne "SKIP"} {
            $net clearGuides
            incr guided
        }
    } elseif {[llength $line] == 5 && $net ne "NULL"} {
        if {$net eq "SKIP"} {
            continue
        }
        lassign $line x1 y1 x2 y2 layer_name
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco route: unknown layer in guide line: $line"
        }
        set rect [odb::Rect]
        $rect init $x1 $y1 $x2 $y2
        odb::dbGuide_create $net $layer $layer $rect 0
    } else {
        error "eco route: unparsed guide line: $line"
    }
}
close $in

# held trunks
# The clock trunks that the round left alone keep their wires as fixed metal, as in the detailed route stage, so
# that the route does not bring back their pieces below M6.
set trunk_nets {}
foreach entry [trunk_guide_nets] {
    set net [lindex $entry 0]
    if {![dict exists $listed [$net getName]] && [$net getWire] ne "NULL"} {
        lappend trunk_nets $net
    }
}
set trunk_file [file rootname $::env(SKA_ECO_ROUTE_OUT)]_trunks.txt
eco_write_wires $block [lmap net $trunk_nets {$net getName}] $trunk_file
set held [hold_wires $trunk_nets]

# wires
# With SKA_ECO_ROUTE_ALL at 1 every other signal wire goes and the router lays the whole design again on the
# guides. Otherwise only the listed nets lose theirs.
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"
            && ($::env(SKA_ECO_ROUTE_ALL) || [dict exists $listed [$net getName]])} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
set unguided {}
dict for {name net} $listed {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "eco route: [llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}
puts "eco route: [dict size $listed] nets with new guides ($guided in the global route), wires of $unwired nets taken off,\
    [llength $held] trunk nets held"

# pin access catalog
# The router works out every pin's access points afresh in each session, and at its end writes them back into the
# database: for each master, it clears the slots that it computed and stores new points there, and points each
# instance's pins at them. A database that an earlier route has written already holds such a catalog, and after
# the round's edit it mixes instances that point into it with new and resized ones that point nowhere. route-9's
# second round, on such a database, routed to its end and then stopped with signal 11 in that write-back
# (odb::dbITerm::setAccessPoint); its first, on the detailed route stage's database, did not. So the catalog goes
# before the route: no instance, pin or master keeps an access point. The router computes the same points either
# way, since it reads none of them.
wipe_access_points $block

# route
# Given wires, the router keeps them and routes only the nets without wires.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M2-[lindex $signal_layers 1]
detailed_route -droute_end_iter $::env(SKA_ECO_ROUTE_PASSES) -output_drc $::env(SKA_ECO_ROUTE_DRC) \
    -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
release_wires $held
eco_read_wires $block $trunk_file
file delete $trunk_file

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "eco route: $unrouted nets with two or more pins have no wire"
}
puts "eco route: $violations router violations"
save_stage $::env(SKA_ECO_ROUTE_OUT)
