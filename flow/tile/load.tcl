# ============================================================================
# load.tcl  Libraries, constraints and parasitics for a tile stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set sdc   $::env(TILE_SDC)
file mkdir $build/reports

# Placement times SS alone. Later stages load SS and FF together, so hold
# is repaired where it is tightest, and each view loads its own corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        foreach library $::env(${corner}_LIBS) {
            read_liberty -corner [string tolower $corner] $library
        }
    }
} else {
    foreach library $::env(${corners}_LIBS) {
        read_liberty $library
    }
}

# Opens the previous stage's database with the functional constraints.
proc open_stage {odb} {
    read_db $::build/$odb
    read_sdc $::sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use
}

# Base and pitch of the bit bands, shared by the pins and the bit slice.
proc slice_bands {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set base  [expr {[$core yMin] / double($dbu) + $::slice_margin}]
    set room  [expr {[$core dy] / double($dbu) - 2 * $::slice_margin}]
    list $base [expr {min($::slice_pitch, $room / $::slice_window)}]
}

# The tile's utilization counts its tap cells, and its working SPEF files
# sit in their own folder.
set report_utilization 1
set parasitics_dir     $build/parasitics
source [file join [file dirname [info script]] .. stage.tcl]
