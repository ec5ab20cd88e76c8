# ============================================================================
# repair.tcl: electrical and setup repair on the placement
# ============================================================================

source flow/common.tcl
load_stage global_place

set_opt_config -copy_registers off -default_max_fanout $max_fanout
estimate_parasitics -placement

# Every port that switches gets a buffer of its own beside its pin.
buffer_ports -inputs -outputs
repair_design
repair_setup repair

connect_supplies
save_stage repair
