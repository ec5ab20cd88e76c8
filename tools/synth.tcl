# ============================================================================
# synth.tcl: gatesyn synthesis of indore_vfe
# ============================================================================
# Run from the project root: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

source flow/config.tcl

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only, and the memories last because the first file sets units.
set_thread_count $threads
read_liberty {*}$cell_libs(SS)
read_liberty {*}$memory_libs
read_lef $tech_lef {*}$cell_lefs {*}$memory_lefs
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that the checker pairs them,
# and cloned fanout registers written in the RTL are not joined again.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $design_top {*}$rtl_files
set ::SPEED_GRADE $synth_speed_grade
read_sdc -read_dir /opt/signoff $func_sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
write_netlist $out_dir/$design_top.synth.v
