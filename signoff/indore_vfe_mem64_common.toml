# ============================================================================
# indore_vfe_mem64_common.toml: memory derivative entries of both grades
# ============================================================================

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Each sum bank is two 256x64 halves, whose model keeps the bank's write
# log as one bank.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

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
