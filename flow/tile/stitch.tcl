# ============================================================================
# stitch.tcl  Scan chains stitched by placed location
# ============================================================================

# Sourced by place.tcl after global placement, on the loaded design.

set database [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}

# The chains split the tile into west and east halves of equal count. Each
# runs north from its scan input in the western part of its half and back
# south in the eastern part, so both ends lie near the south edge pins.
proc snake {flops direction} {
    set strip [expr {round($::scan_strip * $::dbu)}]
    set ordered {}
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $strip}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set turn 0
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {$turn} { set row [lreverse $row] }
        lappend ordered {*}$row
        set turn [expr {!$turn}]
    }
    return $ordered
}

set flops  [lsort -integer -index 0 $flops]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]

set report [open $build/reports/7_scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half    [expr {[llength $members] / 2}]
    set order   [concat [snake [lrange $members 0 [expr {$half - 1}]] up] \
                        [snake [lrange $members $half end] down]]

    # Scan input port to the first flop.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # Last flop to the scan output port, which synthesis tied low.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        $scan_out disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }

    # The chain's end is gated by scan_en, so scan_out stays low in the
    # functional mode, as in the RTL that the testbench and the equivalence
    # check compare against. The port buffer is placed here, because the
    # port is constant in that mode and gets none later.
    lassign [[lindex $order end 2] getLocation] x y
    set gate   [odb::dbInst_create $block [$database findMaster $scan_out_gate] "scan_out_gate_$chain"]
    set buffer [odb::dbInst_create $block [$database findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    set gated  [odb::dbNet_create $block "scan_out_gated_$chain"]
    set port   [odb::dbNet_create $block "scan_out\[$chain\]"]
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port
    $scan_out connect $port

    puts $report [format "chain %d  %5d flops  from %s to %s" $chain [llength $order] \
        [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}
close $report
