# ============================================================================
# eco_route.tcl: detailed routing of an ECO's changed nets
# ============================================================================
# The database of eco_patch holds the guides of the changed nets. The router
# keeps the wires of every other net, and antenna faults on rerouted nets are
# repaired and routed again.

source flow/common.tcl
load_stage eco_patch

set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/detail_route
file mkdir $report_dir

detailed_route -output_drc $report_dir/drc.rpt -verbose 1

for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas -report_file $report_dir/antenna_$round.rpt]
    puts "eco_route: antenna check $round, $faults nets"
    if {$faults == 0} break
    repair_antennas
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
}
connect_supplies

save_stage detail_route
