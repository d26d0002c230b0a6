# ============================================================================
# penobscot_sqm.toml : sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/penobscot_sqm.limits.toml", "signoff/penobscot_sqm_common.toml"]
design  = "design.json"

[files]
synth = "build/penobscot_sqm/synth.v"
def   = "build/penobscot_sqm/final.def"
gds   = "build/penobscot_sqm/final.gds"

# ============================================================================
# Faults
# ============================================================================

[[fault]]
patch = "tests/cases/ctrl_write_clears_close.patch"
fails = "bench:run/test=testmode,seed=12"

[[fault]]
patch = "tests/cases/lane_reset_bypass_inverted.patch"
fails = "bench:run/test=testmode,seed=12"
