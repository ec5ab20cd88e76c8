# ============================================================================
# indore_vfe.toml: sign-off configuration of the flat block
# ============================================================================

include = "signoff/indore_vfe.limits.toml"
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
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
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
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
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
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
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
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/global_place/indore_vfe.def"]

[[fault]]
name    = "outline_wide"
build   = "python3 tests/faults/outline_wide.py"
command = "make check-utilization"
says    = "FAIL the layout's core is 202.608 x 123.120 um, not core_size"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/global_place/indore_vfe.def"]

[[fault]]
name    = "memory_turned"
build   = "python3 tests/faults/memory_turned.py"
command = "make check-floorplan"
says    = "check: sum_banks                FAIL"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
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
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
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
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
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
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb",
           "build/flow/final/indore_vfe.final.def", "build/flow/scan_order/indore_vfe.chains.tsv"]

[[fault]]
name    = "gds_dated"
build   = "python3 tests/faults/gds_dated.py"
command = "make gds-repeat"
says    = "gds-repeat: the two merges differ"
needs   = ["build/flow/synth/indore_vfe.synth.v", "build/flow/floorplan/indore_vfe.odb",
           "build/flow/scan_swap/indore_vfe.odb", "build/flow/taps/indore_vfe.odb",
           "build/flow/pdn/indore_vfe.odb", "build/flow/place_seed/indore_vfe.odb",
           "build/flow/scan_stitch/indore_vfe.odb", "build/flow/global_place/indore_vfe.odb",
           "build/flow/repair/indore_vfe.odb", "build/flow/detail_place/indore_vfe.odb",
           "build/flow/cts/indore_vfe.odb", "build/flow/scan_order/indore_vfe.odb",
           "build/flow/global_route/indore_vfe.odb",
           "build/flow/detail_route/indore_vfe.odb", "build/flow/fill/indore_vfe.odb",
           "build/flow/final/indore_vfe.odb",
           "build/flow/final/indore_vfe.final.def", "build/flow/final/indore_vfe.gds",
           "build/flow/final/klayout.lyt"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed views under handoff/ are release 1.2's, built from the ECO's
# layout, so signoff/indore_vfe_eco.toml compares them and runs the fault of
# the hand-off check.
