# ============================================================================
# place.tcl  Tile placement, scan stitching and placed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 6_bitslice.odb

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Routability also drives the placer, because timing alone left the
# multiplier's rows west of the product columns one track over the global
# router's adjusted capacity.
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] stitch.tcl]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the top sees one small
# load on each input and one known driver on each output.
buffer_ports -inputs -outputs

# Timing repair would otherwise remove or merge some of them.
set port_buffers {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
    foreach iterm [[$term getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS, ideal clock
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build/reports/7_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

save_stage 7_place
