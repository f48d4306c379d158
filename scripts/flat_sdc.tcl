# ============================================================================
# flat_sdc.tcl  Top constraints read over a flat netlist
# ============================================================================

# The SDC counts the port budgets from the mean clock arrival at the
# registers. In the top's own timing each tile is a macro whose registers
# take no part, so they are hidden from the SDC's helper while it reads.
# Counted in, they move the reference wherever the tiles' tree and the
# top's differ, and the port checks no longer match the top's own run.
# Returns the message of a failed read, or an empty string.
proc read_flat_sdc {sdc tiles} {
    set ::flat_sdc_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
    set hidden {}
    foreach command {::sta::all_registers ::all_registers} {
        if {[info commands $command] ne ""} {
            rename $command ${command}_flat
            proc $command args "flat_sdc_top_registers ${command}_flat {*}\$args"
            lappend hidden $command
        }
    }
    if {[catch {uplevel #0 [list read_sdc $sdc]} message]} {
        set failure $message
    } else {
        set failure ""
    }
    foreach command $hidden {
        rename $command ""
        rename ${command}_flat $command
    }
    return $failure
}

proc flat_sdc_top_registers {command args} {
    lmap pin [$command {*}$args] {
        set name [get_full_name $pin]
        if {[lsearch -exact $::flat_sdc_prefixes [string range $name 0 [string first / $name]]] >= 0} continue
        set pin
    }
}
