# ============================================================================
# indore_vfe_1200_mem64.toml: sign-off of the memory derivative at 1.2 GHz
# ============================================================================

include = ["signoff/indore_vfe_1200_mem64.limits.toml", "signoff/indore_vfe_mem64_common.toml"]
design  = "eco/write_reset_mem64_1200.json"
patience = 3

[vars]
def = "build/mem64_mend/flow/final/indore_vfe.final.def"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/mem64_mend/synth/indore_vfe.synth.v"
def   = "$def"
gds   = "build/mem64_mend/flow/final/indore_vfe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints of both grades differ only in the values that
# constraints/indore_vfe_grade.tcl gives for SPEED_GRADE.
[[mode]]
name = "func"
sdc  = ["constraints/indore_vfe_mem64_func.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/indore_vfe_mem64_shift.sdc"]
vars = { SPEED_GRADE = "1200" }

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# A metal-only change on mem64 1.0: every cell, filler and tap in its
# place, and no shape above M4 changed.
[frozen]
start  = "build/mem64/final/indore_vfe.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "mem64 1.1 adds the write-in-reset mend to mem64 1.0's routed layout on spare cells, in M1 to M4 and V1 to V3"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# No cell added, removed, moved or resized, and the rerouted nets are the
# patch's changed nets.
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
min = 5
max = 5

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The constraints of this grade. The other views are compared by
# signoff/indore_vfe_mem64.toml, and the project's planted faults run there.
[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe_1200_func.sdc"
built     = "build/mem64_mend/flow/handoff/indore_vfe_1200_func.sdc"

[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe_1200_shift.sdc"
built     = "build/mem64_mend/flow/handoff/indore_vfe_1200_shift.sdc"
