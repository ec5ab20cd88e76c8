# ============================================================================
# global_place.tcl: timing-driven global placement
# ============================================================================

source flow/common.tcl
load_stage scan_stitch

# Registers that the RTL cloned for fanout must stay apart, so no step
# copies or joins registers.
set_opt_config -copy_registers off -default_max_fanout $max_fanout

# Starting from the seed keeps the chains' order by place.
global_placement -timing_driven -skip_initial_place \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

connect_supplies
save_stage global_place def verilog
