# ============================================================================
# finish.tcl  Top fill, final timing and hand-off netlist
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
open_stage 9_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The keep-outs under the M7 straps served placement alone. Fill goes
# under the straps too, or each piece of row between two keep-outs would
# hold an n-well with no tap.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
check_placement -verbose

# Tree, repair and fill cells join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------
extract_for_timing 10_final
report_stage 10_final
report_clock_arrival 10_final

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set no_logic [concat $fill_cells $tap_cell]
save_stage 10_final
write_verilog -remove_cells $no_logic $build/10_final.v
