# ============================================================================
# route_report.tcl  Routed and unrouted signal nets of a database
# ============================================================================

set database $::env(ROUTE_DB)
set report   $::env(ROUTE_REPORT)

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Signal nets
# ----------------------------------------------------------------------------
# A net with two or more pins needs a wire. Supply nets are left out, since
# the power grid is judged elsewhere.
set nets     0
set routed   0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel [format "%-28s %10d" "signal nets" $nets]
puts $channel [format "%-28s %10d" "routed nets" $routed]
puts $channel [format "%-28s %10d" "unrouted nets" [llength $unrouted]]
foreach name [lrange [lsort $unrouted] 0 19] {
    puts $channel "unrouted net $name"
}
close $channel
exit 0
