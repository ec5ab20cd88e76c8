# ============================================================================
# indore_vfe_irq_test.toml: sign-off of release 2.3 at 1.066 GHz
# ============================================================================

include = ["signoff/indore_vfe.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "eco/irq_test.json"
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

[[mode]]
name = "shift"
sdc  = ["constraints/indore_vfe_shift.sdc"]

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
# Planted faults of the ECO's own checks
# ----------------------------------------------------------------------------
# Each reads the 2.3 build as it stands, so that it runs in a copy.
[[fault]]
name    = "irq_test_patch_stale"
build   = "python3 tests/faults/irq_test_patch_stale.py"
command = "make irq-test-src"
says    = "irq-test: eco/irq_test.patch does not apply after eco/release_reg.patch"

[[fault]]
name    = "irq_test_point_uncut"
build   = "python3 tests/faults/irq_test_point_uncut.py"
command = "make irq-test-compare"
says    = "eco: the syntheses differ at points that eco/irq_test.points does not list"
needs   = ["build/eco/synth/indore_vfe.synth.v", "build/irq_test/synth/indore_vfe.synth.v"]

[[fault]]
name    = "irq_test_mask_device_layer"
build   = "python3 tests/faults/mask_device_layer.py build/irq_test/flow/final/indore_vfe.gds"
command = "make irq-test-check-masks"
says    = "check_masks.py: FAIL Active drawing (11/0) changed"
needs   = ["build/eco/flow/final/indore_vfe.gds", "build/irq_test/flow/final/indore_vfe.gds"]

[[fault]]
name    = "irq_test_spare_unlisted"
build   = "python3 tests/faults/spare_unlisted.py build/irq_test/flow/final/indore_vfe.final.def spare_3_1_buf0 eco_irq_force"
command = "make irq-test-check-spares"
says    = "check: eco_unlisted             FAIL"
needs   = ["build/eco/flow/final/indore_vfe.final.def", "build/irq_test/flow/final/indore_vfe.final.def"]

[[fault]]
name    = "irq_test_spare_loaded"
build   = "python3 tests/faults/eco_spare_loaded.py eco/irq_test.tsv spare_4_1_oai0"
command = "make irq-test-equiv"
says    = "loads on spare outputs"
needs   = ["build/irq_test/flow/final/indore_vfe.odb"]

[[fault]]
name    = "irq_force_reset_lost"
build   = "python3 tests/faults/irq_force_reset_lost.py"
command = "make irq-test-sim-reset-x"
says    = "RESET X CHECK FAIL"
needs   = ["build/irq_test/flow/final/indore_vfe.final.v", "build/irq_test/flow/final/indore_vfe.chains.tsv"]

# Scan and spare checks that take the used spare flop as an ordinary cell
[[fault]]
name    = "scan_spare_bypassed"
build   = "python3 tests/faults/scan_spare_bypassed.py"
command = "make irq-test-check-chains"
says    = "check: chain_6                  FAIL"
needs   = ["build/irq_test/flow/final/indore_vfe.final.def", "build/irq_test/flow/final/indore_vfe.chains.tsv"]

[[fault]]
name    = "scan_spare_unstitched"
build   = "python3 tests/faults/scan_spare_unstitched.py"
command = "make irq-test-check-chains"
says    = "check: chain_count              FAIL"
needs   = ["build/irq_test/flow/final/indore_vfe.final.def", "build/irq_test/flow/final/indore_vfe.chains.tsv"]

[[fault]]
name    = "scan_spare_open"
build   = "python3 tests/faults/scan_spare_open.py"
command = "make irq-test-chain-list"
says    = "does not reach its ports"
needs   = ["build/irq_test/flow/final/indore_vfe.final.def", "build/flow/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "scan_polarity_flipped"
build   = "python3 tests/faults/scan_polarity_flipped.py"
command = "make irq-test-scan-shift"
says    = "chain 6: scan_out"
needs   = ["build/irq_test/flow/final/indore_vfe.final.v", "build/irq_test/flow/final/indore_vfe.chains.tsv"]

[[fault]]
name    = "spare_clock_untied"
build   = "python3 tests/faults/spare_clock_untied.py"
command = "make irq-test-check-spares"
says    = "check: spare_clocks             FAIL"
needs   = ["build/eco/flow/final/indore_vfe.final.def", "build/irq_test/flow/final/indore_vfe.final.def"]

[[fault]]
name    = "spare_flop_row_short"
build   = "python3 tests/faults/spare_flop_row_short.py"
command = "make irq-test-check-spares"
says    = "check: eco_table                FAIL"
needs   = ["build/eco/flow/final/indore_vfe.final.def", "build/irq_test/flow/final/indore_vfe.final.def"]

# ----------------------------------------------------------------------------
# Committed hand-off views of release 2.3
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/2.3/indore_vfe.lef"
built     = "build/irq_test/flow/handoff/indore_vfe.lef"

[[rebuilt]]
committed = "handoff/2.3/indore_vfe_SS.lib"
built     = "build/irq_test/flow/handoff/indore_vfe_SS.lib"

[[rebuilt]]
committed = "handoff/2.3/indore_vfe_TT.lib"
built     = "build/irq_test/flow/handoff/indore_vfe_TT.lib"

[[rebuilt]]
committed = "handoff/2.3/indore_vfe_FF.lib"
built     = "build/irq_test/flow/handoff/indore_vfe_FF.lib"

[[rebuilt]]
committed = "handoff/2.3/indore_vfe_func.sdc"
built     = "build/irq_test/flow/handoff/indore_vfe_func.sdc"

[[rebuilt]]
committed = "handoff/2.3/indore_vfe_shift.sdc"
built     = "build/irq_test/flow/handoff/indore_vfe_shift.sdc"

[[rebuilt]]
committed = "handoff/2.3/indore_vfe.pins"
built     = "build/irq_test/flow/handoff/indore_vfe.pins"
