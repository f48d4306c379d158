# ============================================================================
# eco.tcl  Top timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] .. threshold_eco.tcl]
set ::clock_tree_built 1
open_stage 9_route.odb

lassign [split $routing_layers -] bottom_layer top_layer
set drc_report $build/reports/9_eco_drc.rpt
file delete $drc_report
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1]

extract_for_timing 9_eco
report_stage 9_eco_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The last setup misses after routing are mended here, on extracted wires,
# with the margin that the sign-off timer's own extraction may take back.
# Touched nets are routed again in place. Hold keeps 8 ps, since sign-off
# read the request inputs' hold at FF about 1 ps below the flow's 5 ps.
set eco_hold_margin 8
source_hook eco

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# The swaps keep every wire, so the parasitics extracted after the repair
# still hold.
extract_for_timing 9_eco
threshold_eco 9_eco

report_stage 9_eco
report_clock_arrival 9_eco

save_stage 9_eco
