# ============================================================================
# floorplan.tcl  Top outline, tile rows, channels and taps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc

set database [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    expr {int(round($microns * $::dbu))}
}

proc to_um {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Sizes are derived from the tile master and kept in database units. The
# width is the west margin, eight tiles and nine channels. Its half is
# rounded to whole rows for the height, and the width is then exactly twice
# the height. Channels are rounded down to whole sites, and the west margin
# takes the remainder.
set tile_block   [$database findMaster $tile_master]
set tile_width   [$tile_block getWidth]
set tile_height  [$tile_block getHeight]
set row          [to_dbu $row_height]
set site_step    [to_dbu $site_width]

set width_target [expr {[to_dbu $west_margin] + $tiles_per_row * $tile_width + ($tiles_per_row + 1) * [to_dbu $channel_width]}]
set die_height   [expr {int(round($width_target / 2.0 / $row)) * $row}]
set die_width    [expr {2 * $die_height}]

set channel      [expr {($die_width - [to_dbu $west_margin] - $tiles_per_row * $tile_width) / ($tiles_per_row + 1)}]
set channel      [expr {($channel / $site_step) * $site_step}]
set margin       [expr {$die_width - $tiles_per_row * $tile_width - ($tiles_per_row + 1) * $channel}]

if {$channel <= 0 || $channel > [to_dbu $channel_limit]} {
    error "channel of [to_um $channel] um is outside 0 to $channel_limit um"
}

# Bands take the rows left over by the two tile rows and the spine, the
# north band taking the odd row.
set tile_rows    [expr {int(ceil(double($tile_height) / $row))}]
set spine_rows   [expr {int(round($spine_height / $row_height))}]
set band_rows    [expr {$die_height / $row - 2 * $tile_rows - $spine_rows}]
set south_band   [expr {($band_rows / 2) * $row}]
set north_band   [expr {$band_rows * $row - $south_band}]
set spine        [expr {$spine_rows * $row}]

if {$south_band <= 0} {
    error "no room for the bands: $band_rows rows"
}

set m [to_dbu $core_margin]
initialize_floorplan -site $site \
    -die_area  [list 0 0 [to_um $die_width] [to_um $die_height]] \
    -core_area [list [to_um $m] [to_um $m] [to_um [expr {$die_width - $m}]] [to_um [expr {$die_height - $m}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tile n lies in the north row at column n (R0) for n below eight, else in
# the south row at column n - 8, mirrored so that its service edge faces
# the spine. Channel k lies west of column k.
set tiles [tile_instances]
if {[llength $tiles] != 2 * $tiles_per_row} {
    error "found [llength $tiles] instances of $tile_master, expected [expr {2 * $tiles_per_row}]"
}

set south_y [expr {$south_band}]
set north_y [expr {$south_band + $tile_height + $spine}]
foreach entry $tiles {
    lassign $entry number inst
    set column [expr {$number % $tiles_per_row}]
    set x [expr {$margin + $channel + $column * ($tile_width + $channel)}]
    if {$number < $tiles_per_row} {
        set y $north_y
        set orient R0
    } else {
        set y $south_y
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

# Every row piece must hold a tap within tap_limit of each of its sites.
# Short pieces beside the tiles can be left without one, so the largest gap
# of each row is measured here and a tap is added at its middle until the
# rule holds.
set tap_master [$database findMaster $tap_cell]
set tap_width  [$tap_master getWidth]

proc row_taps {row} {
    set box [$row getBBox]
    set taps {}
    if {![dict exists $::taps_by_y [$box yMin]]} {
        return $taps
    }
    foreach span [dict get $::taps_by_y [$box yMin]] {
        lassign $span left right
        if {$right <= [$box xMin] || $left >= [$box xMax]} continue
        lappend taps [expr {($left + $right) / 2}]
    }
    lsort -integer $taps
}

# Largest distance from a site of the row to its nearest tap, with the gap
# that holds it.
proc worst_gap {row taps} {
    set box [$row getBBox]
    if {[llength $taps] == 0} {
        return [list [$box dx] [$box xMin] [$box xMax]]
    }
    set worst [list [expr {[lindex $taps 0] - [$box xMin]}] [$box xMin] [$box xMin]]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        set reach [expr {($right - $left) / 2}]
        if {$reach > [lindex $worst 0]} {
            set worst [list $reach $left $right]
        }
    }
    set reach [expr {[$box xMax] - [lindex $taps end]}]
    if {$reach > [lindex $worst 0]} {
        set worst [list $reach [$box xMax] [$box xMax]]
    }
    return $worst
}

set taps_by_y [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}

set limit     [to_dbu $tap_limit]
set added     0
set tap_index 0
foreach row [$block getRows] {
    while {1} {
        lassign [worst_gap $row [row_taps $row]] reach left right
        if {$reach <= $limit} break
        set box    [$row getBBox]
        set centre [expr {($left + $right) / 2}]
        set x [expr {[$box xMin] + (($centre - $tap_width / 2 - [$box xMin]) / $site_step) * $site_step}]
        set x [expr {max([$box xMin], min($x, [$box xMax] - $tap_width))}]
        set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$tap_index"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIRM
        dict lappend taps_by_y [$box yMin] [list $x [expr {$x + $tap_width}]]
        incr tap_index
        incr added
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
set taps      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set row_area 0.0
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[$box dx] < [to_dbu 14.0]} {
        incr short_rows
    }
}

# Bands and spine as placed, after the tiles were put on track.
set north_box [[lindex $tiles 0 1] getBBox]
set south_box [[lindex $tiles $tiles_per_row 1] getBBox]

set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "%-26s %9.3f x %.3f um" "die"            [to_um $die_width] [to_um $die_height]]
puts $report [format "%-26s %9.3f x %.3f um" "tile"           [to_um $tile_width] [to_um $tile_height]]
puts $report [format "%-26s %9.3f um" "west margin"            [to_um $margin]]
puts $report [format "%-26s %9.3f um (9 a row)" "channel"      [to_um $channel]]
puts $report [format "%-26s %9.3f um" "north band"             [to_um [expr {$die_height - [$north_box yMax]}]]]
puts $report [format "%-26s %9.3f um" "spine"                  [to_um [expr {[$north_box yMin] - [$south_box yMax]}]]]
puts $report [format "%-26s %9.3f um" "south band"             [to_um [$south_box yMin]]]
foreach entry $tiles {
    lassign $entry number inst
    set box [$inst getBBox]
    puts $report [format "%-26s %9.3f %9.3f %s" "tile $number" \
        [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
}
puts $report [format "%-26s %9.2f um2" "cell area"              $cell_area]
puts $report [format "%-26s %9.2f um2" "row area"               $row_area]
puts $report [format "%-26s %9.1f %%" "utilization of rows"     [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "%-26s %9d (%d added)" "taps"              $taps $added]
puts $report [format "%-26s %9d" "row pieces under 14 um"       $short_rows]
close $report

save_stage 2_floorplan
