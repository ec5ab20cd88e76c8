# ============================================================================
# indore_vfe.toml: sign-off of the flat block at 1.066 GHz
# ============================================================================

include = ["signoff/indore_vfe.limits.toml", "signoff/indore_vfe_common.toml"]
design  = "design.json"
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
[[mode]]
name = "func"
sdc  = ["constraints/indore_vfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/indore_vfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Planted faults of the project's own checks
# ----------------------------------------------------------------------------
# Each check target hashes the databases of every stage before its own, so
# needs names them beside the files the check reads. A missing one would
# start a rebuild of the layout in the copy.
[[fault]]
name    = "fanout_25"
build   = "python3 tests/faults/fanout_25.py"
command = "make check-fanout"
says    = "check_fanout.py: 1 datapath flops drive more than 24 sinks"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb", "build/flow/final/indore_vfe.final.v"]

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/slvt_share.py"
command = "make check-slvt"
says    = "count_cells.py: SLVT share 30.0% is over 25%"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb", "build/flow/final/indore_vfe.final.v"]

[[fault]]
name    = "utilization_low"
build   = "python3 tests/faults/utilization_low.py"
command = "make check-utilization"
says    = "is not within 1% of 54%"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/global_place/indore_vfe.def"]

[[fault]]
name    = "outline_wide"
build   = "python3 tests/faults/outline_wide.py"
command = "make check-utilization"
says    = "FAIL the layout's core is 202.608 x 123.120 um, not core_size"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/global_place/indore_vfe.def"]

[[fault]]
name    = "memory_turned"
build   = "python3 tests/faults/memory_turned.py"
command = "make check-floorplan"
says    = "check: sum_banks                FAIL"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/detail_place/indore_vfe.def"]

[[fault]]
name    = "pins_wrong_edge"
build   = "python3 tests/faults/pins_wrong_edge.py"
command = "make check-floorplan"
says    = "check: pin_edges                FAIL"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/detail_place/indore_vfe.def"]

[[fault]]
name    = "outline_row_short"
build   = "python3 tests/faults/outline_row_short.py"
command = "make check-floorplan"
says    = "check: outline                  FAIL  core 184.032 x 122.850 um"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/detail_place/indore_vfe.def"]

[[fault]]
name    = "clock_sink"
build   = "make fault-clock-sink"
command = "make check-clock"
says    = "check: skew_clk_core_SS             FAIL"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb", "build/flow/final/indore_vfe.spef"]

[[fault]]
name    = "chain_split"
build   = "python3 tests/faults/chain_split.py"
command = "make check-chains"
says    = "check: chain_3                  FAIL"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb",
           "build/flow/final/indore_vfe.final.def", "build/flow/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "spare_channel_mouth"
build   = "python3 tests/faults/spare_channel_mouth.py"
command = "make check-spares"
says    = "check: reach                    FAIL"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb",
           "build/flow/final/indore_vfe.final.def"]

[[fault]]
name    = "gds_dated"
build   = "python3 tests/faults/gds_dated.py"
command = "make gds-repeat"
says    = "gds-repeat: the two merges differ"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/spares/indore_vfe.odb",
           "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb",
           "build/flow/final/indore_vfe.final.def", "build/flow/final/indore_vfe.gds",
           "build/flow/final/klayout.lyt"]

# ----------------------------------------------------------------------------
# Planted fault of the abstract check
# ----------------------------------------------------------------------------
# check-lef builds nothing, so the copy needs only the abstract.
[[fault]]
name    = "lef_pin_moved"
build   = "python3 tests/faults/lef_pin_moved.py"
command = "make check-lef"
says    = "check: pin_shapes       FAIL"
needs   = ["build/flow/handoff/indore_vfe.lef"]

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The views that both grades share, and the constraints of this grade. The
# faster grade's configuration compares its own constraints.
[[rebuilt]]
committed = "handoff/2.1/indore_vfe.lef"
built     = "build/flow/handoff/indore_vfe.lef"

[[rebuilt]]
committed = "handoff/2.1/indore_vfe_SS.lib"
built     = "build/flow/handoff/indore_vfe_SS.lib"

[[rebuilt]]
committed = "handoff/2.1/indore_vfe_TT.lib"
built     = "build/flow/handoff/indore_vfe_TT.lib"

[[rebuilt]]
committed = "handoff/2.1/indore_vfe_FF.lib"
built     = "build/flow/handoff/indore_vfe_FF.lib"

[[rebuilt]]
committed = "handoff/2.1/indore_vfe_func.sdc"
built     = "build/flow/handoff/indore_vfe_func.sdc"

[[rebuilt]]
committed = "handoff/2.1/indore_vfe_shift.sdc"
built     = "build/flow/handoff/indore_vfe_shift.sdc"

[[rebuilt]]
committed = "handoff/2.1/indore_vfe.pins"
built     = "build/flow/handoff/indore_vfe.pins"

# ----------------------------------------------------------------------------
# Planted fault of the hand-off check
# ----------------------------------------------------------------------------
# check-handoff builds nothing, so the copy needs only the views that it
# reads and that exceed the copy's size bound.
[[fault]]
name    = "handoff_clock_far"
build   = "python3 tests/faults/handoff_clock_far.py"
command = "make check-handoff"
says    = "check_handoff: FAIL corner_hclk"
needs   = ["build/flow/handoff/indore_vfe.v", "build/flow/handoff/indore_vfe.gds",
           "build/flow/final/indore_vfe.final.def"]
