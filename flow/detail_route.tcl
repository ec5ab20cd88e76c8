# ============================================================================
# detail_route.tcl: detailed routing
# ============================================================================

source flow/common.tcl
load_stage global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/detail_route
file mkdir $report_dir

detailed_route -output_drc $report_dir/drc.rpt -verbose 1

save_stage detail_route
