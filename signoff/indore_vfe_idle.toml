# ============================================================================
# indore_vfe_idle.toml: power of the idle core, for the power check alone
# ============================================================================
# Run only as 'make power-idle'. The window lies in the workload run before
# its tile starts (the sequencer leaves idle at 394 ns), while the
# configuration is written and both clocks run.

include = "signoff/indore_vfe.toml"

[power]
workload = "test=workload"
from_ns  = 40
to_ns    = 390
