# ============================================================================
# cell_kinds.tcl  Cells of a final database by the step that added them
# ============================================================================

set level    $::env(KINDS_LEVEL)
set database $::env(KINDS_DB)
set report   $::env(KINDS_REPORT)

if {![file readable $database]} {
    puts "KINDS-ERROR $level: no database $database"
    puts "KINDS $level FAIL"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Kinds by instance name
# ----------------------------------------------------------------------------
# The router names the cells of each repair after the step, and synthesis
# names its own cells after a register or with a leading underscore, so a
# name that fits no rule is an error rather than a guess.
set kinds {
    clock        {^clkbuf|^clkinv|^clkload}
    hold         {^hold[0-9]}
    port         {^input[0-9]|^output[0-9]}
    repair       {^rebuffer[0-9]|^split[0-9]}
    restructure  {^remap[0-9]}
    slew_load    {^load_slew[0-9]}
    wire_length  {^max_length[0-9]}
    scan         {^scan_}
    synthesis    {^_|\$_|\.|\[}
}

set counts {}
set unknown {}
set fill 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    switch [$master getType] {
        CORE_SPACER {
            incr fill
            continue
        }
        CORE_WELLTAP {
            incr taps
            continue
        }
    }
    set name [$inst getName]
    set found ""
    foreach {kind pattern} $kinds {
        if {[regexp $pattern $name]} {
            set found $kind
            break
        }
    }
    if {$found eq ""} {
        lappend unknown $name
        continue
    }
    dict incr counts $found
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set cells 0
dict for {kind number} $counts {
    incr cells $number
}
set channel [open $report w]
puts $channel [format "%-24s %8s" kind cells]
foreach {kind pattern} $kinds {
    puts $channel [format "%-24s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $channel [format "%-24s %8d" "standard cells" $cells]
puts $channel [format "%-24s %8d" "taps and row ends" $taps]
puts $channel [format "%-24s %8d" "placed instances" [expr {$cells + $taps}]]
puts $channel [format "%-24s %8d" "fill and decap" $fill]
close $channel

if {[llength $unknown]} {
    puts "KINDS-ERROR $level: [llength $unknown] cells of no known kind, first [lindex $unknown 0]"
    puts "KINDS $level FAIL"
    exit 1
}
puts "KINDS $level PASS [expr {$cells + $taps}] placed instances"
exit 0
