# ============================================================================
# detail_route.tcl: detailed routing
# ============================================================================

source flow/common.tcl
load_stage global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/detail_route
file mkdir $report_dir

detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# Hold is repaired once more on extracted wires, where the memories' inputs
# came out up to 30 ps short of what global routing had foretold. The new
# buffers are routed incrementally.
annotate_extracted $report_dir/$design_top.spef
global_route -start_incremental
repair_hold
repair_setup detail_route
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
connect_supplies

save_stage detail_route
