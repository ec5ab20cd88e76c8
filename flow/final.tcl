# ============================================================================
# final.tcl: extracted timing, fanout and the final DEF
# ============================================================================

source flow/common.tcl
load_stage fill
set block [ord::get_db_block]
set report_dir $build_dir/final
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
annotate_extracted $report_dir/$design_top.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 30 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/hold.rpt
report_clock_skew > $report_dir/skew.rpt
report_clock_arrivals $report_dir/arrivals.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/limits.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Fanout of datapath flops
# ----------------------------------------------------------------------------
# Sinks are counted on each flop output net; scan links count as sinks.
set fanout_report [open $report_dir/fanout.rpt w]
set worst 0
set over 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$sinks > $worst} { set worst $sinks }
    if {$sinks > $max_fanout} {
        incr over
        puts $fanout_report "[$inst getName]\t$sinks"
    }
}
puts $fanout_report "worst\t$worst\nover_limit\t$over"
close $fanout_report
puts "Flop fanout: worst $worst, $over flops over $max_fanout"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_def $report_dir/$design_top.final.def
write_verilog $report_dir/$design_top.final.v
save_stage final
