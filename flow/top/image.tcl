# ============================================================================
# image.tcl  Picture of the placed top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(BUILD_DIR)/6_place.def

# Rails and straps cover the die, so every layer is left out and the
# picture shows the tiles and the placed cells.
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend hidden -display_option [list Layers/[$layer getName] false]
}
save_image -width 1600 {*}$hidden $::env(BUILD_DIR)/smelt_fpu_placed.png
