# ============================================================================
# pins.tcl  Tile pins by edge and bit band
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
lassign [slice_bands] band_base band_pitch

# ----------------------------------------------------------------------------
# Ports by group
# ----------------------------------------------------------------------------
# Bit i of each operand and of the result shares band i, so the bit-slice
# columns line up with the pins across the tile.
set west_bits   {}
set west_fields {}
set west_end    {}
set east_bits   {}
set east_fields {}
set east_end    {}
set south       {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
    regexp {^([A-Za-z_0-9]+)(\[([0-9]+)\])?$} $bterm -> base -> bit
    switch -glob $base {
        in_operand_a        { lappend west_bits [list $bit 0 $bterm] }
        in_operand_b        { lappend west_bits [list $bit 1 $bterm] }
        in_operand_c        { lappend west_bits [list $bit 2 $bterm] }
        in_*                { lappend west_fields $bterm }
        issue_ready -
        div_ready           { lappend west_end $bterm }
        out_data            { lappend east_bits [list $bit 0 $bterm] }
        out_valid -
        out_core -
        out_pop             { lappend east_end $bterm }
        out_*               { lappend east_fields $bterm }
        default             { lappend south $bterm }
    }
}

# ----------------------------------------------------------------------------
# West and east edges (M4)
# ----------------------------------------------------------------------------
set side_size [list 0.24 0.024]

proc place_side {edge term y} {
    set x [expr {$edge eq "west" ? 0.12 : $::die_width - 0.12}]
    place_pin -pin_name $term -layer $::side_pin_layer -location [list $x $y] \
        -pin_size $::side_size -force_to_die_boundary
}

foreach entry $west_bits {
    lassign $entry bit slot term
    place_side west $term [expr {$band_base + $bit * $band_pitch + $slot * $pin_field_pitch}]
}
foreach entry $east_bits {
    lassign $entry bit slot term
    place_side east $term [expr {$band_base + $bit * $band_pitch}]
}

set field_base [expr {$band_base + 32 * $band_pitch}]
foreach term $west_fields {
    place_side west $term $field_base
    set field_base [expr {$field_base + $pin_field_pitch}]
}
set field_base [expr {$band_base + 32 * $band_pitch}]
foreach term $east_fields {
    place_side east $term $field_base
    set field_base [expr {$field_base + $pin_field_pitch}]
}

# Issue status and the writeback loop's pins sit at the north end, which
# faces the band in the north row.
set end_y [expr {$die_height - 1.0}]
foreach term $west_end {
    place_side west $term $end_y
    set end_y [expr {$end_y - $pin_field_pitch}]
}
set end_y [expr {$die_height - 1.0}]
foreach term $east_end {
    place_side east $term $end_y
    set end_y [expr {$end_y - $pin_field_pitch}]
}

# ----------------------------------------------------------------------------
# South edge (service)
# ----------------------------------------------------------------------------
set x [expr {($die_width - ([llength $south] - 1) * $service_pin_pitch) / 2.0}]
foreach term $south {
    place_pin -pin_name $term -layer $south_pin_layer -location [list $x 0.12] \
        -pin_size [list 0.018 0.24] -force_to_die_boundary
    set x [expr {$x + $service_pin_pitch}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $build/reports/3_pins.rpt w]
foreach group {west_bits west_fields west_end east_bits east_fields east_end south} {
    puts $report [format "%-12s %4d" $group [llength [set $group]]]
}
close $report

save_stage 3_pins
