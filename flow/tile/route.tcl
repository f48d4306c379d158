# ============================================================================
# route.tcl  Tile detailed route and repair on extracted wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 9_1_groute.odb

lassign [split $routing_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/9_2_route_drc.rpt -verbose 1]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route {*}$route_options

extract_for_timing 9_2_route
report_stage 9_2_route_before_repair

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Where the router has a repair of its own on extracted wires, it runs here
# and routes the nets it touched again.
source_hook route

# ----------------------------------------------------------------------------
# Exponent chain to SL
# ----------------------------------------------------------------------------
# The chain takes its SL twins only after routing, because the repair from
# placement on chooses the threshold of combinational cells again and took
# this chain's SL cells back to L and R. Each twin has the same footprint
# and pin shapes, so the routes stand. The names are synthesis's own, and a
# missing name or another kind stops the stage.
proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

set database [ord::get_db]
set block    [ord::get_db_block]
set swaps    {}
foreach {name kind} $routed_fast_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "exponent chain: no cell $name in the routed tile"
    }
    set master [$inst getMaster]
    if {![regexp "^${kind}_ASAP7_75t_(L|R|SL)\$" [$master getName]]} {
        error "exponent chain: $name is [$master getName], not $kind"
    }
    set twin [$database findMaster [regsub {_(L|R|SL)$} [$master getName] _$fast_vt]]
    if {$twin eq "NULL" || [pin_shapes $twin] ne [pin_shapes $master]} {
        error "exponent chain: $name has no $fast_vt twin with the footprint of [$master getName]"
    }
    lappend swaps $inst $twin
}

set report [open $build/reports/9_2_route_swap.rpt w]
foreach {inst twin} $swaps {
    puts $report [format "%-10s %-22s %s" [$inst getName] [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
}
close $report

extract_for_timing 9_2_route
report_stage 9_2_route

save_stage 9_2_route
