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
set channel_width      7.0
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

# Until the tile's own power run gives a figure, each tile is taken to draw
# 10 mW in the drop estimate, about 1.5 times its placed estimate at TT.
set tile_power         0.010
set supply_voltage     0.63

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60
set report_paths       10

# Latest arrival at the tile pins that the tile's own constraints allow, in
# ps from the clock edge (the tile's input delays).
set tile_pin_budgets {
    in_*       650
    out_pop    700
    fence_req  600
    rst_n      600
}

# Port registers lie in a strip along the edge under their core's pins, and
# each tile's arbiter and 2:1 crossbar stage in a box of the band's inner
# part, centred over the tile's channel.
set port_depth         5.4
set arbiter_width      16.0
