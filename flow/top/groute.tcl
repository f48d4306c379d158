# ============================================================================
# groute.tcl  Top global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
open_stage 7_cts.odb
set_wire_rc -clock -layer $cts_wire_layer
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its congestion report only where it finds overflow, so
# the report is emptied before each call and an earlier one never survives.
set congestion $build/reports/8_congestion.rpt
close [open $congestion w]
global_route -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage 8_groute_before_repair

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Slew and load were repaired at placement and after the tree, and a
# further round here finds no room in the bands, so only timing is
# repaired. The routes are then made again whole, because an incremental
# route leaves overflow in the north band.
set_opt_config -keep_reset_gates 1 -area_per_period $area_per_period
repair_timing -setup

# Hold cells as after the tree
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

close [open $congestion w]
global_route -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage 8_groute
report_clock_arrival 8_groute

save_stage 8_groute
