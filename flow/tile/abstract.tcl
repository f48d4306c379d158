# ============================================================================
# abstract.tcl  Tile LEF abstract and one corner's timing model
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage  $::env(VIEW_STAGE)
set corner [string tolower $corners]
if {[llength $corners] != 1} {
    error "a timing view is written with one corner loaded, not $corners"
}

# ----------------------------------------------------------------------------
# Constraints for the views
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. views_sdc.tcl]
set views_sdc $build/views_$corner.sdc
write_views_sdc $sdc $views_sdc -drop_driving_cells -free_scan_enable

regexp {^([0-9]+)_} $stage -> stage_number
set ::clock_tree_built [expr {$stage_number >= 8}]
set sdc $views_sdc
open_stage $stage.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set routed [block_is_routed [ord::get_db_block]]
if {$routed} {
    extract_for_timing views_$corner
    puts "views of $design from $stage: routed, extracted parasitics, clock tree $::clock_tree_built"
} else {
    estimate_parasitics -placement
    puts "views of $design from $stage: NOT ROUTED, placement estimates of wires, clock tree $::clock_tree_built"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# The abstract blocks M1 to M5 over the whole tile, pins and supply straps
# included, so the top routes over it on M6 and M7 alone. The make rule
# cuts its obstructions back around the pins and straps; the top's flow
# and the hand-off read that cut copy, fpu_tile.lef.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/${design}_abstract.lef
}

set report [open $build/reports/views_$corner.rpt w]
puts $report [format "%-16s %s" "source" $stage]
puts $report [format "%-16s %s" "routed" [expr {$routed ? "yes" : "no"}]]
puts $report [format "%-16s %s" "clock tree" [expr {$::clock_tree_built ? "yes" : "no"}]]
puts $report [format "%-16s %s" "corner" $corner]
close $report
