# ============================================================================
# load.tcl  Libraries, constraints and parasitics for a tile stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set sdc   $::env(TILE_SDC)
file mkdir $build/reports

foreach library $::env(SS_LIBS) {
    read_liberty $library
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

# Writes the stage's database, and a DEF for the tools that can't read it.
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
