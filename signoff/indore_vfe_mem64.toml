# ============================================================================
# indore_vfe_mem64.toml: sign-off of the memory derivative at 1.066 GHz
# ============================================================================

include = ["signoff/indore_vfe_mem64.limits.toml", "signoff/indore_vfe_mem64_common.toml"]
design  = "eco/write_reset_mem64.json"
patience = 3

[vars]
def = "build/mem64_mend/flow/final/indore_vfe.final.def"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# Mem64 1.1: mem64 1.0's routed layout (release 2.2's function with each
# sum bank as two 256x64 halves, flow/layout_mem64.tcl) with the
# write-in-reset mend on spare cells. equiv compares with the mended RTL
# synthesized by the base's script. The DEF may be named with -D def, for
# the IR check of a placed layout.
[files]
synth = "build/mem64_mend/synth/indore_vfe.synth.v"
def   = "$def"
gds   = "build/mem64_mend/flow/final/indore_vfe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/indore_vfe_mem64_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/indore_vfe_mem64_shift.sdc"]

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
# Planted faults of the project's own checks
# ----------------------------------------------------------------------------
# Each check target hashes the databases of every stage before its own, so
# needs names them beside the files the check reads. A missing one would
# start a rebuild of the layout in the copy.
[[fault]]
name    = "fanout_25"
build   = "python3 tests/faults/fanout_25.py build/mem64"
command = "make LAYOUT=mem64 check-fanout"
says    = "check_fanout.py: 1 datapath flops drive more than 24 sinks"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/cts/indore_vfe.odb", "build/mem64/scan_order/indore_vfe.odb",
           "build/mem64/global_route/indore_vfe.odb",
           "build/mem64/detail_route/indore_vfe.odb", "build/mem64/fill/indore_vfe.odb",
           "build/mem64/final/indore_vfe.odb", "build/mem64/final/indore_vfe.final.v"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/slvt_share.py build/mem64"
command = "make LAYOUT=mem64 check-slvt"
says    = "count_cells.py: SLVT share 30.0% is over 10%"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/cts/indore_vfe.odb", "build/mem64/scan_order/indore_vfe.odb",
           "build/mem64/global_route/indore_vfe.odb",
           "build/mem64/detail_route/indore_vfe.odb", "build/mem64/fill/indore_vfe.odb",
           "build/mem64/final/indore_vfe.odb", "build/mem64/final/indore_vfe.final.v"]

[[fault]]
name    = "utilization_low"
build   = "python3 tests/faults/utilization_low.py build/mem64"
command = "make LAYOUT=mem64 check-utilization"
says    = "is not within 1% of 54%"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/global_place/indore_vfe.def"]

[[fault]]
name    = "memory_turned"
build   = "python3 tests/faults/memory_turned.py build/mem64 u_macro_low"
command = "make LAYOUT=mem64 check-floorplan"
says    = "check: sum_banks                FAIL"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/detail_place/indore_vfe.def"]

[[fault]]
name    = "half_shifted"
build   = "python3 tests/faults/half_shifted.py build/mem64"
command = "make LAYOUT=mem64 check-floorplan"
says    = "check: bank_halves              FAIL"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/detail_place/indore_vfe.def"]

[[fault]]
name    = "pins_wrong_edge"
build   = "python3 tests/faults/pins_wrong_edge.py build/mem64"
command = "make LAYOUT=mem64 check-floorplan"
says    = "check: pin_edges                FAIL"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/detail_place/indore_vfe.def"]

[[fault]]
name    = "clock_sink"
build   = "make LAYOUT=mem64 fault-clock-sink"
command = "make LAYOUT=mem64 check-clock"
says    = "check: skew_clk_core_SS             FAIL"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/cts/indore_vfe.odb", "build/mem64/scan_order/indore_vfe.odb",
           "build/mem64/global_route/indore_vfe.odb",
           "build/mem64/detail_route/indore_vfe.odb", "build/mem64/fill/indore_vfe.odb",
           "build/mem64/final/indore_vfe.odb", "build/mem64/final/indore_vfe.spef"]

[[fault]]
name    = "chain_split"
build   = "python3 tests/faults/chain_split.py build/mem64"
command = "make LAYOUT=mem64 check-chains"
says    = "check: chain_3                  FAIL"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/cts/indore_vfe.odb", "build/mem64/scan_order/indore_vfe.odb",
           "build/mem64/global_route/indore_vfe.odb",
           "build/mem64/detail_route/indore_vfe.odb", "build/mem64/fill/indore_vfe.odb",
           "build/mem64/final/indore_vfe.odb",
           "build/mem64/final/indore_vfe.final.def", "build/mem64/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "spare_channel_group"
build   = "python3 tests/faults/spare_channel_mouth.py build/mem64 spare_14_7"
command = "make LAYOUT=mem64 check-spares"
says    = "check: reach                    FAIL"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/cts/indore_vfe.odb", "build/mem64/scan_order/indore_vfe.odb",
           "build/mem64/global_route/indore_vfe.odb",
           "build/mem64/detail_route/indore_vfe.odb", "build/mem64/fill/indore_vfe.odb",
           "build/mem64/final/indore_vfe.odb",
           "build/mem64/final/indore_vfe.final.def"]

[[fault]]
name    = "gds_dated"
build   = "python3 tests/faults/gds_dated.py build/mem64"
command = "make LAYOUT=mem64 gds-repeat"
says    = "gds-repeat: the two merges differ"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/cts/indore_vfe.odb", "build/mem64/scan_order/indore_vfe.odb",
           "build/mem64/global_route/indore_vfe.odb",
           "build/mem64/detail_route/indore_vfe.odb", "build/mem64/fill/indore_vfe.odb",
           "build/mem64/final/indore_vfe.odb",
           "build/mem64/final/indore_vfe.final.def", "build/mem64/final/indore_vfe.gds",
           "build/mem64/final/klayout.lyt"]

# ----------------------------------------------------------------------------
# Planted fault of the abstract check
# ----------------------------------------------------------------------------
# check-lef builds nothing, so the copy needs only the abstract.
[[fault]]
name    = "lef_pin_moved"
build   = "python3 tests/faults/lef_pin_moved.py build/mem64"
command = "make LAYOUT=mem64 check-lef"
says    = "check: pin_shapes       FAIL"
needs   = ["build/mem64/handoff/indore_vfe.lef"]

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The views that both grades share, and the constraints of this grade. The
# faster grade's configuration compares its own constraints.
[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe.lef"
built     = "build/mem64_mend/flow/handoff/indore_vfe.lef"

[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe_SS.lib"
built     = "build/mem64_mend/flow/handoff/indore_vfe_SS.lib"

[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe_TT.lib"
built     = "build/mem64_mend/flow/handoff/indore_vfe_TT.lib"

[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe_FF.lib"
built     = "build/mem64_mend/flow/handoff/indore_vfe_FF.lib"

[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe_func.sdc"
built     = "build/mem64_mend/flow/handoff/indore_vfe_func.sdc"

[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe_shift.sdc"
built     = "build/mem64_mend/flow/handoff/indore_vfe_shift.sdc"

[[rebuilt]]
committed = "handoff/mem64-1.1/indore_vfe.pins"
built     = "build/mem64_mend/flow/handoff/indore_vfe.pins"

# ----------------------------------------------------------------------------
# Planted fault of the hand-off check
# ----------------------------------------------------------------------------
# check-handoff builds nothing, so the copy needs only the views that it
# reads and that exceed the copy's size bound.
[[fault]]
name    = "handoff_clock_far"
build   = "python3 tests/faults/handoff_clock_far.py build/mem64/handoff/indore_vfe.lef"
command = "make LAYOUT=mem64 check-handoff"
says    = "check_handoff: FAIL corner_hclk"
needs   = ["build/mem64/handoff/indore_vfe.v", "build/mem64/handoff/indore_vfe.gds",
           "build/mem64/final/indore_vfe.final.def"]

# ----------------------------------------------------------------------------
# Planted faults of the derivative's sources
# ----------------------------------------------------------------------------
# A half whose write enable is held low must fail the bench with the
# memory model's own message, not only on its data.
[[fault]]
name    = "half_write_enable"
build   = "python3 tests/faults/mem64_half_write.py build/mem64/src"
command = "make mem64-sim-workload"
says    = "written by u_macro_low alone"

# Release 2.2's copy of the sources must keep rtl/'s bank file.
[[fault]]
name    = "bank_copy_replaced"
build   = "cp mem64/vfe_sum_bank.sv build/eco/src/rtl/vfe_sum_bank.sv"
command = "make check-bank-copy"
says    = "check-bank-copy: release 2.2's copy of vfe_sum_bank.sv differs from rtl/"
needs   = ["build/eco/src/rtl/vfe_sum_bank.sv"]

[[fault]]
name    = "constraints_drift"
build   = "python3 tests/faults/constraints_drift.py"
command = "make check-constraints-mem64"
says    = "check-constraints-mem64: constraints/indore_vfe_mem64_func.sdc differs from constraints/indore_vfe_func.sdc"

# ----------------------------------------------------------------------------
# Planted faults of the hold buffer check and the routed netlist's checks
# ----------------------------------------------------------------------------
# Extra buffers take the scan links over their target, which must fail as
# unlisted.
[[fault]]
name    = "hold_buffers_added"
build   = "make LAYOUT=mem64 fault-hold-buffers"
command = "make LAYOUT=mem64 check-hold-buffers"
says    = "open_targets: FAIL hold_target_scan_link failed and is not listed"
needs   = ["build/mem64/synth/indore_vfe.synth.v", "build/mem64/floorplan/indore_vfe.odb",
           "build/mem64/scan_swap/indore_vfe.odb", "build/mem64/taps/indore_vfe.odb",
           "build/mem64/pdn/indore_vfe.odb", "build/mem64/spares/indore_vfe.odb",
           "build/mem64/place_seed/indore_vfe.odb",
           "build/mem64/scan_stitch/indore_vfe.odb", "build/mem64/global_place/indore_vfe.odb",
           "build/mem64/repair/indore_vfe.odb", "build/mem64/detail_place/indore_vfe.odb",
           "build/mem64/cts/indore_vfe.odb", "build/mem64/scan_order/indore_vfe.odb",
           "build/mem64/global_route/indore_vfe.odb",
           "build/mem64/detail_route/indore_vfe.odb", "build/mem64/fill/indore_vfe.odb",
           "build/mem64/final/indore_vfe.odb", "build/mem64/final/indore_vfe.spef"]

# ----------------------------------------------------------------------------
# Planted faults of the routed netlist's function checks
# ----------------------------------------------------------------------------
# The scan shift, the reset run and the equivalence proof read the routed
# netlist or the final database, and build no stage.
[[fault]]
name    = "scan_link_open"
build   = "python3 tests/faults/scan_link_open.py build/mem64"
command = "make mem64-scan-shift"
says    = "chain 3: scan_out shows no scan input"
needs   = ["build/mem64/final/indore_vfe.final.v", "build/mem64/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "irq_reset_lost"
build   = "python3 tests/faults/irq_reset_lost.py build/mem64"
command = "make mem64-sim-reset-x"
says    = "RESET X CHECK FAIL"
needs   = ["build/mem64/final/indore_vfe.final.v", "build/mem64/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "port_swap"
build   = "make LAYOUT=mem64 fault-port-swap"
command = "make mem64-equiv"
says    = "mem64-equiv: differs at hrdata[0]"
needs   = ["build/mem64/final/indore_vfe.odb", "build/mem64/synth/stages/*"]
