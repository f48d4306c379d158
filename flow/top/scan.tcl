# ============================================================================
# scan.tcl  Swap the top's flops for scan flops
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 4_pdn.odb

# The kit's scan insertion command crashes on this platform, so the swap is
# made on the database. SDFH has only QN, like DFFHQN, so each flop keeps its
# output polarity and its D, CLK and QN nets.
set database    [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

array set swapped {}
set fast 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap {
        if {![string match ${plain}_* $master]} continue
        set name [$inst getName]
        # The arbiters' pointer registers end the worst arbitration paths,
        # so they take the low-threshold twin for its shorter setup.
        if {[regexp $fast_registers [lindex [split [string map {\\ ""} $name] .] end]]} {
            set master [regsub {_(L|R|SL)$} $master _$fast_vt]
            incr fast
        }
        set twin [$database findMaster [string map [list $plain $scan] $master]]
        if {$twin eq "NULL"} {
            error "no scan twin for $master"
        }
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped([$twin getName])
    }
}

# Every register of the top must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match SDFH* [$master getName]]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}

# The new instances take their supply pins from the grid's connections.
global_connect

set total 0
set report [open $build/reports/5_scan.rpt w]
foreach master [lsort [array names swapped]] {
    puts $report [format "%-24s %6d" $master $swapped($master)]
    incr total $swapped($master)
}
puts $report [format "%-24s %6d" "flops swapped" $total]
puts $report [format "%-24s %6d" "flops left plain" $plain]
puts $report [format "%-24s %6d" "flops taken $fast_vt" $fast]
close $report

if {$fast == 0} {
    error "no register matches $fast_registers"
}
if {$plain} {
    error "$plain registers are not scan flops"
}

save_stage 5_scan
