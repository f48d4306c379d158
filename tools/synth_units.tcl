# ============================================================================
# synth_units.tcl  Synthesis with modules kept, for counts by unit
# ============================================================================

# The project's synthesis script runs unchanged, with every module kept and
# a count of cells by module beside its flat count. UNITS_HIERARCHY "across"
# lets optimisation cross the kept borders, so the total equals the flat
# build's; "apart" builds each module alone.
set hierarchy [expr {[info exists ::env(UNITS_HIERARCHY)] ? $::env(UNITS_HIERARCHY) : "across"}]
if {$hierarchy ni {across apart}} {
    error "UNITS_HIERARCHY must be across or apart, not $hierarchy"
}

rename read_rtl read_rtl_flat
proc read_rtl {args} {
    if {$::hierarchy eq "across"} {
        set_keep_hierarchy -all -min_size 0 -across
    } else {
        set_keep_hierarchy -all -min_size 0
    }
    read_rtl_flat {*}$args
}

rename write_netlist write_netlist_flat
proc write_netlist {args} {
    report_cell_usage > [file join $::out reports 1_synth_cells_by_module.rpt]
    write_netlist_flat {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
