# ============================================================================
# scan.tcl  Swap every plain flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 4_pdn.odb

# The kit's scan insertion command crashes on this platform, so the swap is
# made on the database. SDFH has only QN, like DFFHQN, so each flop keeps its
# output polarity and its D, CLK and QN nets.
set database [ord::get_db]
set block    [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set fast    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap {
        if {![string match ${plain}_* $master]} continue
        set name [$inst getName]
        # The port registers of the tightest budgets and the launch registers
        # of the slowest internal paths take the low-threshold twin. An input
        # register must fit both the late input budget at SS and the hold
        # check at FF, and the shorter setup widens that window.
        if {[regexp $fast_registers [lindex [split [string map {\\ ""} $name] .] end]]} {
            set master [regsub {_(L|R|SL)$} $master _$fast_vt]
            incr fast
        }
        set twin [$database findMaster [string map [list $plain $scan] $master]]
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
        incr swapped
    }
}

# The new instances take their supply pins from the grid's connections.
global_connect

set report [open $build/reports/5_scan.rpt w]
puts $report [format "%-16s %6d" "flops swapped" $swapped]
puts $report [format "%-16s %6d" "of them $fast_vt" $fast]
close $report

save_stage 5_scan
