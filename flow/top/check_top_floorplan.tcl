# ============================================================================
# check_top_floorplan.tcl  Top floorplan, tiles, pins and taps against targets
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0

proc um {value} {
    expr {$value / double($::dbu)}
}

proc verdict {ok rule detail} {
    if {$ok} {
        puts "pass $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set row  [expr {int(round($row_height * $dbu))}]
set site [expr {int(round($site_width * $dbu))}]
verdict [expr {[$die dx] == 2 * [$die dy]}] "outline 2:1" \
    [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
verdict [expr {[$die dy] % $row == 0 && [$die dx] % $site == 0}] "outline on row and site grid" ""

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $tile_pattern $name -> number]} {
        verdict 0 "tile name" $name
        continue
    }
    lappend tiles [list $number $inst]
}
set tiles [lsort -integer -index 0 $tiles]
set numbers [lmap entry $tiles {lindex $entry 0}]
set expected {}
for {set n 0} {$n < 2 * $tiles_per_row} {incr n} {
    lappend expected $n
}
verdict [expr {$numbers eq $expected}] "tiles 0 to [expr {2 * $tiles_per_row - 1}]" "found [llength $tiles]"

set grid    [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set centre  [expr {[$die yMin] + [$die dy] / 2}]
foreach entry $tiles {
    lassign $entry number inst
    set box [$inst getBBox]
    set north [expr {$number < $tiles_per_row}]
    set orient [expr {$north ? "R0" : "MX"}]
    set side_ok [expr {$north ? [$box yMin] > $centre : [$box yMax] < $centre}]
    verdict [expr {[$inst getOrient] eq $orient && $side_ok}] "tile $number row and orientation" \
        "[$inst getOrient] at [format "%.3f %.3f" [um [$box xMin]] [um [$box yMin]]]"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && \
        [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "tile $number fixed on grid" [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Channel k lies west of column k, and channel 8 east of the last column.
# The west margin is what lies west of channel 0, which has the width of
# the others.
set limit [expr {int(round($channel_limit * $dbu))}]
foreach row_start [list 0 $tiles_per_row] {
    set row_tiles [lrange $tiles $row_start [expr {$row_start + $tiles_per_row - 1}]]
    set boxes [lmap entry $row_tiles {[lindex $entry 1] getBBox}]
    set widths {}
    set aligned 1
    for {set k 1} {$k < $tiles_per_row} {incr k} {
        lappend widths [expr {[[lindex $boxes $k] xMin] - [[lindex $boxes [expr {$k - 1}]] xMax]}]
        if {[[lindex $boxes $k] yMin] != [[lindex $boxes 0] yMin]} {
            set aligned 0
        }
    }
    lappend widths [expr {[$die xMax] - [[lindex $boxes end] xMax]}]
    set widest   [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    set margin   [expr {[[lindex $boxes 0] xMin] - $widest}]
    set label    [expr {$row_start == 0 ? "north" : "south"}]
    verdict $aligned "$label row aligned" ""
    verdict [expr {$narrowest > 0 && $widest <= $limit}] "$label channels at most $channel_limit um" \
        [join [lmap w $widths {format %.3f [um $w]}] " "]
    verdict [expr {$widest - $narrowest <= $site}] "$label channels equal" ""
    verdict [expr {$margin >= int(round($west_margin * $dbu))}] "$label west margin" \
        [format "%.3f um" [um $margin]]
}

# ----------------------------------------------------------------------------
# Rows beside the tiles
# ----------------------------------------------------------------------------
set halo [expr {int(round($tile_halo * $dbu))}]
set overlaps 0
foreach row_item [$block getRows] {
    set box [$row_item getBBox]
    foreach entry $tiles {
        set tile [[lindex $entry 1] getBBox]
        if {[$box xMax] > [$tile xMin] - $halo && [$box xMin] < [$tile xMax] + $halo && \
            [$box yMax] > [$tile yMin] - $halo && [$box yMin] < [$tile yMax] + $halo} {
            incr overlaps
        }
    }
}
verdict [expr {$overlaps == 0}] "rows clear of tiles and halo" "$overlaps rows inside"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every site of every row, and so every placed cell, lies within tap_limit
# of a tap in its own row.
set taps_by_y [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tap_reach [expr {int(round($tap_limit * $dbu))}]
set far_rows 0
set worst 0
foreach row_item [$block getRows] {
    set box [$row_item getBBox]
    set taps {}
    if {[dict exists $taps_by_y [$box yMin]]} {
        foreach x [dict get $taps_by_y [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend taps $x
            }
        }
    }
    set taps [lsort -integer $taps]
    if {[llength $taps] == 0} {
        set reach [$box dx]
    } else {
        set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
        foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
            set reach [expr {max($reach, ($right - $left) / 2)}]
        }
    }
    set worst [expr {max($worst, $reach)}]
    if {$reach > $tap_reach} {
        incr far_rows
    }
}
verdict [expr {$far_rows == 0}] "taps within $tap_limit um in every row" \
    [format "%d rows beyond, worst %.2f um" $far_rows [um $worst]]

# ----------------------------------------------------------------------------
# Core pins
# ----------------------------------------------------------------------------
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set fields {}
foreach port $core_ports {
    set bits 0
    while {[$block findBTerm "$port\[$bits\]"] ne "NULL"} {
        incr bits
    }
    lappend fields $port [expr {$bits / $core_count}]
}

set cores_per_edge [expr {$core_count / 2}]
set first_box  [[lindex $tiles 0 1] getBBox]
set last_box   [[lindex $tiles [expr {$tiles_per_row - 1}] 1] getBBox]
set edge_start [expr {[$first_box xMin] - ([$die xMax] - [$last_box xMax])}]
set span       [expr {([$die xMax] - $edge_start) / double($cores_per_edge)}]
set bad_cores {}
set widest_span 0
for {set core 0} {$core < $core_count} {incr core} {
    set slot  [expr {$core % $cores_per_edge}]
    set north [expr {$core < $cores_per_edge}]
    set left  [expr {$edge_start + $slot * $span}]
    set right [expr {$left + $span}]
    set last  -1
    set first -1
    set ok 1
    foreach {port width} $fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            set shape [pin_box "$port\[[expr {$core * $width + $bit}]\]"]
            if {$shape eq {}} {
                set ok 0
                continue
            }
            lassign $shape layer x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set on_edge [expr {$north ? $y1 == [$die yMax] : $y0 == [$die yMin]}]
            if {!$on_edge || $layer ni $edge_layers || $x <= $last || $x < $left || $x > $right} {
                set ok 0
            }
            if {$first < 0} {
                set first $x
            }
            set last $x
        }
    }
    set widest_span [expr {max($widest_span, $last - $first)}]
    if {!$ok} {
        lappend bad_cores $core
    }
}
verdict [expr {[llength $bad_cores] == 0}] "core pins by edge, layer and order" \
    [format "cores failing: %s, widest span %.2f um" [expr {[llength $bad_cores] ? $bad_cores : "none"}] [um $widest_span]]

# ----------------------------------------------------------------------------
# Service pins (west)
# ----------------------------------------------------------------------------
set service {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $service_ports || [string match scan_in* $name] || [string match scan_out* $name]} {
        lappend service $name
    }
}
set bad_service {}
foreach name $service {
    set shape [pin_box $name]
    if {$shape eq {} || [lindex $shape 1] != [$die xMin] || [lindex $shape 0] ni $service_layers} {
        lappend bad_service $name
    }
}
set chains [llength [lsearch -all $service scan_in*]]
verdict [expr {[llength $service] == [llength $service_ports] + 2 * $chains && [llength $bad_service] == 0}] \
    "service pins west on [join $service_layers /]" "[llength $service] pins, failing: [expr {[llength $bad_service] ? $bad_service : "none"}]"

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
# The settings may not route above the specification's layers.
set limits [open [file join [file dirname [info script]] ../../signoff/$design.limits.toml]]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9]+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9]+)"} $text -> top_supply_layer
set highest [lindex [split $routing_layers -] end]
verdict [expr {[string range $highest 1 end] <= [string range $top_layer 1 end] && \
    [string range [lindex [split $clock_layers -] end] 1 end] <= [string range $top_layer 1 end]}] \
    "routing layers within $top_layer" "signal $routing_layers, clock $clock_layers"

if {[$block findNet VDD] ne "NULL"} {
    set highest_supply 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set level [[$shape getTechLayer] getRoutingLevel]
                set highest_supply [expr {max($highest_supply, $level)}]
            }
        }
    }
    verdict [expr {$highest_supply <= [[$tech findLayer $top_supply_layer] getRoutingLevel]}] \
        "supply grid within $top_supply_layer" "highest routing level $highest_supply"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "CHECK FAIL $design $stage: $failures rules failed"
    exit 1
}
puts "CHECK PASS $design $stage"
