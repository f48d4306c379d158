# ============================================================================
# route.tcl  Top detailed route and repair on extracted wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
open_stage 8_groute.odb

lassign [split $routing_layers -] bottom_layer top_layer
set drc_report $build/reports/9_route_drc.rpt
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
for {set call 1} {$call <= $route_calls} {incr call} {
    file delete $drc_report
    detailed_route {*}$route_options
    set violations [route_violations $drc_report]
    puts "route call $call: $violations violations"
    if {$violations == 0} break
}

# Extraction stops on shorts, so the routed database is written first and
# a route that fails can still be inspected.
save_stage 9_route

extract_for_timing 9_route
report_stage 9_route_before_repair

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Where the router has a repair of its own on extracted wires, it runs here
# and routes the nets it touched again.
source_hook route

extract_for_timing 9_route
report_stage 9_route
report_clock_arrival 9_route

save_stage 9_route
