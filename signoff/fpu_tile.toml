# ============================================================================
# fpu_tile.toml  Sign-off configuration of the FPU tile
# ============================================================================

include = "signoff/fpu_tile.limits.toml"
design  = "designs/fpu_tile.json"

[files]
synth = "build/fpu_tile/1_synth.v"
def   = "build/fpu_tile/10_final.def"
gds   = "build/fpu_tile/10_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fpu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpu_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets given to the top
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.050, 0.760]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = ["out_pop"]
modes    = ["func"]
input_ns = [0.0, 0.680]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = ["issue_ready", "div_ready"]
modes     = ["func"]
output_ns = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["out_valid", "out_core"]
modes     = ["func"]
output_ns = [0.0, 0.780]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["out_data", "out_flags", "out_tag"]
modes     = ["func"]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = ["in_*"]
modes    = ["shift"]
input_ns = [0.050, 4.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into two chains after placement"
