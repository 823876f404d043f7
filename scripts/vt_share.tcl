# ska threshold-voltage mix: the SLVT share of standard cells against its limit
# usage: CHECK_DATABASE=final.odb CHECK_SETTINGS=settings.tcl [CHECK_LIMITS=...] [CHECK_REPORT=...] openroad -exit ...
# The report goes to CHECK_REPORT, by default beside the database, and to the log.

if {![info exists ::env(CHECK_DATABASE)] || ![info exists ::env(CHECK_SETTINGS)]} {
    puts "ERROR set CHECK_DATABASE and CHECK_SETTINGS"
    exit 2
}
set database $::env(CHECK_DATABASE)
set report_path [file rootname $database]_vt.rpt
if {[info exists ::env(CHECK_REPORT)]} {
    set report_path $::env(CHECK_REPORT)
}
set limits_path signoff/ska.limits.toml
if {[info exists ::env(CHECK_LIMITS)]} {
    set limits_path $::env(CHECK_LIMITS)
}

# limit
# The specification's limits file holds no SLVT bar at present. A key slvt_pct in its [limits] table would take
# precedence over our own setting.
set limit ""
if {[file exists $limits_path]} {
    set handle [open $limits_path]
    set section ""
    foreach line [split [read $handle] "\n"] {
        set line [string trim [lindex [split $line #] 0]]
        if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} {
            continue
        }
        if {$section eq "limits" && [regexp {^slvt_pct\s*=\s*([0-9.]+)$} $line -> percent]} {
            set limit [expr {$percent / 100.0}]
            set limit_source "slvt_pct in $limits_path"
        }
    }
    close $handle
}
if {$limit eq ""} {
    if {[catch {source $::env(CHECK_SETTINGS)} message]} {
        puts "ERROR $::env(CHECK_SETTINGS): $message"
        exit 2
    }
    if {![info exists slvt_share_limit]} {
        puts "ERROR no slvt_pct in $limits_path and no slvt_share_limit in $::env(CHECK_SETTINGS)"
        exit 2
    }
    set limit $slvt_share_limit
    set limit_source "slvt_share_limit in $::env(CHECK_SETTINGS), since $limits_path has no slvt_pct"
}

if {[catch {read_db $database} message]} {
    puts "ERROR $database: $message"
    exit 2
}
set block [ord::get_db_block]

# count
# Taps, fill and decap have no signal pins and take no part in timing, so they are left out of the count.
set flavours {R RVT L LVT SL SLVT}
foreach {suffix name} $flavours {
    set cells($name) 0
}
set counted 0
set left_out [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        dict incr left_out [$master getName]
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $flavours $suffix]} {
        lappend unknown [$master getName]
        continue
    }
    incr cells([dict get $flavours $suffix])
    incr counted
}

# report
set lines [list "vt_share on $database"]
set left_text [lmap {name number} $left_out {string cat "$number $name"}]
lappend lines "$counted standard cells counted; taps, fill and decap (no signal pins) left out:\
    [expr {[llength $left_text] ? [join $left_text {, }] : "none"}]"
foreach {suffix name} $flavours {
    set share [expr {$counted ? $cells($name) / double($counted) : 0.0}]
    lappend lines [format "%-5s %-13s %7d  %5.1f%%" $name "*_ASAP7_75t_$suffix" $cells($name) [expr {100 * $share}]]
}
lappend lines [format "limit: SLVT at most %.1f%%, from %s" [expr {100 * $limit}] $limit_source]
set failed 0
if {[llength $unknown]} {
    lappend lines "ERROR [llength $unknown] cells of no known Vt: [join [lrange [lsort -unique $unknown] 0 9] {, }]"
    set failed 2
} elseif {!$counted} {
    lappend lines "ERROR no standard cells in $database"
    set failed 2
}
set slvt [expr {$counted ? $cells(SLVT) / double($counted) : 0.0}]
if {!$failed && $slvt > $limit} {
    set failed 1
}
lappend lines [format "vt_share: SLVT %.1f%% of %d cells, limit %.1f%%, %s" [expr {100 * $slvt}] $counted [expr {100 * $limit}] \
    [expr {$failed == 0 ? "pass" : ($failed == 1 ? "FAIL" : "could not judge")}]]

puts [join $lines "\n"]
file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines "\n"]
close $handle
exit $failed
