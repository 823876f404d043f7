# the router's pin access catalog, taken out of a database before an ECO's routing sessions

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
