# ============================================================================
# eco.tcl  Router options for the routed timing ECO
# ============================================================================

# -all_gains routes a round for any gain, and on a narrow miss shortens late
# nets and moves the clocks of late registers.
repair_routed_timing -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -design_args [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args $route_options
