# ============================================================================
# pdn.tcl  Top power grid: rails, M6/M7 straps, M8/M9 mesh
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 3_pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 strap pitch from the tile columns
# ----------------------------------------------------------------------------
# Rails in a channel have no other way up, so every channel must hold an
# M7 pair. The pitch divides the column pitch (tile and channel) and one
# pair of each column is centred on the channel.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_left  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set geometry   [floorplan_geometry]
set channel    [dict get $geometry channel]
set column     [dict get $geometry column]
set centre     [expr {[dict get $geometry edge_start] + $channel / 2}]
set m7_pitch   [expr {$column / $m7_per_column}]
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
set m7_offset  [expr {fmod($centre - $core_left - $m7_pair / 2, $m7_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails rise to M7 through stacked vias, so no M6 runs over the top's own
# rows, where it would block those stacks. M7 straps stay inside the core,
# short of the M7 signal pins on the long edges. The M9 straps are the
# block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset

# Vias between M8 and M9 are spread to the pitch that the kit's cut rules
# need, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------
# M6 straps run over each tile only, across its M5 supply pins, and meet
# the M7 straps above. V6 cuts are spread to the kit's spacing, which the
# default arrays break. The grid has no halo, because one would take the
# vias off the rail that lies on the row cut below each south tile.
define_pdn_grid -macro -cells $tile_master -name tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

set report [open $build/reports/4_pdn.rpt w]
puts $report [format "%-8s %-10s %8s %8s %8s" layer use width spacing pitch]
puts $report [format "%-8s %-10s %8.3f %8s %8.3f" M1 rails $rail_width - $rail_pitch]
puts $report [format "%-8s %-10s %8.3f %8s %8.3f" M2 rails $rail_width - $rail_pitch]
puts $report [format "%-8s %-10s %8.3f %8.3f %8.3f" M6 "tile straps" $m6_width $m6_spacing $m6_pitch]
puts $report [format "%-8s %-10s %8.3f %8.3f %8.3f  offset %.3f" M7 straps $m7_width $m7_spacing $m7_pitch $m7_offset]
puts $report [format "%-8s %-10s %8.3f %8s %8.3f" M8 mesh $mesh_width - $mesh_pitch]
puts $report [format "%-8s %-10s %8.3f %8s %8.3f" M9 "mesh, pins" $mesh_width - $mesh_pitch]
foreach net {VDD VSS} {
    set wires 0
    set vias  0
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} { incr vias } else { incr wires }
        }
    }
    puts $report [format "%-8s %8d wires %8d vias" $net $wires $vias]
}
close $report

save_stage 4_pdn
