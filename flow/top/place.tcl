# ============================================================================
# place.tcl  Top placement around the fixed tiles, placed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 5_scan.odb

set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry]
set span     [dict get $geometry span]
set start    [dict get $geometry edge_start]
set channel  [dict get $geometry channel]
set column   [dict get $geometry column]

proc snap {value step} {
    expr {int(round($value / $step)) * $step}
}

# Box {x0 y0 x1 y1} in microns, on the site and row grid.
proc add_region {name box instances} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {int(round([snap $x0 $::site_width] * $::dbu))}] [expr {int(round([snap $y0 $::row_height] * $::dbu))}] \
        [expr {int(round([snap $x1 $::site_width] * $::dbu))}] [expr {int(round([snap $y1 $::row_height] * $::dbu))}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
}

# Band rows split into the outer strip (port registers) and the inner part.
proc band_strips {core} {
    set cores_per_edge [expr {$::core_count / 2}]
    if {$core < $cores_per_edge} {
        lassign [dict get $::geometry north_band] inner outer
        return [list [expr {$outer - $::port_depth}] $outer $inner [expr {$outer - $::port_depth}]]
    }
    lassign [dict get $::geometry south_band] outer inner
    return [list $outer [expr {$outer + $::port_depth}] [expr {$outer + $::port_depth}] $inner]
}

array set port_cells {}
array set arbiter_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_core\[([0-9]+)\]\.u_port\.} $name -> core]} {
        lappend port_cells($core) $inst
    } elseif {[regexp {^g_tile\[([0-9]+)\]\.u_(arbiter|xbar_join)\.} $name -> tile]} {
        lappend arbiter_cells($tile) $inst
    }
}

# The port buffers join their core's registers.
foreach {port width} [core_fields] {
    for {set core 0} {$core < $core_count} {incr core} {
        for {set bit 0} {$bit < $width} {incr bit} {
            set net [[$block findBTerm "$port\[[expr {$core * $width + $bit}]\]"] getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend port_cells($core) $inst
                }
            }
        }
    }
}

for {set core 0} {$core < $core_count} {incr core} {
    set slot [expr {$core % ($core_count / 2)}]
    lassign [band_strips $core] port_y0 port_y1
    set x0 [expr {$start + $slot * $span}]
    add_region port_$core [list $x0 $port_y0 [expr {$x0 + $span}] $port_y1] $port_cells($core)
}

foreach entry [tile_instances] {
    set tile [lindex $entry 0]
    set slot [expr {$tile % $tiles_per_row}]
    set core [expr {$tile < $tiles_per_row ? 0 : $core_count - 1}]
    lassign [band_strips $core] - - inner_y0 inner_y1
    set centre [expr {$start + $channel / 2 + $slot * $column}]
    set x0 [expr {max($centre - $arbiter_width / 2, $start)}]
    add_region arbiter_$tile [list $x0 $inner_y0 [expr {$x0 + $arbiter_width}] $inner_y1] $arbiter_cells($tile)
}

# ----------------------------------------------------------------------------
# Keep-outs under the M7 straps
# ----------------------------------------------------------------------------
# Every rail rises to each M7 strap through a stack of vias, which leaves
# no way into the pins of a cell beneath it. The router was left with over
# a thousand violations at these stacks in the port strips, so no cell is
# placed under a strap pair or within strap_keepout of it.
# Taps placed with the floorplan stay where they are, and the keep-out is
# cut around them.
set keepout [expr {int(round($strap_keepout * $dbu))}]
set fixed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lappend fixed [$inst getBBox]
    }
}
set blockages 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
            set x0 [expr {[$shape xMin] - $keepout}]
            set x1 [expr {[$shape xMax] + $keepout}]
            set cuts {}
            foreach box $fixed {
                if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                    lappend cuts [list [$box yMin] [$box yMax]]
                }
            }
            set y [$shape yMin]
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut low high
                if {$low > $y} {
                    odb::dbBlockage_create $block $x0 $y $x1 $low
                    incr blockages
                }
                set y [expr {max($y, $high)}]
            }
            if {$y < [$shape yMax]} {
                odb::dbBlockage_create $block $x0 $y $x1 [$shape yMax]
                incr blockages
            }
        }
    }
}
puts "place: $blockages keep-outs under M7 straps"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Placement weights nets by timing but keeps its own repair out of the
# netlist. That repair took about 21,000 buffers into the bands and
# channels, and the slew, load and setup repairs below buffer the nets
# that need it on the estimate above.
set_opt_config -area_per_period $area_per_period
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] stitch.tcl]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Scan enable is held by case analysis, so port buffering and every later
# repair skip it. Its net reaches every tile and gets its buffer tree here,
# alone and on the platform's wire, because its routed slews are never
# checked again in the flow. Priced at the long nets' wire, the tree left
# 60 scan-enable pins up to 375 ps at sign-off, over the 320 ps limit.
set scan_enable_net [get_nets -of_objects [get_ports scan_en]]
set other_nets [get_nets -filter "name != [get_full_name $scan_enable_net]" *]
set_dont_touch $other_nets
set_wire_rc -signal -resistance $scan_enable_resistance -capacitance $scan_enable_capacitance
estimate_parasitics -placement
repair_design -case_ports
unset_dont_touch $other_nets
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance

estimate_parasitics -placement
repair_design
detailed_placement

# Reset gates stay as written, so that reset paths remain provable against
# the RTL.
set_opt_config -keep_reset_gates 1
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS, ideal clock
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Tile pins by name, for the two single-cycle paths between the top and
# the tiles: port register through arbiter and crossbar to in_*, and the
# writeback loop from out_valid and out_core back to out_pop.
set tile_cells [get_cells -filter "ref_name == $tile_master" *]
proc tile_pins {pattern} {
    set pins {}
    foreach pin [get_pins -of_objects $::tile_cells] {
        if {[string match $pattern [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set report $build/reports/6_place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report

set arbitration $build/reports/6_place_arbitration.rpt
report_checks -path_delay max -to [tile_pins in_*] -group_path_count $report_paths \
    -endpoint_path_count 1 -fields {fanout} -digits 1 > $arbitration

set writeback $build/reports/6_place_writeback.rpt
report_checks -path_delay max -through [tile_pins out_valid] -to [tile_pins out_pop] \
    -group_path_count $report_paths -endpoint_path_count 1 -fields {fanout} -digits 1 > $writeback
report_checks -path_delay max -through [tile_pins out_core*] -to [tile_pins out_pop] \
    -group_path_count $report_paths -endpoint_path_count 1 -fields {fanout} -digits 1 >> $writeback

# The top's share of each tile pin budget: latest arrival against the
# tile's input delay.
set budgets [open $build/reports/6_place_budgets.rpt w]
puts $budgets [format "%-12s %8s %10s %8s  %s" pins budget arrival margin "worst pin"]
foreach {pattern budget} $tile_pin_budgets {
    set latest 0.0
    set latest_pin ""
    foreach pin [tile_pins $pattern] {
        set arrival [get_property $pin arrival_max]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    puts $budgets [format "%-12s %8.1f %10.1f %8.1f  %s" $pattern $budget $latest \
        [expr {$budget - $latest}] $latest_pin]
}
close $budgets

report_checks -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they get the extraction rules' values here. The M9 straps are the feeds.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach cell $tile_cells {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power $tile_power
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

set drop [open $build/reports/6_place_drop.rpt w]
puts $drop [format "%-6s %10s %10s %8s  %s" net "top mV" "tiles mV" "worst %" "tile power $tile_power W each"]
foreach net {VDD VSS} {
    set voltages $build/reports/6_place_$net.csv
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
    set ideal [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    array set worst {top 0.0 tiles 0.0}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set kind [expr {[string match *u_tile* [lindex $fields 0]] ? "tiles" : "top"}]
        set worst($kind) [expr {max($worst($kind), abs($ideal - [lindex $fields end]))}]
    }
    close $file
    puts $drop [format "%-6s %10.2f %10.2f %8.2f" $net [expr {1000 * $worst(top)}] [expr {1000 * $worst(tiles)}] \
        [expr {100 * max($worst(top), $worst(tiles)) / $supply_voltage}]]
}
close $drop

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area  0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            incr flavour($vt)
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set summary [open $build/reports/6_place.rpt w]
puts $summary [format "%-28s %10d" "placed cells (no taps)" $cells]
puts $summary [format "%-28s %10.1f um2" "cell area"            $cell_area]
puts $summary [format "%-28s %10.1f um2" "tap area"             $tap_area]
puts $summary [format "%-28s %10.1f um2" "row area (outside tiles)" $row_area]
puts $summary [format "%-28s %10.1f %%" "utilization of rows"    [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
foreach vt {L R SL} {
    puts $summary [format "%-28s %10d (%.1f %%)" "cells in ${vt}VT" $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
puts $summary [format "%-28s %10.1f ps" "worst setup slack"      [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "%-28s %10.1f ps" "total negative slack"   [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary

save_stage 6_place
