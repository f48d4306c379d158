# ============================================================================
# bitslice.tcl  Datapath registers in bit-ordered columns
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 5_scan.odb

set database    [ord::get_db]
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
lassign [slice_bands] band_base band_pitch

# ----------------------------------------------------------------------------
# Registers by column and bit
# ----------------------------------------------------------------------------
# Names come from the netlist as hierarchy, register, bit and cell suffix
# (u_fma.s1_product[12]$_DFF_P_).
array set column_bits {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*)\[([0-9]+)\](\$.*)?$} $name -> register bit]} continue
    set register [lindex [split $register ./] end]
    foreach {column place offset pattern} $slice_columns {
        if {[regexp $pattern $register]} {
            lappend column_bits($column) [list $bit $inst]
        }
    }
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Bit i of a column lies in band i plus the column's offset, in the row
# nearest that band, beside the pins of the band.
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
set row_height_dbu [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

proc row_at {y} {
    set index [expr {int(round(($y * $::dbu - [lindex $::rows 0 0]) / double($::row_height_dbu)))}]
    set index [expr {max(0, min([llength $::rows] - 1, $index))}]
    lindex $::rows $index 1
}

set sites [open $build/reports/6_bitslice_sites.tsv w]
puts $sites "instance\tcolumn\tbit\tx_um\ty_um"
set placed 0
set free_x $core_left
foreach {column place offset pattern} $slice_columns {
    if {![info exists column_bits($column)]} {
        error "no register matches bit-slice column $column ($pattern)"
    }
    set bits  [lsort -integer -index 0 $column_bits($column)]

    # Timing repair leaves fixed cells alone, so the column registers get
    # their threshold here, the one with the shorter setup and clock-to-Q.
    foreach entry $bits {
        set inst [lindex $entry 1]
        set twin [$database findMaster [regsub {_(L|R|SL)$} [[$inst getMaster] getName] _$slice_vt]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }

    # A column that would overlap the one to its west moves east.
    set x [expr {max($core_left + $place * $core_width, $free_x)}]
    set widest 0
    foreach entry $bits {
        set widest [expr {max($widest, [[[lindex $entry 1] getMaster] getWidth])}]
    }
    set free_x [expr {$x + ($widest + 2 * $site_width * $dbu) / double($dbu)}]
    foreach entry $bits {
        lassign $entry bit inst
        set row    [row_at [expr {$band_base + ($bit + $offset) * $band_pitch}]]
        set origin [$row getOrigin]
        set site   [expr {[[$row getSite] getWidth]}]
        set x_dbu  [expr {int(round(($x * $dbu - [lindex $origin 0]) / $site)) * $site + [lindex $origin 0]}]
        # FIRM is the database name of DEF's FIXED.
        $inst setOrient [$row getOrient]
        $inst setLocation $x_dbu [lindex $origin 1]
        $inst setPlacementStatus FIRM
        puts $sites [format "%s\t%s\t%d\t%.3f\t%.3f" [$inst getName] $column $bit \
            [expr {$x_dbu / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
        incr placed
    }
}
close $sites

set report [open $build/reports/6_bitslice.rpt w]
foreach {column place offset pattern} $slice_columns {
    set count [expr {[info exists column_bits($column)] ? [llength $column_bits($column)] : 0}]
    puts $report [format "%-12s %5.2f %4d" $column $place $count]
}
puts $report [format "%-12s %10d" "fixed" $placed]
close $report

save_stage 6_bitslice
