# ============================================================================
# block_views.tcl  Hand-off LEF, timing model, netlist and parasitics
# ============================================================================

set design   $::env(VIEW_DESIGN)
set database $::env(VIEW_DB)
set corner   $::env(VIEW_CORNER)
set out      $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# One corner's libraries and the database
# ----------------------------------------------------------------------------
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints for the views
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow views_sdc.tcl]
source [file join [file dirname [info script]] .. flow stage.tcl]
set views_sdc $out/${design}_views_$corner.sdc
write_views_sdc $::env(VIEW_SDC) $views_sdc -drop_driving_cells -free_scan_enable

set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $views_sdc
source $platform/setRC.tcl

# Hand-off constraints, from the slow corner's session
if {$corner eq "ss" && [info exists ::env(VIEW_HANDOFF_SDC)]} {
    if {![info exists ::outside]} {
        error "the views' constraints set no port reference (outside)"
    }
    set reference [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
    if {$reference eq ""} {
        error "the views' constraints chose no reference register"
    }
    foreach source_sdc $::env(VIEW_HANDOFF_SDC) {
        write_views_sdc $source_sdc $out/[file tail $source_sdc] -reference_pin [get_full_name $reference]
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {![block_is_routed $block]} {
    error "$database has no routed wires, and hand-off views come from a routed database"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/${design}_abstract.lef

    # Fill and tap cells carry no logic, so the netlist leaves them out.
    set no_logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend no_logic [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $no_logic] $out/$design.v
}
exit 0
