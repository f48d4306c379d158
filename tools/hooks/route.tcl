# ============================================================================
# route.tcl  Router repair of routed timing
# ============================================================================

# laypnr repairs on its own extraction, routes the touched nets again and
# takes back a round that made slack or the route worse.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args $route_options
