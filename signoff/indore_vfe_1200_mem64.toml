# ============================================================================
# indore_vfe_1200_mem64.toml: sign-off of the memory derivative at 1.2 GHz
# ============================================================================

include = ["signoff/indore_vfe_1200_mem64.limits.toml", "signoff/indore_vfe_mem64_common.toml"]
design  = "mem64/indore_vfe_mem64_1200.json"
patience = 3

[vars]
def = "build/mem64/final/indore_vfe.final.def"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/mem64/synth/indore_vfe.synth.v"
def   = "$def"
gds   = "build/mem64/final/indore_vfe.gds"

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
# Committed hand-off views
# ----------------------------------------------------------------------------
# The constraints of this grade. The other views are compared by
# signoff/indore_vfe_mem64.toml, and the project's planted faults run there.
[[rebuilt]]
committed = "handoff/mem64-1.0/indore_vfe_1200_func.sdc"
built     = "build/mem64/handoff/indore_vfe_1200_func.sdc"

[[rebuilt]]
committed = "handoff/mem64-1.0/indore_vfe_1200_shift.sdc"
built     = "build/mem64/handoff/indore_vfe_1200_shift.sdc"
