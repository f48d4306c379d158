# ============================================================================
# pins.tcl  Core ports on the long edges, service ports west
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Edge spans from the placed tiles
# ----------------------------------------------------------------------------
set tiles      [tile_instances]
set geometry   [floorplan_geometry]
set edge_start [dict get $geometry edge_start]
set span       [dict get $geometry span]
set spine_y    [dict get $geometry spine_y]

proc layer_width {name} {
    expr {[[$::tech findLayer $name] getWidth] / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Core ports (north and south)
# ----------------------------------------------------------------------------
# Every core's pins fill one span in core_ports order, alternating between
# the two vertical layers so that neighbours on one layer are two pins apart.
set fields [core_fields]

set core_pins 0
foreach {port width} $fields {
    incr core_pins $width
}

set cores_per_edge [expr {$core_count / 2}]
set pitch [expr {($span - $core_span_gap) / $core_pins}]

for {set core 0} {$core < $core_count} {incr core} {
    set slot [expr {$core % $cores_per_edge}]
    if {$core < $cores_per_edge} {
        set y [expr {$die_height - $pin_length / 2}]
    } else {
        set y [expr {$pin_length / 2}]
    }
    set x [expr {$edge_start + $slot * $span + $core_span_gap / 2 + $pitch / 2}]
    set index 0
    foreach {port width} $fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            set layer [lindex $edge_layers [expr {$index % 2}]]
            set name  "$port\[[expr {$core * $width + $bit}]\]"
            place_pin -pin_name $name -layer $layer -location [list $x $y] \
                -pin_size [list [layer_width $layer] $pin_length] -force_to_die_boundary
            set x [expr {$x + $pitch}]
            incr index
        }
    }
}

# ----------------------------------------------------------------------------
# Service ports (west)
# ----------------------------------------------------------------------------
# Clock, reset and scan enable enter at the spine. Each tile's scan chains
# enter and leave on its own side of the spine, nearest chain first.
proc place_west {name index y} {
    set layer [lindex $::service_layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$::pin_length / 2}] $y] \
        -pin_size [list $::pin_length [layer_width $layer]] -force_to_die_boundary
}

set index 0
foreach port $service_ports {
    set step [expr {($index + 1) / 2 * (($index % 2) ? 1 : -1)}]
    place_west $port $index [expr {$spine_y + $step * $scan_pin_pitch}]
    incr index
}

set chains         [llength [get_ports scan_in*]]
set tile_chains    [expr {$chains / [llength $tiles]}]
set north_y        [expr {$spine_y + ([llength $service_ports] / 2 + 1) * $scan_pin_pitch}]
set south_y        [expr {$spine_y - ([llength $service_ports] / 2 + 1) * $scan_pin_pitch}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [expr {$chain / $tile_chains}]
    foreach port {scan_in scan_out} {
        if {$tile < $tiles_per_row} {
            place_west "$port\[$chain\]" $index $north_y
            set north_y [expr {$north_y + $scan_pin_pitch}]
        } else {
            place_west "$port\[$chain\]" $index $south_y
            set south_y [expr {$south_y - $scan_pin_pitch}]
        }
        incr index
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$bterm getName] is not placed"
        incr unplaced
    }
}

set report [open $build/reports/3_pins.rpt w]
puts $report [format "%-24s %9.3f um" "edge east of the margin" [expr {$die_width - $edge_start}]]
puts $report [format "%-24s %9.3f um" "span per core"         $span]
puts $report [format "%-24s %9d"      "pins per core"         $core_pins]
puts $report [format "%-24s %9.3f um" "pin pitch"             $pitch]
puts $report [format "%-24s %9d"      "service pins"          $index]
puts $report [format "%-24s %9d"      "unplaced"              $unplaced]
close $report

if {$unplaced} {
    error "$unplaced ports are not placed"
}

save_stage 3_pins
