# ============================================================================
# load.tcl  Libraries, constraints and shared procedures of a top stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set sdc   $::env(TOP_SDC)
file mkdir $build/reports

# Placement times SS alone. From the clock tree on, SS and FF are loaded
# together so that hold is repaired where it is tightest. The tile's fast
# view lies beside its slow one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
proc tile_view {corner} {
    string map [list _ss.lib _[string tolower $corner].lib] $::env(TILE_LIB)
}
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        foreach library $::env(${corner}_LIBS) {
            read_liberty -corner [string tolower $corner] $library
        }
        read_liberty -corner [string tolower $corner] [tile_view $corner]
    }
} else {
    foreach library $::env(${corners}_LIBS) {
        read_liberty $library
    }
    read_liberty [tile_view $corners]
}

# Opens the previous stage's database with the functional constraints.
proc open_stage {odb} {
    read_db $::build/$odb
    read_sdc $::sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set_dont_use $::dont_use
    set_placement_padding -masters $::padded_cells -left $::flop_padding -right $::flop_padding
}

# Tile instances found by master, as a list of {number instance}, in
# tile order. The number comes from the instance name.
proc tile_instances {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tile_master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp $::tile_pattern $name -> number]} {
            error "tile instance $name does not match $::tile_pattern"
        }
        lappend tiles [list $number $inst]
    }
    lsort -integer -index 0 $tiles
}

# Core port buses and their width per core, {port width ...} in pin order.
# Each bus holds one field per core, core c at bits [c*W +: W].
proc core_fields {} {
    set fields {}
    foreach port $::core_ports {
        set bits [llength [get_ports $port\[*\]]]
        if {$bits == 0 || $bits % $::core_count != 0} {
            error "port $port has $bits bits, not a multiple of $::core_count"
        }
        lappend fields $port [expr {$bits / $::core_count}]
    }
    return $fields
}

# Regions of the floorplan as found from the placed tiles, in microns: the
# channel width, where the core spans on the long edges begin and how wide
# each is, the spine's centre line, and the rows of both bands as {y0 y1}.
proc floorplan_geometry {} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set tiles [tile_instances]
    set first [[lindex $tiles 0 1] getBBox]
    set last  [[lindex $tiles [expr {$::tiles_per_row - 1}] 1] getBBox]
    set south [[lindex $tiles $::tiles_per_row 1] getBBox]

    set channel [expr {([$die xMax] - [$last xMax]) / $dbu}]
    set start   [expr {[$first xMin] / $dbu - $channel}]
    set span    [expr {([$die xMax] / $dbu - $start) / ($::core_count / 2)}]
    dict create \
        die_width    [expr {[$die dx] / $dbu}] \
        die_height   [expr {[$die dy] / $dbu}] \
        channel      $channel \
        column       [expr {$channel + [$first dx] / $dbu}] \
        edge_start   $start \
        span         $span \
        spine_y      [expr {([$first yMin] + [$south yMax]) / 2.0 / $dbu}] \
        north_band   [list [expr {[$first yMax] / $dbu + $::tile_halo}] [expr {[$core yMax] / $dbu}]] \
        south_band   [list [expr {[$core yMin] / $dbu}] [expr {[$south yMin] / $dbu - $::tile_halo}]]
}

# Sources the layout tool's own additions to a step, which are kept with the
# tools. A tool without such a file runs the step with the plain commands.
proc source_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel 1 [list source $hook]
    }
}

# Extracts the routed wires and hands them to the timer through a SPEF.
proc extract_for_timing {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}

# Slack at every loaded corner, cells, area and threshold mix, and the
# clock tree once it is built.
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
    array set by_vt {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {_(L|R|SL)$} [$master getName] -> vt]} {
            incr by_vt($vt)
        }
    }
    puts $report ""
    puts $report [format "%-24s %10d" "standard cells" $cells]
    puts $report [format "%-24s %10.1f um2" "cell area" $area]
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

# Writes the stage's database, and a DEF for the tools that can't read it.
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
