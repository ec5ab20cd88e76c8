# ============================================================================
# indore_vfe_1200_irq_test.toml: sign-off of release 2.3 at 1.2 GHz
# ============================================================================

include = ["signoff/indore_vfe_1200.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "eco/irq_test_1200.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# equiv compares with release 2.3's patched RTL synthesized by the base's
# script; the layout is release 2.2's with the 2.3 gate patch on spare cells.
[files]
synth = "build/irq_test/synth/indore_vfe.synth.v"
def   = "build/irq_test/flow/final/indore_vfe.final.def"
gds   = "build/irq_test/flow/final/indore_vfe.gds"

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
# A metal-only change on release 2.2: every cell, filler and tap in its
# place, and no shape above M4 changed. The spare flop that holds FORCE
# joins an hclk leaf, the one new sink of the clock tree. Its exception
# covers every item, so its place and cell are held by make
# irq-test-check-spares instead.
[frozen]
start  = "build/eco/flow/final/indore_vfe.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_3_1_flop0"]
reason = "release 2.3 adds the IRQ_TEST register and the write-in-reset mend to release 2.2's routed layout on spare cells, in M1 to M4 and V1 to V3; the spare flop spare_3_1_flop0 that holds FORCE is the one new sink of hclk, on clknet_leaf_44_hclk"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# No cell added, removed, moved or resized, and the rerouted nets are the
# patch's changed nets (runs/E3_irq_test_eco.rst lists them).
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
min = 40
max = 40

# ----------------------------------------------------------------------------
# Committed hand-off views of release 2.3
# ----------------------------------------------------------------------------
# The constraints of this grade. The other views are compared by
# signoff/indore_vfe_irq_test.toml, and the ECO's planted faults run there.
[[rebuilt]]
committed = "handoff/2.3/indore_vfe_1200_func.sdc"
built     = "build/irq_test/flow/handoff/indore_vfe_1200_func.sdc"

[[rebuilt]]
committed = "handoff/2.3/indore_vfe_1200_shift.sdc"
built     = "build/irq_test/flow/handoff/indore_vfe_1200_shift.sdc"
