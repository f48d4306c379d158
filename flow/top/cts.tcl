# ============================================================================
# cts.tcl  Top clock tree and post-tree timing repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
open_stage 6_place.odb

set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk runs on the upper layers, so its wires are estimated with the
# M5 values rather than the platform's, which are close to M2.
set_wire_rc -clock -layer $cts_wire_layer
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance

# Every tile's clock pin is a sink with the insertion delay of its timing
# view, so the tree clocks the tiles early by that much and the top's
# registers meet the tiles' internal clock.
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span]
source_hook cts
clock_tree_synthesis {*}$tree_options

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which only
# exists now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_stage 7_cts_before_repair
report_clock_arrival 7_cts_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_opt_config -keep_reset_gates 1 -area_per_period $area_per_period
repair_design
repair_timing -setup
# Request inputs count from the mean clock arrival, and the 5% derates on a
# tree of about 350 ps leave each of them some 60 ps short of hold at SS.
# The kit's delay cells, barred from every other step, serve here alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
report_clock_arrival 7_cts

save_stage 7_cts
