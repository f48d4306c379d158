# ============================================================================
# settings.tcl  Tile flow settings by stage
# ============================================================================

set design             fpu_tile
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* DHL* DLL* DFFASRHQN*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze from the netlist of that time at 72%
# utilization. A later netlist changes the utilization, never the outline
# that the top is built around.
set die_width          31.32
set utilization        0.72
set aspect_ratio       2.0
set core_margin        0.54
set site               asap7sc7p5t
set site_width         0.054
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set routing_layers     M2-M5
set clock_layers       M4-M5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set side_pin_layer     M4
set south_pin_layer    M3
set pin_field_pitch    0.288
set service_pin_pitch  0.576

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set strap_layer        M5
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
set strap_offset       1.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        2
set scan_strip         0.54
set scan_swap          {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_out_gate      AND2x2_ASAP7_75t_R
set scan_out_buffer    BUFx2_ASAP7_75t_R

# Registers that take the SL twin at the swap, by the last part of their
# name: the issue input registers, the result queue's head valid and core
# field (out_valid, out_core), and the FMA's s2_magnitude and the divider's
# remainder, which launch the tile's slowest internal paths.
set fast_registers     {^(ir_|head_valid\$|head_entry\[[0-2]\]|s2_magnitude\[|remainder\[)}
set fast_vt            SL

# ----------------------------------------------------------------------------
# Bit slice
# ----------------------------------------------------------------------------
# Band k holds bit k of the operands and the result, and bit k of the S1
# window, whose product lies three bits above the addend's bit 0. The 78-bit
# window sets the band pitch, at most slice_pitch.
set slice_pitch        1.0
set slice_margin       1.0
set slice_window       78
set slice_vt           SL

# Each column: name, place across the core (0 west, 1 east), band of bit 0,
# and a pattern on the register's own name, without hierarchy or bit index.
set slice_columns {
    operand_a        0.03   0   {^ir_operand_a$}
    operand_b        0.08   0   {^ir_operand_b$}
    operand_c        0.13   0   {^ir_operand_c$}
    product_sum      0.36   3   {^s1_product_sum$}
    product_carry    0.41   3   {^s1_product_carry$}
    addend           0.46   0   {^s1_addend$}
    result           0.92   0   {^s4_data$}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.80
set place_pad_left     0
set place_pad_right    0
set report_paths       10

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size   24
set cts_cluster_span   12
set cts_max_skew       20
set cts_wire_layer     M5
set setup_margin       30
set hold_margin        5
set hold_dont_use      {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set groute_adjustment  0.25
set route_iterations   64

# Setup slack that the routed repair aims for, ahead of the threshold ECO
set route_setup_margin 25

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_cells {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
