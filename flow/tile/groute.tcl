# ============================================================================
# groute.tcl  Tile global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 8_cts.odb
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $groute_adjustment
# The router writes its congestion report only where it finds overflow, so
# the report is emptied before each call and an earlier one never survives.
set congestion $build/reports/9_1_congestion.rpt
close [open $congestion w]
global_route -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage 9_1_groute_before_repair

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The same sequence as after the clock tree, on the routes' estimates.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
repair_timing -hold
unset_dont_use $hold_dont_use
detailed_placement
check_placement -verbose
close [open $congestion w]
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage 9_1_groute

save_stage 9_1_groute
