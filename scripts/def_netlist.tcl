# ============================================================================
# def_netlist.tcl  Netlist of a DEF, without fill and tap cells
# ============================================================================

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

set no_logic {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend no_logic [$master getName]
    }
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells [lsort -unique $no_logic] $::env(NETLIST_OUT)
exit 0
