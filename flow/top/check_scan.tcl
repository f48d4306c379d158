# ============================================================================
# check_scan.tcl  Trace every top scan chain from port to port
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}]
read_db $build/$stage.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain elements
# ----------------------------------------------------------------------------
# From a net, the scan pins that it reaches through buffers and inverters:
# scan flop SI, lockup D, tile scan_in, the scan_out gate and the port.
proc scan_loads {net} {
    set found {}
    set inversions 0
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list tile $iterm $inverted]
                }
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[string match ${::lockup_cell} $master] && $pin eq "D"} {
                lappend found [list lockup $inst $inverted]
            } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                lappend found [list gate $inst $inverted]
            } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                }
            }
        }
    }
    return $found
}

proc output_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
set failures 0
set report [open $build/reports/${stage}_scan_trace.rpt w]
puts $report [format "%-5s %-12s %-5s %9s %8s %11s  %s" chain "scan out" tile "top flops" lockups inversions result]

set chains [llength [lsearch -all -inline [lmap b [$block getBTerms] {$b getName}] scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set lockups 0
    set tiles {}
    set inversions 0
    set end ""
    set fault ""
    # Inversions count the top's own flops and inverters, not the tile's.
    for {set step 0} {$step < 5000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set fault "[llength $loads] scan loads after step $step"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        incr inversions $inverted
        switch $kind {
            flop {
                incr flops
                incr inversions
                set net [output_net $object QN]
            }
            lockup {
                incr lockups
                set net [output_net $object Q]
            }
            tile {
                set inst  [$object getInst]
                set name  [[$object getMTerm] getName]
                lappend tiles [string map {\\ "" g_tile "" .u_tile "" \[ "" \] ""} [$inst getName]]
                set net [[$inst findITerm [string map {scan_in scan_out} $name]] getNet]
            }
            gate {
                set net [output_net $object Y]
            }
            port {
                set end $object
                break
            }
        }
        if {$net eq "NULL"} {
            set fault "open after step $step"
            break
        }
    }
    set ok [expr {$fault eq "" && $end eq "scan_out\[$chain\]" && [llength $tiles] == 1 && $lockups == 2}]
    if {!$ok} {
        incr failures
    }
    puts $report [format "%-5d %-12s %-5s %9d %8d %11d  %s" $chain $end [join $tiles ,] $flops $lockups \
        $inversions [expr {$ok ? "pass" : "FAIL $fault"}]]
}
close $report

if {$failures} {
    puts "CHECK FAIL scan $stage: $failures chains broken"
    exit 1
}
puts "CHECK PASS scan $stage: $chains chains"
