# ============================================================================
# cts.tcl  Router options for the clock tree step
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a bound is given,
# and the port registers must stay close to the mean arrival.
lappend tree_options -max_skew $cts_max_skew
