# ============================================================================
# indore_vfe_eco.toml: sign-off of release 1.2, the DROP interrupt ECO
# ============================================================================

include = "signoff/indore_vfe.limits.toml"
design  = "eco/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# The netlist for equiv is the patched RTL synthesized with the base's
# script; the layout is release 1.1's with the patch written into it.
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
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the register file treats the two of each pair alike"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_load_pair.acknowledge_q", "u_load_pair.request_q", "u_return_pair.acknowledge_q", "u_return_pair.request_q", "u_sequencer.busy"]
reason = "four-phase request and acknowledge of the load and return pairs, and the core's busy level, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.stage_first_q"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_register_file.host_in_reset", "u_reset_sync.stage_second_q"]
reason = "each domain's reset state into a synchronizer of the other domain, which returns both pairs to idle"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.g_fweight[*].value_q", "u_register_file.g_lweight[*].value_q", "u_register_file.g_fbias[*].value_q", "u_register_file.lbias_q", "u_register_file.g_mshift[*].value_q", "u_register_file.lshift_q", "u_register_file.fshift_q"]
reason = "configuration held while the load request is pending; the shadow registers load in the cycle the synchronized request is acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.return_points", "u_sequencer.return_dropped", "u_sequencer.return_voxels", "u_sequencer.return_errors"]
reason = "return registers change only while the return pair is idle; the register file captures them when the synchronized return request rises"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Release 1.1's final layout is the start. The two new flops are new sinks of
# the hclk leaf that clocks IRQ_STATUS. The fill taken from under the patch
# cells is not a start cell to the placement kind, and no start cell was left
# dead by the patch, so nothing else is excepted.
[frozen]
start  = "build/flow/final/indore_vfe.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds the DROP interrupt to release 1.1's routed layout as an ECO"
except = ["u_register_file.irq_status_q[4]$_SDFF_PP0_", "u_register_file.irq_enable_q[4]$_SDFF_PP0_"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# No start cell moves, and the cells added are the two flops and the 26 cells
# of the patch logic (runs/E1_drop_irq_eco.rst accounts for each).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 28
max = 28

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# No clk_core path changes, so the worst slacks that clk_core paths give stay
# within the record's tolerance (2% of the 0.938 ns period, 0.0188 ns) of
# release 1.1's run F6: setup in func mode and hold in both modes, at every
# corner. Shift-mode setup is held by hclk and by the crossings, among them
# the new one from the dropped count into IRQ_STATUS.DROP, and is only
# reported (runs/E1_drop_irq_eco.rst).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.009481
max = 0.047001

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.012664
max = 0.050184

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.186842
max = 0.224362

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.002477
max = 0.039997

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.265290
max = 0.302810

[[goal]]
figure = "hold_slack_func_FF_ns"
min = -0.006293
max = 0.031227

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.012664
max = 0.050184

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.002477
max = 0.039997

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = -0.006293
max = 0.031227
# ----------------------------------------------------------------------------
# Planted faults of the ECO's own checks
# ----------------------------------------------------------------------------
[[fault]]
name    = "eco_patch_stale"
build   = "python3 tests/faults/eco_patch_stale.py"
command = "make eco-src"
says    = "eco: eco/drop_irq.patch does not apply to the sources"

[[fault]]
name    = "eco_point_missing"
build   = "python3 tests/faults/eco_point_missing.py"
command = "make eco-compare"
says    = "eco: the syntheses differ at other points than eco/drop_irq.tcl names"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/eco/synth/indore_vfe.synth.v"]

[[fault]]
name    = "eco_record_short"
build   = "python3 tests/faults/eco_record_short.py"
command = "make eco-record"
says    = "is not in the record as such"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb", "build/flow/final/indore_vfe.final.def",
           "build/eco/synth/indore_vfe.synth.v", "build/eco/flow/eco_patch/indore_vfe.odb",
           "build/eco/flow/detail_route/indore_vfe.odb", "build/eco/flow/fill/indore_vfe.odb",
           "build/eco/flow/final/indore_vfe.odb", "build/eco/flow/final/indore_vfe.final.def"]


[[fault]]
name    = "eco_irq_unreset"
build   = "python3 tests/faults/eco_irq_unreset.py"
command = "make eco-sim-reset-x"
says    = "reset X check failed"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb", "build/flow/final/indore_vfe.final.def",
           "build/eco/synth/indore_vfe.synth.v", "build/eco/flow/eco_patch/indore_vfe.odb",
           "build/eco/flow/detail_route/indore_vfe.odb", "build/eco/flow/fill/indore_vfe.odb",
           "build/eco/flow/final/indore_vfe.odb", "build/eco/flow/final/indore_vfe.final.def",
           "build/eco/flow/final/indore_vfe.final.v"]
# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/indore_vfe.lef"
built     = "build/eco/flow/handoff/indore_vfe.lef"

[[rebuilt]]
committed = "handoff/indore_vfe_SS.lib"
built     = "build/eco/flow/handoff/indore_vfe_SS.lib"

[[rebuilt]]
committed = "handoff/indore_vfe_TT.lib"
built     = "build/eco/flow/handoff/indore_vfe_TT.lib"

[[rebuilt]]
committed = "handoff/indore_vfe_FF.lib"
built     = "build/eco/flow/handoff/indore_vfe_FF.lib"

[[rebuilt]]
committed = "handoff/indore_vfe_func.sdc"
built     = "build/eco/flow/handoff/indore_vfe_func.sdc"

[[rebuilt]]
committed = "handoff/indore_vfe_shift.sdc"
built     = "build/eco/flow/handoff/indore_vfe_shift.sdc"

[[rebuilt]]
committed = "handoff/indore_vfe.pins"
built     = "build/eco/flow/handoff/indore_vfe.pins"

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
needs   = ["build/eco/flow/handoff/indore_vfe.v", "build/eco/flow/handoff/indore_vfe.gds",
           "build/eco/flow/final/indore_vfe.final.def"]
