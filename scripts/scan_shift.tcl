# ska netlist for the scan shift simulation

set thread_count 4
if {[info exists ::env(SKA_THREADS)]} {
    set thread_count $::env(SKA_THREADS)
}
set_thread_count $thread_count

read_db $::env(SCAN_DATABASE)

# taps and fillers have no function to simulate
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
