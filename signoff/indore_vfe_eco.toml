# ============================================================================
# indore_vfe_eco.toml: sign-off of release 2.2 at 1.066 GHz
# ============================================================================

include = ["signoff/indore_vfe.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "eco/release_reg.json"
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

[[mode]]
name = "shift"
sdc  = ["constraints/indore_vfe_shift.sdc"]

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
# Planted faults of the ECO's own checks
# ----------------------------------------------------------------------------
[[fault]]
name    = "eco_patch_stale"
build   = "python3 tests/faults/eco_patch_stale.py"
command = "make eco-src"
says    = "eco: eco/release_reg.patch does not apply to the sources"

[[fault]]
name    = "eco_point_uncut"
build   = "python3 tests/faults/eco_point_uncut.py"
command = "make eco-compare"
says    = "eco: the syntheses differ at points that eco/release_reg.points does not list"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/eco/synth/indore_vfe.synth.v"]

[[fault]]
name    = "mask_device_layer"
build   = "python3 tests/faults/mask_device_layer.py"
command = "make eco-check-masks"
says    = "check_masks.py: FAIL Active drawing (11/0) changed"
needs   = ["build/flow/final/indore_vfe.gds", "build/eco/flow/final/indore_vfe.gds"]

[[fault]]
name    = "spare_unlisted"
build   = "python3 tests/faults/spare_unlisted.py"
command = "make eco-check-spares"
says    = "check: eco_unlisted             FAIL"
needs   = ["build/flow/final/indore_vfe.final.def", "build/eco/flow/final/indore_vfe.final.def"]

[[fault]]
name    = "eco_spare_loaded"
build   = "python3 tests/faults/eco_spare_loaded.py"
command = "make eco-equiv"
says    = "loads on spare outputs"
needs   = ["build/eco/flow/final/indore_vfe.odb"]

# ----------------------------------------------------------------------------
# Committed hand-off views of release 2.2
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/2.2/indore_vfe.lef"
built     = "build/eco/flow/handoff/indore_vfe.lef"

[[rebuilt]]
committed = "handoff/2.2/indore_vfe_SS.lib"
built     = "build/eco/flow/handoff/indore_vfe_SS.lib"

[[rebuilt]]
committed = "handoff/2.2/indore_vfe_TT.lib"
built     = "build/eco/flow/handoff/indore_vfe_TT.lib"

[[rebuilt]]
committed = "handoff/2.2/indore_vfe_FF.lib"
built     = "build/eco/flow/handoff/indore_vfe_FF.lib"

[[rebuilt]]
committed = "handoff/2.2/indore_vfe_func.sdc"
built     = "build/eco/flow/handoff/indore_vfe_func.sdc"

[[rebuilt]]
committed = "handoff/2.2/indore_vfe_shift.sdc"
built     = "build/eco/flow/handoff/indore_vfe_shift.sdc"

[[rebuilt]]
committed = "handoff/2.2/indore_vfe.pins"
built     = "build/eco/flow/handoff/indore_vfe.pins"

# ----------------------------------------------------------------------------
# Planted fault of the hand-off check
# ----------------------------------------------------------------------------
[[fault]]
name    = "handoff_clock_far"
build   = "python3 tests/faults/handoff_clock_far.py build/eco/flow/handoff/indore_vfe.lef"
command = "make eco-check-handoff"
says    = "check_handoff: FAIL corner_hclk"
needs   = ["build/eco/flow/handoff/indore_vfe.v", "build/eco/flow/handoff/indore_vfe.gds",
           "build/eco/flow/final/indore_vfe.final.def"]

# ----------------------------------------------------------------------------
# Planted fault of the manifest comparison
# ----------------------------------------------------------------------------
# make signoff compares every rebuilt view of releases 2.1 and 2.2 with the
# committed manifests; one blank in a SPEF must fail it.
[[fault]]
name    = "manifest_view_changed"
build   = "python3 tests/faults/manifest_view_changed.py"
command = "make check-manifest-2.2"
says    = "check_manifest.py: FAIL 1 of 5 views differ from handoff/2.2/MANIFEST"
needs   = ["build/eco/flow/handoff/indore_vfe.v", "build/eco/flow/handoff/indore_vfe.gds",
           "build/eco/flow/handoff/indore_vfe.SS.spef", "build/eco/flow/handoff/indore_vfe.TT.spef",
           "build/eco/flow/handoff/indore_vfe.FF.spef"]
