# ============================================================================
# detail_place.tcl: legal placement and placed timing
# ============================================================================

source flow/common.tcl
load_stage repair

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir $build_dir/detail_place
file mkdir $report_dir
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 30 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_failing_paths -format tsv -max_count 200 -file $report_dir/failing.tsv

save_stage detail_place def verilog
