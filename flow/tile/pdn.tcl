# ============================================================================
# pdn.tcl  Tile power grid: M1/M2 rails, M5 straps and pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_stage 3_pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The M5 straps become the tile's supply pins, where the top's M6 straps
# land on them.
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

pdngen

save_stage 4_pdn
