# ============================================================================
# indore_vfe_mem64_func.sdc: functional mode, memory derivative
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl
source constraints/indore_vfe_grade.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# core_period, crossing_bound, point_budget and feature_budget are the speed
# grade's (indore_vfe_grade.tcl).
set ahb_period  2500

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $ahb_period  [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk_core hclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they get twice the cell derate.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Point stream (clk_core, west)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]
set point_in  [get_ports {pt_tvalid pt_tdata[*] pt_tlast}]
set point_out [get_ports pt_tready]

set_input_delay  {*}$core_outside -max $point_budget $point_in
set_input_delay  {*}$core_outside -min 0   $point_in
set_output_delay {*}$core_outside -max $point_budget $point_out
set_output_delay {*}$core_outside -min 0   $point_out

# ----------------------------------------------------------------------------
# Feature stream (clk_core, east)
# ----------------------------------------------------------------------------
set feature_in  [get_ports ft_tready]
set feature_out [get_ports {ft_tvalid ft_tdata[*] ft_tuser[*] ft_tlast}]

set_input_delay  {*}$core_outside -max $feature_budget $feature_in
set_input_delay  {*}$core_outside -min 0   $feature_in
set_output_delay {*}$core_outside -max $feature_budget $feature_out
set_output_delay {*}$core_outside -min 0   $feature_out

# ----------------------------------------------------------------------------
# AHB-Lite and interrupt (hclk, south)
# ----------------------------------------------------------------------------
set ahb_outside [at_mean_arrival hclk]
set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$ahb_outside -max 1250 $ahb_in
set_input_delay  {*}$ahb_outside -min 0    $ahb_in
set_output_delay {*}$ahb_outside -max 1250 $ahb_out
set_output_delay {*}$ahb_outside -min 0    $ahb_out

set_output_delay {*}$ahb_outside -max 1000 [get_ports irq]
set_output_delay {*}$ahb_outside -min 0    [get_ports irq]

# ----------------------------------------------------------------------------
# Scan (both clocks, south)
# ----------------------------------------------------------------------------
# Chains 0 to 5 run on clk_core and chains 6 and 7 on hclk. scan_en is left
# free in this mode, so that shift paths are timed and get hold repair here.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ahb_scan_in   [get_ports {scan_in[6] scan_in[7]}]
set ahb_scan_out  [get_ports {scan_out[6] scan_out[7]}]
set core_scan_delay [expr {0.25 * $core_period}]
set ahb_scan_delay  [expr {0.25 * $ahb_period}]

set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_outside -min 0                $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0                $core_scan_out
set_input_delay  {*}$ahb_outside  -max $ahb_scan_delay  $ahb_scan_in
set_input_delay  {*}$ahb_outside  -min 0                $ahb_scan_in
set_output_delay {*}$ahb_outside  -max $ahb_scan_delay  $ahb_scan_out
set_output_delay {*}$ahb_outside  -min 0                $ahb_scan_out

# scan_en is timed on clk_core alone. Its paths into hclk flops and clock
# gates are then crossings, bounded below like the others.
set_input_delay  {*}$core_outside -max $core_scan_delay [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0                [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock-domain crossings and the core reset
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing passes a two-flop synchronizer
# or is held data qualified by one, so each path is only bounded to the
# grade's crossing bound (one core period), clock latency aside, and has no
# hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# rst_core_n is asynchronous and enters through a two-flop synchronizer, so
# it is bounded like a crossing and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
