# ============================================================================
# indore_vfe_1200_tall.toml: sign-off of the tall derivative at 1.2 GHz
# ============================================================================

include = ["signoff/indore_vfe_1200.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "eco/release_reg_1200.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/tall/synth/indore_vfe.synth.v"
def   = "build/tall/final/indore_vfe.final.def"
gds   = "build/tall/final/indore_vfe.gds"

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
# signoff/indore_vfe_tall.toml, and the project's planted faults run there.
[[rebuilt]]
committed = "handoff/tall-1.0/indore_vfe_1200_func.sdc"
built     = "build/tall/handoff/indore_vfe_1200_func.sdc"

[[rebuilt]]
committed = "handoff/tall-1.0/indore_vfe_1200_shift.sdc"
built     = "build/tall/handoff/indore_vfe_1200_shift.sdc"
