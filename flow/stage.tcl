# ============================================================================
# stage.tcl  Stage procedures shared by the tile and the top
# ============================================================================

# Sources the layout tool's own additions to a step, which are kept with the
# tools. A tool without such a file runs the step with the plain commands.
proc source_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel 1 [list source $hook]
    }
}

# Extracts the routed wires and hands them to the timer through a working
# SPEF in the level's parasitics folder. Sign-off extracts afresh.
proc extract_for_timing {name} {
    file mkdir $::parasitics_dir
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::parasitics_dir/$name.spef
    read_spef $::parasitics_dir/$name.spef
}

# Slack at every loaded corner, cells, area and threshold mix, the
# utilization where the level reports it, and the clock tree once built.
proc report_stage {name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set report [open $::build/reports/${name}.rpt w]

    puts $report [format "%-8s %12s %12s %12s %12s" corner "setup slack" "setup TNS" "hold slack" "hold TNS"]
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $report [format "%-8s %12.1f %12.1f %12.1f %12.1f" [$scene name] {*}$values]
    }

    set cells 0
    set area  0.0
    set taps  0.0
    array set by_vt {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $size}]
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + $size}]
        if {[regexp {_(L|R|SL)$} [$master getName] -> vt]} {
            incr by_vt($vt)
        }
    }
    puts $report ""
    puts $report [format "%-24s %10d" "standard cells" $cells]
    puts $report [format "%-24s %10.1f um2" "cell area" $area]
    if {$::report_utilization} {
        set core [$block getCoreArea]
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        puts $report [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($area + $taps) / $core_area}]]
    }
    foreach vt {L R SL} {
        puts $report [format "%-24s %10d %6.1f %%" "${vt}VT cells" $by_vt($vt) [expr {100.0 * $by_vt($vt) / max(1, $cells)}]]
    }
    close $report

    set paths $::build/reports/${name}_paths.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
    foreach scene [sta::scenes] {
        report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -digits 1 >> $paths
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -digits 1 >> $paths
        report_clock_latency -digits 1 >> $paths
    }
}

# Violations that a detailed route's report lists, with an error where the
# router wrote no report
proc route_violations {report} {
    if {![file exists $report]} {
        error "no violation report $report"
    }
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

# True once the block holds a signal net with wiring
proc block_is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Writes the stage's database, and a DEF for the tools that can't read it.
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
