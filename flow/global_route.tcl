# ============================================================================
# global_route.tcl: global routing and repair on its wires
# ============================================================================

source flow/common.tcl
load_stage scan_order

set_opt_config -copy_registers off -default_max_fanout $max_fanout
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

set report_dir $build_dir/global_route
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_setup global_route
repair_hold
detailed_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage global_route
