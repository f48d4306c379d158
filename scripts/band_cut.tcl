# ============================================================================
# band_cut.tcl  Nets across the bands against their horizontal tracks
# ============================================================================

source [file join [file dirname [info script]] .. flow top load.tcl]
open_stage $::env(CUT_STAGE).odb

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set geometry [floorplan_geometry]
set step     [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 10.0}]
set bands    [dict create south [dict get $geometry south_band] north [dict get $geometry north_band]]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced instances of $::env(CUT_STAGE) are not placed"
}

set cuts {}
for {set x $step} {$x < [dict get $geometry die_width]} {set x [expr {$x + $step}]} {
    lappend cuts $x
}

# Pin positions of a net, in microns
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [expr {$x / $::dbu}] [expr {$y / $::dbu}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    return $points
}

# Crossing nets
# A net counts in a band at a cut when its pins lie on both sides of the
# cut and at least one lies in the band. Nets with every pin in the band
# must cross it there; the others may leave it.
set counts [dict create]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach {x y} [net_points $net] {
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    incr nets
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    dict for {band span} $bands {
        lassign $span low high
        set inside 0
        foreach y $ys {
            if {$y >= $low && $y <= $high} {
                incr inside
            }
        }
        if {$inside == 0} continue
        set kind [expr {$inside == [llength $ys] ? "within" : "leaving"}]
        foreach cut $cuts {
            if {$x0 < $cut && $x1 > $cut} {
                dict incr counts "$band $cut $kind"
            }
        }
    }
}
if {$nets == 0} {
    error "no signal nets in $::env(CUT_STAGE)"
}

# Horizontal tracks of each band, as built and less the router's reserve
set reserve [dict create {*}$groute_adjustment]
set tech    [ord::get_db_tech]
set report  [open $build/reports/band_cut.rpt w]
puts $report "stage $::env(CUT_STAGE), $nets signal nets, cuts every $step um"
puts $report ""
puts $report [format "%-6s %-6s %8s %8s %9s" band layer tracks reserve adjusted]
set capacity [dict create]
dict for {band span} $bands {
    lassign $span low high
    set raw 0
    set adjusted 0.0
    foreach layer {M2 M4 M6} {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set tracks 0
        foreach y [$grid getGridY] {
            if {$y / $dbu >= $low && $y / $dbu <= $high} {
                incr tracks
            }
        }
        if {$tracks == 0} {
            error "no $layer tracks in the $band band"
        }
        set share [dict get $reserve $layer]
        puts $report [format "%-6s %-6s %8d %8.2f %9.1f" $band $layer $tracks $share [expr {$tracks * (1 - $share)}]]
        incr raw $tracks
        set adjusted [expr {$adjusted + $tracks * (1 - $share)}]
    }
    puts $report [format "%-6s %-6s %8d %8s %9.1f" $band all $raw "" $adjusted]
    dict set capacity $band $adjusted
}

puts $report ""
puts $report [format "%-6s %8s %8s %8s %8s %9s" band "x um" within leaving total "of adj."]
dict for {band span} $bands {
    foreach cut $cuts {
        set within  [expr {[dict exists $counts "$band $cut within"] ? [dict get $counts "$band $cut within"] : 0}]
        set leaving [expr {[dict exists $counts "$band $cut leaving"] ? [dict get $counts "$band $cut leaving"] : 0}]
        set total   [expr {$within + $leaving}]
        puts $report [format "%-6s %8.1f %8d %8d %8d %8.0f%%" $band $cut $within $leaving $total \
            [expr {100.0 * $total / [dict get $capacity $band]}]]
    }
}
close $report
