# ============================================================================
# layout_image.tcl  Picture of a routed block without its supply grid
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid covers the die, so its nets and the fill are left out and
# the picture shows the cells and the signal wires.
set options {}
foreach group {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $group false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_OUT)
