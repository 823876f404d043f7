# ska ECO round's detailed route, a child session of flow/eco.tcl

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_wires.tcl
source $flow_dir/trunk_route.tcl
source $project_dir/scripts/trunk_guides.tcl

# Takes every access point out of the database: each instance's index and its pins' preferred points, each
# master pin's slots, and what is left in the block's list. Fails if any is left.
proc wipe_access_points {block} {
    set masters [dict create]
    set iterms 0
    foreach inst [$block getInsts] {
        $inst setPinAccessIdx -1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
            incr iterms
        }
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set before [llength [$block getAccessPoints]]
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < 16} {incr slot} {
                    $mpin clearPinAccess $slot
                }
            }
        }
    }
    # the list is read again, since the masters' clear has freed most of it
    set destroyed 0
    foreach ap [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $ap
        incr destroyed
    }
    set left [llength [$block getAccessPoints]]
    puts "eco route: pin access catalog taken off: $before access points, $destroyed of them outside the masters'\
        slots, preferred points of $iterms pins, [dict size $masters] masters"
    if {$left} {
        error "eco route: $left access points left in the block after the catalog was taken off"
    }
}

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
