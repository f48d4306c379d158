# ============================================================================
# smelt_fpu.toml  Sign-off configuration of the FPU pool top
# ============================================================================

include = "signoff/smelt_fpu.limits.toml"
design  = "designs/smelt_fpu.json"

[files]
synth = "build/smelt_fpu/1_synth.v"
def   = "build/smelt_fpu/10_final.def"
gds   = "build/smelt_fpu/10_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/smelt_fpu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smelt_fpu.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "fpu_tile"
lef  = "build/fpu_tile/fpu_tile.lef"
gds  = "build/fpu_tile/10_final.gds"
lib  = { slow = "build/fpu_tile/fpu_tile_ss.lib", typical = "build/fpu_tile/fpu_tile_tt.lib", fast = "build/fpu_tile/fpu_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement. Each chain joins one tile chain through lockup latches, so each tile's scan_in pins are driven by a latch in place of a top scan_in port, and a tile reads scan_in only while scan_en is high. scan_out is gated by scan_en"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at each junction between a tile chain and the top's flops hold scan data for half a cycle against the skew between the levels"
