# ============================================================================
# indore_vfe_1200_eco.toml: sign-off of release 2.2 at 1.2 GHz
# ============================================================================

include = ["signoff/indore_vfe_1200.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "eco/release_reg_1200.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# equiv compares with the patched RTL synthesized by the base's script; the
# layout is release 2.1's with the gate patch on spare cells.
[files]
synth = "build/eco/synth/indore_vfe.synth.v"
def   = "build/eco/flow/final/indore_vfe.final.def"
gds   = "build/eco/flow/final/indore_vfe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/indore_vfe_func.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/indore_vfe_shift.sdc"]
vars = { SPEED_GRADE = "1200" }

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# A metal-only change: every cell, filler and tap of release 2.1 in its
# place, and no shape above M4 changed. The used spares are start cells.
[frozen]
start  = "build/flow/final/indore_vfe.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 2.2 adds the RELEASE register to release 2.1's routed layout on spare cells, in M1 to M4 and V1 to V3"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# No cell added, removed, moved or resized, and the rerouted nets are the
# patch's changed nets (runs/E2_release_register_eco.rst lists them).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 42
max = 42

# ----------------------------------------------------------------------------
# Committed hand-off views of release 2.2
# ----------------------------------------------------------------------------
# The constraints of this grade. The other views are compared by
# signoff/indore_vfe_eco.toml, and the ECO's planted faults run there.
[[rebuilt]]
committed = "handoff/2.2/indore_vfe_1200_func.sdc"
built     = "build/eco/flow/handoff/indore_vfe_1200_func.sdc"

[[rebuilt]]
committed = "handoff/2.2/indore_vfe_1200_shift.sdc"
built     = "build/eco/flow/handoff/indore_vfe_1200_shift.sdc"
