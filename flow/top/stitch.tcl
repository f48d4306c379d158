# ============================================================================
# stitch.tcl  Top scan chains through the tile chains
# ============================================================================

# Sourced by place.tcl after global placement, on the loaded design.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set row    [expr {round($row_height * $dbu)}]
set lockup [[ord::get_db] findMaster $lockup_cell]
set gating [[ord::get_db] findMaster $scan_out_gate]
set tiles  [tile_instances]
set spine  [expr {round([dict get [floorplan_geometry] spine_y] * $dbu)}]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Top flops by half and location
# ----------------------------------------------------------------------------
set halves [dict create north {} south {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend halves [expr {$y >= $spine ? "north" : "south"}] [list $x $y $inst]
}

# Orders flops in columns scan_strip wide, alternating north and south in
# each, from west to east or back.
proc snake {flops direction} {
    set strip [expr {round($::scan_strip * $::dbu)}]
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 0] / $strip}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set turn 0
    foreach key $keys {
        set column [lsort -integer -index 1 [dict get $columns $key]]
        if {$turn} {
            set column [lreverse $column]
        }
        lappend ordered {*}$column
        set turn [expr {!$turn}]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Port behind a net, through the port buffer and any repeaters on the way.
proc net_port {net} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set signals {}
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$other getNet] ne "NULL"} {
                    lappend signals [$other getNet]
                }
            }
            if {[llength $signals] == 2} {
                lappend nets {*}$signals
            }
        }
    }
    return "none"
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# A lockup latch just outside the tile edge that holds the pin, on the
# spine side. Detailed placement makes the place legal.
proc add_lockup {name clock pin} {
    set inst [odb::dbInst_create $::block $::lockup $name]
    [$inst findITerm CLK] connect $clock
    set tile [[$pin getInst] getBBox]
    set box  [$pin getBBox]
    set site [expr {round($::site_width * $::dbu)}]
    set x [expr {[$box xMin] / $site * $site}]
    if {[$box yMin] - [$tile yMin] < [$tile yMax] - [$box yMax]} {
        set y [expr {[$tile yMin] - 2 * $::row}]
    } else {
        set y [expr {[$tile yMax] + $::row}]
    }
    $inst setLocation $x [expr {$y / $::row * $::row}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Nearest row origin inside the core to a port's pin.
proc port_location {name} {
    set core [$::block getCoreArea]
    set site [expr {round($::site_width * $::dbu)}]
    set box  [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], [$box xMin]) / $site * $site}]
    set y [expr {max([$core yMin], min([$core yMax] - $::row, [$box yMin])) / $::row * $::row}]
    list $x $y
}

# Chains a list of flops from their SI pins to their QN nets, starting on
# net, and returns the last QN net.
proc chain_flops {net flops} {
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [new_net "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each half of the die is cut by x into equal segments, one for each tile
# chain of that row. Chain 2t+j runs from scan_in through the western half
# of its segment, a lockup latch, tile t's chain j, a second lockup latch,
# and the eastern half of the segment back west to scan_out. Both latches
# are open while the clock is low, so each level's data waits for the
# falling edge and the late tile clock can't race the top's flops.
#
# The last flop of a chain is a functional register far from the west
# edge, so scan_out is gated with scan_en to avoid a functional path to the
# port under its output budget.
# The port buffers of scan_in and scan_out were placed beside the tile,
# where the chain used to meet the port. Once the chain runs through the
# top's flops to the west edge they would be a detour of up to 600 um, so
# they join their port.
proc move_port_buffers {net keep x y} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq $keep || $inst eq $keep} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

set report [open $build/reports/6_place_scan_chains.rpt w]
puts $report [format "%-5s %-12s %-12s %-4s %-5s %6s %6s %6s %7s  %s" \
    chain "scan in" "scan out" tile chain before after "top" lockups "first and last top flop"]

set chains_per_row [expr {$tiles_per_row * $tile_chains}]
set stitched 0
set lockups  0
foreach half {north south} {
    set flops [lsort -integer -index 0 [dict get $halves $half]]
    set count [llength $flops]
    for {set segment 0} {$segment < $chains_per_row} {incr segment} {
        set first [expr {$segment * $count / $chains_per_row}]
        set last  [expr {($segment + 1) * $count / $chains_per_row - 1}]
        set members [lrange $flops $first $last]
        set middle  [expr {[llength $members] / 2}]
        set before  [snake [lrange $members 0 [expr {$middle - 1}]] east]
        set after   [snake [lrange $members $middle end] west]

        set tile  [expr {($half eq "north" ? 0 : $tiles_per_row) + $segment / $tile_chains}]
        set index [expr {$segment % $tile_chains}]
        set chain [expr {$tile * $tile_chains + $index}]
        set inst  [lindex $tiles $tile 1]
        set tile_in  [$inst findITerm "scan_in\[$index\]"]
        set tile_out [$inst findITerm "scan_out\[$index\]"]
        set clock [[[lindex $members 0 2] findITerm CLK] getNet]

        # Scan input, through the western flops, to the tile.
        set source [$tile_in getNet]
        set in_port [net_port $source]
        if {$in_port ne "none"} {
            lassign [port_location $in_port] x y
            move_port_buffers $source $tile_in $x $y
        }
        $tile_in disconnect
        set net [chain_flops $source $before]
        set latch [add_lockup "scan_lockup_in_$chain" $clock $tile_in]
        [$latch findITerm D] connect $net
        set net [new_net "scan_tile_in_$chain"]
        [$latch findITerm Q] connect $net
        $tile_in connect $net

        # Tile chain output, through the eastern flops, to the scan output.
        set sink [$tile_out getNet]
        set out_port [net_port $sink]
        if {$in_port eq "none" || $out_port eq "none"} {
            error "tile $tile chain $index is not joined to a scan port"
        }
        $tile_out disconnect
        set net [new_net "scan_tile_out_$chain"]
        $tile_out connect $net
        set latch [add_lockup "scan_lockup_out_$chain" $clock $tile_out]
        [$latch findITerm D] connect $net
        set net [new_net "scan_lockup_$chain"]
        [$latch findITerm Q] connect $net
        set net [chain_flops $net $after]
        set gate [odb::dbInst_create $block $gating "scan_out_gate_$chain"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $sink
        lassign [port_location $out_port] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        move_port_buffers $sink $gate $x $y

        incr stitched [llength $members]
        incr lockups 2
        puts $report [format "%-5d %-12s %-12s %-4d %-5d %6d %6d %6d %7d  %s %s" \
            $chain $in_port $out_port $tile $index [llength $before] [llength $after] \
            [llength $members] 2 [[lindex $before 0 2] getName] [[lindex $after end 2] getName]]
    }
}
puts $report [format "%-24s %6d" "top flops stitched" $stitched]
puts $report [format "%-24s %6d" "lockup latches" $lockups]
close $report

global_connect

# Every top flop must be on a chain.
set loose 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr loose
    }
}
if {$loose} {
    error "$loose scan flops have no scan input"
}
