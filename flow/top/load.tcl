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

# The top's core holds the tiles, so no utilization is reported.
set report_utilization 0
set parasitics_dir     $build
source [file join [file dirname [info script]] .. stage.tcl]
