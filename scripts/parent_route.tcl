# ============================================================================
# parent_route.tcl  Parent-level route test of the top's abstract
# ============================================================================

proc fail {reason} {
    puts "PARENT ROUTE FAIL $reason"
    exit 1
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Violations of a report by rule and layer, as a dict
proc read_violations {report} {
    if {![file exists $report]} {
        fail "no violation report $report"
    }
    set counts {}
    set kind ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> kind]} continue
        if {[regexp {on Layer\s+(\S+)} $line -> layer]} {
            dict incr counts "$kind $layer"
        }
    }
    close $channel
    return $counts
}

proc total {counts} {
    set sum 0
    foreach value [dict values $counts] {
        incr sum $value
    }
    return $sum
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {PARENT_LEF PARENT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set block_lef $::env(PARENT_LEF)
set out_dir   $::env(PARENT_OUT)
if {[info exists ::env(TECH_LEF)]} {
    set tech_lef $::env(TECH_LEF)
} elseif {[info exists ::env(PLATFORM_DIR)]} {
    set tech_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
} else {
    fail "neither TECH_LEF nor PLATFORM_DIR is set"
}
foreach lef [list $tech_lef $block_lef] {
    if {![file readable $lef] || [file size $lef] == 0} {
        fail "cannot read $lef"
    }
}
set master_name [expr {[info exists ::env(PARENT_MASTER)] ? $::env(PARENT_MASTER) : "smelt_fpu"}]
set time_limit  [expr {[info exists ::env(PARENT_TIME_LIMIT)] ? $::env(PARENT_TIME_LIMIT) : 900}]
file mkdir $out_dir

foreach lef [list $tech_lef $block_lef] {
    if {[catch {read_lef $lef} message]} {
        fail "cannot read $lef: $message"
    }
}

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $master_name]
if {$master eq "NULL"} {
    fail "$block_lef holds no macro $master_name"
}
set dbu [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parent outline
# ----------------------------------------------------------------------------
# The margin is 9.6 um, ten times 0.96 um, the least common multiple of the
# M4 to M9 pitches (48, 64 and 80 nm), so the block's pins land on the
# parent's tracks. It holds two 2 um M8 straps a side, 1 um apart, 3 um clear
# of the block edge and 1.6 um clear of the parent pins at the die edge.
set margin [expr {round(9.6 * $dbu)}]
set width  [$master getWidth]
set height [$master getHeight]
set die_x  [expr {$width + 2 * $margin}]
set die_y  [expr {$height + 2 * $margin}]

set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip parent_route]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]

set inst [odb::dbInst_create $block $master u_$master_name]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
puts [format "%-24s %s um by %s um at (%s, %s)" "block $master_name" \
    [microns $width] [microns $height] [microns $margin] [microns $margin]]
puts [format "%-24s %s um by %s um" "parent die" [microns $die_x] [microns $die_y]]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Each parent pin is the block pin's shape moved straight out to the die
# edge that faces it, on the same layer. A pin away from the outline still
# gets one on the nearest edge, so the route has to reach it.
set signal_count 0
set supply_terms {}
set pin_layers   {}
set side_count {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_terms $mterm
        continue
    }
    set name [$mterm getName]
    set nearest {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set gaps [list left [$box xMin] right [expr {$width - [$box xMax]}] \
                bottom [$box yMin] top [expr {$height - [$box yMax]}]]
            foreach {edge gap} $gaps {
                if {$nearest eq "" || $gap < [lindex $nearest 2]} {
                    set nearest [list $box $edge $gap]
                }
            }
        }
    }
    if {$nearest eq ""} {
        fail "pin $name has no routing shape"
    }

    lassign $nearest shape side
    set layer [$shape getTechLayer]
    set x1 [expr {[$shape xMin] + $margin}]
    set y1 [expr {[$shape yMin] + $margin}]
    set x2 [expr {[$shape xMax] + $margin}]
    set y2 [expr {[$shape yMax] + $margin}]
    switch $side {
        left   { set x2 [expr {$x2 - $x1}]; set x1 0 }
        right  { set x1 [expr {$die_x - ($x2 - $x1)}]; set x2 $die_x }
        bottom { set y2 [expr {$y2 - $y1}]; set y1 0 }
        top    { set y1 [expr {$die_y - ($y2 - $y1)}]; set y2 $die_y }
    }

    set net [odb::dbNet_create $block $name]
    $net setSigType [$mterm getSigType]
    [$inst findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    $bterm setSigType [$mterm getSigType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM

    incr signal_count
    dict incr side_count "$side [$layer getName]"
    lappend pin_layers [$layer getRoutingLevel]
}

puts [format "%-24s %6d" "signal pins" $signal_count]
foreach key [lsort [dict keys $side_count]] {
    puts [format "  %-22s %6d" $key [dict get $side_count $key]]
}
if {$signal_count == 0} {
    fail "no signal pins found in $master_name"
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# Two M8 straps run along the bottom and the top margin. Every M9 strap of
# the block is carried out on M9 at its own width, across the inner strap,
# to a strap of its net, so each supply net takes one inner and one outer
# strap. The extension overlaps the block strap by 1 um rather than abutting
# its end.
set power  {}
set ground {}
foreach mterm $supply_terms {
    set name [$mterm getName]
    if {[$mterm getSigType] eq "POWER"} {
        add_global_connection -net $name -inst_pattern .* -pin_pattern "^$name$" -power
        lappend power $mterm
    } else {
        add_global_connection -net $name -inst_pattern .* -pin_pattern "^$name$" -ground
        lappend ground $mterm
    }
}
if {[llength $power] != 1 || [llength $ground] != 1} {
    fail "expected one power and one ground pin, found [llength $power] and [llength $ground]"
}

set strap_layer     [$tech findLayer M8]
set extension_layer [$tech findLayer M9]
set strap_width     [expr {round(2.0 * $dbu)}]
set strap_gap       [expr {round(1.0 * $dbu)}]
set strap_clearance [expr {round(3.0 * $dbu)}]
set overlap         [expr {round(1.0 * $dbu)}]

set inner_bottom [expr {$margin - $strap_clearance - $strap_width}]
set outer_bottom [expr {$inner_bottom - $strap_gap - $strap_width}]
set inner_top    [expr {$margin + $height + $strap_clearance}]
set outer_top    [expr {$inner_top + $strap_width + $strap_gap}]

# net  bottom strap  top strap
set supply_plan [list \
    [lindex $power 0]  $outer_bottom $inner_top \
    [lindex $ground 0] $inner_bottom $outer_top]

# One via array fills each crossing of an extension and a strap of its net,
# with 40 nm cuts at a 114 nm pitch (V8 asks for 57 nm spacing). The arrays
# are drawn here because the grid generator, given these wires as an
# existing grid, turned down every crossing as overlapping.
set cut_size  [expr {round(0.040 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set rows      [expr {($strap_width - $cut_size) / $cut_pitch + 1}]

set extension_count 0
set via_count       0
foreach {mterm bottom top} $supply_plan {
    set net   [$block findNet [$mterm getName]]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach y [list $bottom $top] {
        odb::dbSBox_create $swire $strap_layer $margin $y \
            [expr {$margin + $width}] [expr {$y + $strap_width}] STRIPE
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $extension_layer} continue
            if {[$box getDX] >= [$box getDY]} {
                fail "[$mterm getName] has an M9 shape that is not a vertical strap"
            }
            set x1 [expr {[$box xMin] + $margin}]
            set x2 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMin] + $margin}]
            set y2 [expr {[$box yMax] + $margin}]
            odb::dbSBox_create $swire $extension_layer $x1 $bottom $x2 [expr {$y1 + $overlap}] STRIPE
            odb::dbSBox_create $swire $extension_layer $x1 [expr {$y2 - $overlap}] $x2 \
                [expr {$top + $strap_width}] STRIPE
            incr extension_count 2

            set columns  [expr {([$box getDX] - $cut_size) / $cut_pitch + 1}]
            set via_name via89_${columns}x${rows}
            set via      [$block findVia $via_name]
            if {$via eq "NULL"} {
                set via    [odb::dbVia_create $block $via_name]
                set params [odb::new_dbViaParams]
                $params setBottomLayer $strap_layer
                $params setCutLayer    [$tech findLayer V8]
                $params setTopLayer    $extension_layer
                $params setXCutSize    $cut_size
                $params setYCutSize    $cut_size
                $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
                $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
                $params setNumCutCols  $columns
                $params setNumCutRows  $rows
                $via setViaParams $params
            }
            foreach y [list $bottom $top] {
                odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] \
                    [expr {$y + $strap_width / 2}] STRIPE
                incr via_count
            }
        }
    }
}
puts [format "%-24s %6d" "supply extensions" $extension_count]
puts [format "%-24s %6d" "supply via arrays" $via_count]
if {$extension_count == 0} {
    fail "no M9 supply straps found in $master_name"
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# M4 to M9 take the offsets of the block's own tracks, on which its pins are
# centred. M1 to M3 are fully obstructed by the block and get tracks only
# because the global router wants every layer to have them.
# layer  pitch  offset
foreach {layer pitch offset} {
    M1   0.036  0.009
    M2   0.036  0.009
    M3   0.036  0.009
    M4   0.048  0.012
    M5   0.048  0.012
    M6   0.064  0.016
    M7   0.064  0.016
    M8   0.080  0.116
    M9   0.080  0.116
} {
    make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Signals keep to the layers from the lowest to the highest pin layer (M4 to
# M7 here), which leaves M8 and M9 to the supply.
set pin_layers [lsort -integer -unique $pin_layers]
set bottom_layer [[$tech findRoutingLayer [lindex $pin_layers 0]] getName]
set top_level    [expr {max([lindex $pin_layers end], [lindex $pin_layers 0] + 1)}]
set top_layer    [[$tech findRoutingLayer $top_level] getName]
puts [format "%-24s %s-%s" "routing layers" $bottom_layer $top_layer]
set_routing_layers -signal $bottom_layer-$top_layer

set start [clock seconds]
if {[catch {global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt} message]} {
    fail "global route stopped: $message"
}
# The time limit bounds a route that cannot close, which would otherwise
# spend its time on new starts.
set drc_report $out_dir/route_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_time_limit $time_limit -no_timing} message]} {
    fail "detailed route stopped: $message"
}
set route_seconds [expr {[clock seconds] - $start}]
write_def $out_dir/parent_route.def

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set routed   0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
set opens [check_wiring]

# The checker reads the finished layout afresh, as a second count beside the
# router's own report.
set check_report $out_dir/check_drc.rpt
file delete $check_report
drt::check_drc -output_file $check_report
set violations [read_violations $drc_report]
set checked    [read_violations $check_report]

puts [format "%-24s %6d" "signal pins" $signal_count]
puts [format "%-24s %6d" "nets routed" $routed]
puts [format "%-24s %6d" "nets unrouted" [llength $unrouted]]
puts [format "%-24s %6d" "wiring faults" $opens]
puts [format "%-24s %6d" "route violations" [total $violations]]
foreach key [lsort [dict keys $violations]] {
    puts [format "  %-22s %6d" $key [dict get $violations $key]]
}
puts [format "%-24s %6d" "checker violations" [total $checked]]
foreach key [lsort [dict keys $checked]] {
    puts [format "  %-22s %6d" $key [dict get $checked $key]]
}
foreach name [lrange [lsort $unrouted] 0 19] {
    puts "unrouted net $name"
}
puts [format "%-24s %6d s" "route time" $route_seconds]

set violation_count [expr {max([total $violations], [total $checked])}]
if {[llength $unrouted] > 0 || $opens > 0 || $violation_count > 0} {
    fail "$signal_count pins, [llength $unrouted] unrouted, $opens wiring faults, $violation_count violations"
}
puts "PARENT ROUTE PASS $signal_count pins, 0 violations"
exit 0
