# ============================================================================
# cts.tcl  Tile clock tree and post-tree timing repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 7_place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk is routed on the upper layers, so its wires are estimated with
# the M5 values rather than the platform's, which are close to M2.
set_wire_rc -clock -layer $cts_wire_layer

# Both clock gates stay in the tree. The root gate drives every register but
# the reset and fenced registers, and the divider's gate hangs below it.
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span]
source_hook cts
clock_tree_synthesis {*}$tree_options

# The builder puts two buffers in series between the clock pin and the root
# gate. Both branches share them, but the issue input paths pay the derate
# on them without pessimism removal, as the input delays count from a
# register's clock. The second buffer is removed, so the common latency
# shrinks and the branches stay balanced.
set block     [ord::get_db_block]
set pin_net   [[$block findBTerm core_clk] getNet]
set pin_loads [$pin_net getITerms]
if {[llength $pin_loads] == 1} {
    set root_buffer [[lindex $pin_loads 0] getInst]
    set root_loads  {}
    foreach iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend root_loads [$iterm getInst]
        }
    }
    if {[llength $root_loads] == 1 && [string match BUF* [[[lindex $root_loads 0] getMaster] getName]]} {
        remove_buffers [[lindex $root_loads 0] getName]
    }
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which only
# exists now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_stage 8_cts_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The issue inputs have a narrow window: the late input budget at SS and a
# minimum input delay of 50 ps at FF. Setup is first repaired with a margin, so
# hold buffers have room, and hold takes SLVT buffers, whose delay grows
# least from FF to SS. A second pass wins back setup and mends hold again.
repair_design
repair_timing -setup -setup_margin $setup_margin
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
repair_timing -hold
unset_dont_use $hold_dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts

save_stage 8_cts
