# ============================================================================
# indore_vfe_tall.toml: sign-off of the tall derivative at 1.066 GHz
# ============================================================================

include = ["signoff/indore_vfe.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "eco/write_reset_tall.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# Tall 1.1: tall 1.0's routed layout (release 2.2's function in the tall
# outline, flow/layout_tall.tcl) with the write-in-reset mend on spare
# cells. equiv compares with the mended RTL synthesized by the base's
# script.
[files]
synth = "build/tall_mend/synth/indore_vfe.synth.v"
def   = "build/tall_mend/flow/final/indore_vfe.final.def"
gds   = "build/tall_mend/flow/final/indore_vfe.gds"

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
# A metal-only change on tall 1.0: every cell, filler and tap in its
# place, and no shape above M4 changed.
[frozen]
start  = "build/tall/final/indore_vfe.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "tall 1.1 adds the write-in-reset mend to tall 1.0's routed layout on spare cells, in M1 to M4 and V1 to V3"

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
# Planted faults of the project's own checks
# ----------------------------------------------------------------------------
# Each check target hashes the databases of every stage before its own, so
# needs names them beside the files the check reads. A missing one would
# start a rebuild of the layout in the copy.
[[fault]]
name    = "fanout_25"
build   = "python3 tests/faults/fanout_25.py build/tall"
command = "make LAYOUT=tall check-fanout"
says    = "check_fanout.py: 1 datapath flops drive more than 24 sinks"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/cts/indore_vfe.odb", "build/tall/scan_order/indore_vfe.odb",
           "build/tall/global_route/indore_vfe.odb",
           "build/tall/detail_route/indore_vfe.odb", "build/tall/fill/indore_vfe.odb",
           "build/tall/final/indore_vfe.odb", "build/tall/final/indore_vfe.final.v"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/slvt_share.py build/tall"
command = "make LAYOUT=tall check-slvt"
says    = "count_cells.py: SLVT share 30.0% is over 10%"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/cts/indore_vfe.odb", "build/tall/scan_order/indore_vfe.odb",
           "build/tall/global_route/indore_vfe.odb",
           "build/tall/detail_route/indore_vfe.odb", "build/tall/fill/indore_vfe.odb",
           "build/tall/final/indore_vfe.odb", "build/tall/final/indore_vfe.final.v"]

[[fault]]
name    = "utilization_low"
build   = "python3 tests/faults/utilization_low.py build/tall"
command = "make LAYOUT=tall check-utilization"
says    = "is not within 1% of 54%"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/global_place/indore_vfe.def"]

[[fault]]
name    = "memory_turned"
build   = "python3 tests/faults/memory_turned.py build/tall"
command = "make LAYOUT=tall check-floorplan"
says    = "check: sum_banks                FAIL"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/detail_place/indore_vfe.def"]

[[fault]]
name    = "pins_wrong_edge"
build   = "python3 tests/faults/pins_wrong_edge.py build/tall"
command = "make LAYOUT=tall check-floorplan"
says    = "check: pin_edges                FAIL"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/detail_place/indore_vfe.def"]

[[fault]]
name    = "clock_sink"
build   = "make LAYOUT=tall fault-clock-sink"
command = "make LAYOUT=tall check-clock"
says    = "check: skew_clk_core_SS             FAIL"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/cts/indore_vfe.odb", "build/tall/scan_order/indore_vfe.odb",
           "build/tall/global_route/indore_vfe.odb",
           "build/tall/detail_route/indore_vfe.odb", "build/tall/fill/indore_vfe.odb",
           "build/tall/final/indore_vfe.odb", "build/tall/final/indore_vfe.spef"]

# The memory-input target is listed open in flow/targets_open.tsv, so the
# fault takes the scan links over theirs, which must fail as unlisted.
[[fault]]
name    = "hold_buffers_added"
build   = "make LAYOUT=tall fault-hold-buffers"
command = "make LAYOUT=tall check-hold-buffers"
says    = "open_targets: FAIL hold_target_scan_link failed and is not listed"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/cts/indore_vfe.odb", "build/tall/scan_order/indore_vfe.odb",
           "build/tall/global_route/indore_vfe.odb",
           "build/tall/detail_route/indore_vfe.odb", "build/tall/fill/indore_vfe.odb",
           "build/tall/final/indore_vfe.odb", "build/tall/final/indore_vfe.spef"]

[[fault]]
name    = "chain_split"
build   = "python3 tests/faults/chain_split.py build/tall"
command = "make LAYOUT=tall check-chains"
says    = "check: chain_3                  FAIL"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/cts/indore_vfe.odb", "build/tall/scan_order/indore_vfe.odb",
           "build/tall/global_route/indore_vfe.odb",
           "build/tall/detail_route/indore_vfe.odb", "build/tall/fill/indore_vfe.odb",
           "build/tall/final/indore_vfe.odb",
           "build/tall/final/indore_vfe.final.def", "build/tall/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "spare_channel_mouth"
build   = "python3 tests/faults/spare_channel_mouth.py build/tall"
command = "make LAYOUT=tall check-spares"
says    = "check: reach                    FAIL"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/cts/indore_vfe.odb", "build/tall/scan_order/indore_vfe.odb",
           "build/tall/global_route/indore_vfe.odb",
           "build/tall/detail_route/indore_vfe.odb", "build/tall/fill/indore_vfe.odb",
           "build/tall/final/indore_vfe.odb",
           "build/tall/final/indore_vfe.final.def"]

[[fault]]
name    = "gds_dated"
build   = "python3 tests/faults/gds_dated.py build/tall"
command = "make LAYOUT=tall gds-repeat"
says    = "gds-repeat: the two merges differ"
needs   = ["build/tall/synth/indore_vfe.synth.v", "build/tall/floorplan/indore_vfe.odb",
           "build/tall/scan_swap/indore_vfe.odb", "build/tall/taps/indore_vfe.odb",
           "build/tall/pdn/indore_vfe.odb", "build/tall/spares/indore_vfe.odb",
           "build/tall/place_seed/indore_vfe.odb",
           "build/tall/scan_stitch/indore_vfe.odb", "build/tall/global_place/indore_vfe.odb",
           "build/tall/repair/indore_vfe.odb", "build/tall/detail_place/indore_vfe.odb",
           "build/tall/cts/indore_vfe.odb", "build/tall/scan_order/indore_vfe.odb",
           "build/tall/global_route/indore_vfe.odb",
           "build/tall/detail_route/indore_vfe.odb", "build/tall/fill/indore_vfe.odb",
           "build/tall/final/indore_vfe.odb",
           "build/tall/final/indore_vfe.final.def", "build/tall/final/indore_vfe.gds",
           "build/tall/final/klayout.lyt"]

# ----------------------------------------------------------------------------
# Planted faults of the routed netlist's function checks
# ----------------------------------------------------------------------------
# The scan shift, the reset run and the equivalence proof read the routed
# netlist or the final database, and build no stage.
[[fault]]
name    = "scan_link_open"
build   = "python3 tests/faults/scan_link_open.py build/tall"
command = "make tall-scan-shift"
says    = "chain 3: scan_out shows no scan input"
needs   = ["build/tall/final/indore_vfe.final.v", "build/tall/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "irq_reset_lost"
build   = "python3 tests/faults/irq_reset_lost.py build/tall"
command = "make tall-sim-reset-x"
says    = "RESET X CHECK FAIL"
needs   = ["build/tall/final/indore_vfe.final.v", "build/tall/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "port_swap"
build   = "make LAYOUT=tall fault-port-swap"
command = "make tall-equiv"
says    = "tall-equiv: differs at hrdata[0]"
needs   = ["build/tall/final/indore_vfe.odb", "build/tall/synth/stages/*"]

# ----------------------------------------------------------------------------
# Planted fault of the abstract check
# ----------------------------------------------------------------------------
# check-lef builds nothing, so the copy needs only the abstract.
[[fault]]
name    = "lef_pin_moved"
build   = "python3 tests/faults/lef_pin_moved.py build/tall"
command = "make LAYOUT=tall check-lef"
says    = "check: pin_shapes       FAIL"
needs   = ["build/tall/handoff/indore_vfe.lef"]

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The views that both grades share, and the constraints of this grade. The
# faster grade's configuration compares its own constraints.
[[rebuilt]]
committed = "handoff/tall-1.1/indore_vfe.lef"
built     = "build/tall_mend/flow/handoff/indore_vfe.lef"

[[rebuilt]]
committed = "handoff/tall-1.1/indore_vfe_SS.lib"
built     = "build/tall_mend/flow/handoff/indore_vfe_SS.lib"

[[rebuilt]]
committed = "handoff/tall-1.1/indore_vfe_TT.lib"
built     = "build/tall_mend/flow/handoff/indore_vfe_TT.lib"

[[rebuilt]]
committed = "handoff/tall-1.1/indore_vfe_FF.lib"
built     = "build/tall_mend/flow/handoff/indore_vfe_FF.lib"

[[rebuilt]]
committed = "handoff/tall-1.1/indore_vfe_func.sdc"
built     = "build/tall_mend/flow/handoff/indore_vfe_func.sdc"

[[rebuilt]]
committed = "handoff/tall-1.1/indore_vfe_shift.sdc"
built     = "build/tall_mend/flow/handoff/indore_vfe_shift.sdc"

[[rebuilt]]
committed = "handoff/tall-1.1/indore_vfe.pins"
built     = "build/tall_mend/flow/handoff/indore_vfe.pins"

# ----------------------------------------------------------------------------
# Planted fault of the hand-off check
# ----------------------------------------------------------------------------
# check-handoff builds nothing, so the copy needs only the views that it
# reads and that exceed the copy's size bound.
[[fault]]
name    = "handoff_clock_far"
build   = "python3 tests/faults/handoff_clock_far.py build/tall/handoff/indore_vfe.lef"
command = "make LAYOUT=tall check-handoff"
says    = "check_handoff: FAIL corner_hclk"
needs   = ["build/tall/handoff/indore_vfe.v", "build/tall/handoff/indore_vfe.gds",
           "build/tall/final/indore_vfe.final.def"]
