# ============================================================================
# settings.tcl  Top-level flow settings by stage
# ============================================================================

set design             smelt_fpu
set tile_master        fpu_tile
set tile_pattern       {^g_tile\[([0-9]+)\]\.u_tile$}
set tiles_per_row      8
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* DHL* DLL* DFFASRHQN*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site               asap7sc7p5t
set row_height         0.270
set site_width         0.054
set core_margin        0.54
set west_margin        12.0
set channel_width      8.0
set channel_limit      8.0
set spine_height       6.0
set tile_halo          0.54
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set tap_limit          30
set routing_layers     M2-M7
set clock_layers       M4-M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Core pins run west to east in this order, each bus from bit 0.
set core_ports {
    req_valid req_opcode req_rm req_operand_a req_operand_b req_operand_c
    req_tile req_tag req_accept req_nack
    res_valid res_data res_flags res_tag
}
set core_count         32
set edge_layers        {M5 M7}
set core_span_gap      0.5
set service_layers     {M4 M6}
set service_ports      {core_clk core_rst_n scan_en}
set scan_pin_pitch     0.54
set pin_length         0.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           10.8
set m6_offset          2.7
set m7_width           0.288
set m7_spacing         0.096
set m7_per_column      6
set mesh_width         1.6
set mesh_pitch         10.8
set mesh_offset        2.7
set m6_m7_cut_pitch    {0.34 0.08}
set m8_m9_cut_pitch    0.114

# The drop estimate takes 10 mW a tile, about twice the tile's power in
# its own sign-off run at TT, as a margin for busier workloads.
set tile_power         0.010
set supply_voltage     0.63

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap          {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tile_chains        2
set scan_strip         2.16
set lockup_cell        DLLx1_ASAP7_75t_R
set fast_registers     {^pointer_upper\[}
set fast_vt            SL
set scan_out_gate      AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60

# Estimated signal wire in kohm and fF per um. The platform's value is an
# M2-M3 wire, while the top's routed nets over 60 um lie two thirds on M6
# and M7, whose mix gives about 0.018 and 0.167. The stock value priced the
# long buses 1.8 times too resistive and bought buffers for it.
set signal_resistance  0.018
set signal_capacitance 0.165

# The scan enable tree is priced at the platform's value, an M2-M3 wire.
set scan_enable_resistance   0.0323
set scan_enable_capacitance  0.173

set strap_keepout      0.108
# Scan flops keep a free site on each side, so that their five pins can be
# reached in the crowded port strips.
set padded_cells       {SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_*}
set flop_padding       1
set area_per_period    20
set report_paths       10

# Latest arrival at the tile pins that the tile's own constraints allow, in
# ps from the clock edge (the tile's input delays).
set tile_pin_budgets {
    in_*       760
    out_pop    680
    fence_req  600
    rst_n      600
}

# Port registers lie in a strip along the edge under their core's pins, and
# each tile's arbiter and 2:1 crossbar stage in a box of the band's inner
# part, centred over the tile's channel. The strip leaves room for a hold
# cell behind every request input.
set port_depth         8.1
set arbiter_width      16.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree balances the top's registers against the tiles' own insertion
# delay, which their timing views give at the clock pin.
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size   24
set cts_cluster_span   12
set cts_max_skew       30
set cts_wire_layer     M5
set hold_margin        5
set hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set port_window        30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity held back on each layer, more on the low layers where pins and
# the stacked supply vias crowd the bands, so that the band's buses take
# M6 and M7.
set groute_adjustment  {M2 0.35 M3 0.30 M4 0.30 M5 0.20 M6 0.15 M7 0.15}
set route_iterations   64
# Setup slack in ps that the repair on routed wires keeps while it mends
# slews and loads. At 0, it spent the routed slack of about 33 ps on the
# router's slew and length rules, which are stricter than the library's,
# and ended near 0 ps.
set route_setup_margin 25

# The router ends a call once its count of violations stops falling, with
# the last few at crowded places in the bands; a further call goes on from
# those wires.
set route_calls        3

# ----------------------------------------------------------------------------
# Routed timing ECO
# ----------------------------------------------------------------------------
# Setup slack in ps that the ECO aims to leave, for the sign-off timer's own
# extraction, and the margins in percent of the slew and load limits for
# its repair of long routed nets, which the sign-off timer found over the
# slew limit. The setup margin stays as high as the routed repair's, so
# that the ECO does not spend the slack on the margins of the limits.
set eco_setup_margin   25
set eco_slew_margin    20
set eco_cap_margin     20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
