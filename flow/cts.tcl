# ============================================================================
# cts.tcl: clock trees, then timing repair behind them
# ============================================================================

source flow/common.tcl
load_stage detail_place

set_opt_config -copy_registers off -default_max_fanout $max_fanout
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The memory clock pins stay on the register tree: with the skew bound, each
# gets a leaf of its own, balanced with the flops (arrivals.rpt).
clock_tree_synthesis \
    -root_buf   $cts_root \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -apply_ndr  root_only

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it is built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir $build_dir/cts
file mkdir $report_dir
report_clock_skew > $report_dir/skew.rpt
report_clock_arrivals $report_dir/arrivals.rpt
report_clock_latency > $report_dir/latency.rpt
report_checks -path_delay max -group_path_count 10 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
