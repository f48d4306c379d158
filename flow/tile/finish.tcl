# ============================================================================
# finish.tcl  Tile fill, final timing and hand-off netlist
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 9_3_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose

# Tree, repair and fill cells join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------
extract_for_timing 10_final
report_stage 10_final

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set no_logic [concat $fill_cells $tap_cell]
save_stage 10_final
write_verilog -remove_cells $no_logic $build/10_final.v
