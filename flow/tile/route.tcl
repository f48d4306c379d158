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

extract_for_timing 9_2_route
report_stage 9_2_route

save_stage 9_2_route
