# ============================================================================
# threshold_eco.tcl  Slack-driven threshold swaps on a routed database
# ============================================================================

# Every setup endpoint below the target slack at the slow corner gives its
# worst path. The cells of those paths that have a twin one threshold lower
# (R to L, L to SL) with the same outline and pin shapes are tried one at a
# time: each is swapped, the slack of the failing endpoints behind it and the
# worst hold are read again, and the swap is undone. A cell whose swap takes
# hold under the floor is not tried again. Cells are then taken in order of the slack
# gained over those endpoints (each counted up to the target) per nanowatt of
# leakage added at the slow corner, a round at a time, and timing is read
# again after each round. The twins keep the routes, so no wire changes.
#
# The stage stops with an error on a database without signal wires, on a
# candidate whose twin is missing or differs in shape, and on any endpoint
# left below 0 ps. A round that together takes hold under the floor is
# undone, and its cells are not tried again.

# ----------------------------------------------------------------------------
# Settings of both levels
# ----------------------------------------------------------------------------
# Sign-off asks for 19 ps of setup slack (2% of the period), and its own
# extraction read the tile 1 to 2 ps better than the flow's.
set eco_setup_target   25
set eco_hold_floor     6
set eco_vt_ladder      {R L SL}
set eco_fast_limit     0.35
set eco_path_count     200
set eco_round_cells    20
set eco_rounds         30

# Outline and pin shapes of a master, for the twin check.
proc eco_pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

# The master one step down the threshold ladder, "" for the last step, and
# an error for a twin that is missing or not a drop-in.
proc eco_twin {master ladder} {
    set name [$master getName]
    if {![regexp {^(.*)_([A-Z]+)$} $name -> base vt]} {
        return ""
    }
    set step [lsearch -exact $ladder $vt]
    if {$step < 0 || $step == [llength $ladder] - 1} {
        return ""
    }
    set twin_name ${base}_[lindex $ladder [expr {$step + 1}]]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "threshold ECO: $name has no twin $twin_name"
    }
    if {[eco_pin_shapes $twin] ne [eco_pin_shapes $master]} {
        error "threshold ECO: $twin_name differs from $name in outline or pin shapes"
    }
    return $twin
}

proc eco_leakage {inst scene} {
    lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2
}

proc eco_slack {pin} {
    expr {[get_property $pin slack_max] * 1.0}
}

# Share of standard cells on the lowest threshold.
proc eco_fast_share {block fast_vt} {
    set cells 0
    set fast 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_$fast_vt [$master getName]]} {
            incr fast
        }
    }
    list $fast $cells
}

# Unit of a swapped cell: the first level of its name. Synthesis names
# combinational cells without one, so those go under the unit of the
# endpoint of their worst path, or under its port for an output.
proc eco_unit {cell endpoint} {
    foreach name [list $cell $endpoint] {
        if {[regexp {^([^./]+)\.} $name -> unit]} {
            return $unit
        }
    }
    return "port [regsub {\[.*$} $endpoint {}]"
}

proc eco_worst_hold {} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    return $worst
}

proc threshold_eco {stage} {
    set block   [ord::get_db_block]
    set target  $::eco_setup_target
    set floor   [expr {min($::eco_hold_floor, [eco_worst_hold])}]
    set ladder  $::eco_vt_ladder
    set fast_vt [lindex $ladder end]
    set slow_scene [lindex [sta::scenes] 0]

    # ------------------------------------------------------------------------
    # Routed database only
    # ------------------------------------------------------------------------
    if {![block_is_routed $block]} {
        error "threshold ECO: [$block getName] has no routed signal net"
    }

    set log [open $::build/reports/${stage}_swaps.rpt w]
    puts $log [format "# target %.1f ps setup at %s, hold floor %.1f ps, %s limit %.1f%% of cells" \
        $target [$slow_scene name] $floor $fast_vt [expr {100.0 * $::eco_fast_limit}]]
    puts $log [format "%-5s %-44s %-24s %-24s %9s %9s" round cell from to "gain ps" "leak nW"]

    set excluded [dict create]
    set total 0
    set all_swaps {}
    for {set round 1} {$round <= $::eco_rounds} {incr round} {

        # --------------------------------------------------------------------
        # Failing endpoints and the cells of their worst paths
        # --------------------------------------------------------------------
        set ends [find_timing_paths -path_delay max -scenes [$slow_scene name] \
            -group_path_count $::eco_path_count -endpoint_path_count 1 -slack_max $target]
        if {[llength $ends] == 0} break

        set endpoints [dict create]
        set through [dict create]
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            dict set endpoints [get_full_name $endpoint] $endpoint
            set cells {}
            if {![get_property $endpoint is_port]} {
                lappend cells [get_property $endpoint instance]
            }
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
                lappend cells [get_property $pin instance]
            }
            foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
                dict lappend through $cell [get_full_name $endpoint]
            }
        }

        # --------------------------------------------------------------------
        # Trial swap of each candidate
        # --------------------------------------------------------------------
        set scores {}
        dict for {name ends_through} $through {
            if {[dict exists $excluded $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
            set master [$inst getMaster]
            set twin [eco_twin $master $ladder]
            if {$twin eq ""} continue

            set pins [lmap endpoint $ends_through {dict get $endpoints $endpoint}]
            set before [lmap pin $pins {eco_slack $pin}]
            set worst_end [lindex $ends_through [lindex [lsort -real -indices $before] 0]]
            set leak_before [eco_leakage $inst $slow_scene]
            $inst swapMaster $twin
            set after [lmap pin $pins {eco_slack $pin}]
            set leak_after [eco_leakage $inst $slow_scene]
            set hold_after [eco_worst_hold]
            $inst swapMaster $master
            if {$hold_after < $floor} {
                dict set excluded $name 1
                continue
            }

            set gain 0.0
            foreach old $before new $after {
                set gain [expr {$gain + min($new, $target) - min($old, $target)}]
            }
            if {$gain <= 0.0} continue
            set leak [expr {max(($leak_after - $leak_before) * 1e9, 1e-3)}]
            lappend scores [list $name $gain $leak [expr {$gain / $leak}] $twin [eco_unit $name $worst_end]]
        }
        puts [format "threshold ECO round %d: %d endpoints under %.1f ps, %d cells on their paths, %d with a gain" \
            $round [dict size $endpoints] $target [dict size $through] [llength $scores]]
        if {[llength $scores] == 0} break

        # --------------------------------------------------------------------
        # Swap the best, within the limit
        # --------------------------------------------------------------------
        lassign [eco_fast_share $block $fast_vt] fast cells
        set swapped {}
        foreach score [lsort -real -decreasing -index 3 $scores] {
            if {[llength $swapped] >= $::eco_round_cells} break
            lassign $score name gain leak ratio twin unit
            set inst [$block findInst $name]
            set master [$inst getMaster]
            if {[string match *_$fast_vt [$twin getName]]} {
                if {$fast + 1 > $::eco_fast_limit * $cells} continue
                incr fast
            }
            $inst swapMaster $twin
            lappend swapped [list $inst $master $twin $gain $leak $name $unit]
        }
        if {[llength $swapped] == 0} break

        # --------------------------------------------------------------------
        # Hold at the fast corner
        # --------------------------------------------------------------------
        if {[eco_worst_hold] < $floor} {
            foreach swap $swapped {
                lassign $swap inst master twin gain leak name
                $inst swapMaster $master
                dict set excluded $name 1
            }
            puts $log [format "%-5d undone: hold under %.1f ps, %d cells set aside" \
                $round $floor [llength $swapped]]
            continue
        }

        foreach swap $swapped {
            lassign $swap inst master twin gain leak name unit
            puts $log [format "%-5d %-44s %-24s %-24s %9.2f %9.3f" $round [$inst getName] \
                [$master getName] [$twin getName] $gain $leak]
            lappend all_swaps [list [$inst getName] [$master getName] $unit]
        }
        incr total [llength $swapped]
        puts [format "threshold ECO round %d: %d swaps, worst setup %.1f ps, worst hold %.1f ps" \
            $round [llength $swapped] [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]] \
            [eco_worst_hold]]
    }

    # ------------------------------------------------------------------------
    # Endpoints left under the target
    # ------------------------------------------------------------------------
    set short [find_timing_paths -path_delay max -scenes [$slow_scene name] \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
    set negative 0
    puts $log ""
    puts $log [format "# %d swaps; %d endpoints left under %.1f ps" $total [llength $short] $target]
    foreach end $short {
        set slack [get_property $end slack]
        if {$slack < 0} {
            incr negative
        }
        puts $log [format "left %8.2f ps  %s" $slack [get_full_name [get_property $end endpoint]]]
    }
    close $log

    # ------------------------------------------------------------------------
    # Swaps by cell kind and unit
    # ------------------------------------------------------------------------
    set kinds [dict create]
    set units [dict create]
    foreach swap $all_swaps {
        lassign $swap name master unit
        regsub {_ASAP7_.*$} $master {} kind
        dict incr kinds "$kind [lindex [split $master _] end]"
        dict incr units $unit
    }
    set summary [open $::build/reports/${stage}_swaps_summary.rpt w]
    puts $summary [format "%-28s %6s" "kind, from threshold" swaps]
    foreach kind [lsort [dict keys $kinds]] {
        puts $summary [format "%-28s %6d" $kind [dict get $kinds $kind]]
    }
    puts $summary ""
    puts $summary [format "%-28s %6s" unit swaps]
    foreach unit [lsort [dict keys $units]] {
        puts $summary [format "%-28s %6d" $unit [dict get $units $unit]]
    }
    close $summary

    puts [format "threshold ECO: %d swaps, %d endpoints under %.1f ps, %d under 0 ps" \
        $total [llength $short] $target $negative]
    if {$negative > 0} {
        error "threshold ECO: $negative endpoints left below 0 ps (see ${stage}_swaps.rpt)"
    }
}
