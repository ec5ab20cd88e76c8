# ============================================================================
# indore_vfe_1200.toml: sign-off of the flat block at 1.2 GHz
# ============================================================================

include = ["signoff/indore_vfe_1200.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "design_1200.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/indore_vfe.synth.v"
def   = "build/flow/final/indore_vfe.final.def"
gds   = "build/flow/final/indore_vfe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints of both grades differ only in the values that
# constraints/indore_vfe_grade.tcl gives for SPEED_GRADE.
[[mode]]
name = "func"
sdc  = ["constraints/indore_vfe_func.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/indore_vfe_shift.sdc"]
vars = { SPEED_GRADE = "1200" }

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The constraints of this grade. The other views are compared by
# signoff/indore_vfe.toml, and the project's planted faults run there.
[[rebuilt]]
committed = "handoff/2.1/indore_vfe_1200_func.sdc"
built     = "build/flow/handoff/indore_vfe_1200_func.sdc"

[[rebuilt]]
committed = "handoff/2.1/indore_vfe_1200_shift.sdc"
built     = "build/flow/handoff/indore_vfe_1200_shift.sdc"
