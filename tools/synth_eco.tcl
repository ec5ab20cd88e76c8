# ============================================================================
# synth_eco.tcl: gatesyn synthesis of an ECO's patch logic
# ============================================================================
# Run from the project root: gatesyn tools/synth_eco.tcl NETLIST TOP RTL_FILES..

source flow/config.tcl

set netlist   [lindex $argv 0]
set top       [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir [file dirname $netlist]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count 1
read_liberty {*}$cell_libs(SS)
read_lef $tech_lef {*}$cell_lefs
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The patch lies between hclk registers, so half the hclk period is ample.
read_rtl -top $top {*}$rtl_files
synthesize -period 1250

report_cell_usage -flat > [file rootname $netlist].cells.rpt
write_netlist -noattr $netlist
