# ============================================================================
# eco.tcl  Tile threshold ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. threshold_eco.tcl]
set ::clock_tree_built 1
open_stage 9_2_route.odb

extract_for_timing 9_3_eco
report_stage 9_3_eco_before_swaps

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
threshold_eco 9_3_eco

report_stage 9_3_eco
save_stage 9_3_eco
