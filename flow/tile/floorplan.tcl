# ============================================================================
# floorplan.tcl  Tile outline, rows, tracks and taps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc

# ----------------------------------------------------------------------------
# Cell area, with the scan flops that replace the plain ones
# ----------------------------------------------------------------------------
set database [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
set scan_area 0.0
set flops     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [master_area $master]}]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* [$master getName]]} {
            set twin [$database findMaster [string map [list $plain $scan] [$master getName]]]
            set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
            incr flops
        }
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_height  [expr {$aspect_ratio * $die_width}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set tap_area  0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
}
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "%-24s %10.3f x %.3f um" "die"           $die_width $die_height]
puts $report [format "%-24s %10.3f x %.3f um" "core"          [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "%-24s %10.2f um2" "synthesized cell area" $cell_area]
puts $report [format "%-24s %10.2f um2 (%d flops)" "scan flop growth" $scan_area $flops]
puts $report [format "%-24s %10.2f um2" "tap cells"     $tap_area]
puts $report [format "%-24s %10.2f um2" "core area"     $core_area]
puts $report [format "%-24s %10.1f %%" "utilization"   [expr {100.0 * ($cell_area + $scan_area + $tap_area) / $core_area}]]
close $report

save_stage 2_floorplan
