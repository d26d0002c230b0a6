# ============================================================================
# penobscot_sqm_eco.toml : sign-off configuration of release 1.2
# ============================================================================

include = ["signoff/penobscot_sqm.limits.toml", "signoff/penobscot_sqm_common.toml",
           "signoff/penobscot_sqm_eco_removed.toml"]
name    = "penobscot_sqm-eco"
design  = "build/penobscot_sqm_eco/src/design.json"

[files]
synth = "build/penobscot_sqm_eco/synth.v"
def   = "build/penobscot_sqm_eco/final.def"
gds   = "build/penobscot_sqm_eco/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The start is release 1.1's final layout, rebuilt by make. It is read as
# DEF, since the sign-off tools cannot read the router's database. The cells
# that the change leaves without a load are listed by name in the included
# file of removed cells.
[frozen]
start  = "build/penobscot_sqm/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "each listed cell drove only the old data inputs of the changed counter registers, so the change leaves it without a load and removes it"

# ============================================================================
# Change size
# ============================================================================

# Each bound is 1.25 times what the patch's synthesis gives: 1,365 cells in
# the new cones, 1,153 in the same registers' cones of release 1.1, and
# 1,370 new nets with 624 anchor nets and 1,153 old cone nets. The quarter
# is for the buffers and sizing of repair, and the router's rework.
[[goal]]
figure = "cells_added"
max    = 1706

[[goal]]
figure = "cells_removed"
max    = 1441

[[goal]]
figure = "nets_rerouted"
max    = 3934

# ============================================================================
# Faults
# ============================================================================

# The patched bench and model on release 1.1's RTL, whose counters wrap
[[fault]]
name  = "release_1_1_rtl"
build = "make counters-sources CHANGE_PATCHES='eco/model.patch eco/tb.patch'"
fails = "bench:run/test=slip,seed=3"

# Release 1.1's faults, carried into the patched copy
[[fault]]
patch = "tests/cases/ctrl_write_clears_close.patch"
build = "make counters-sources"
fails = "bench:run/test=testmode,seed=12"

[[fault]]
patch = "tests/cases/lane_reset_bypass_inverted.patch"
build = "make counters-sources"
fails = "bench:run/test=testmode,seed=12"
