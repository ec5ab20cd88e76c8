# ============================================================================
# indore_vfe_mem64_shift.sdc: scan shift mode, memory derivative
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl
source constraints/indore_vfe_grade.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk     -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk_core hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop and clock gate takes the scan path.
set_case_analysis 1 [get_ports scan_en]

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
# Ports on clk_core
# ----------------------------------------------------------------------------
set port_delay [expr {0.25 * $shift_period}]
set core_outside [at_mean_arrival clk_core]
set core_in  [get_ports {pt_tvalid pt_tdata[*] pt_tlast ft_tready}]
set core_out [get_ports {pt_tready ft_tvalid ft_tdata[*] ft_tuser[*] ft_tlast}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max $port_delay $core_in
set_input_delay  {*}$core_outside -min 0           $core_in
set_output_delay {*}$core_outside -max $port_delay $core_out
set_output_delay {*}$core_outside -min 0           $core_out
set_input_delay  {*}$core_outside -max $port_delay $core_scan_in
set_input_delay  {*}$core_outside -min 0           $core_scan_in
set_output_delay {*}$core_outside -max $port_delay $core_scan_out
set_output_delay {*}$core_outside -min 0           $core_scan_out

# ----------------------------------------------------------------------------
# Ports on hclk
# ----------------------------------------------------------------------------
set ahb_outside [at_mean_arrival hclk]
set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]
set ahb_scan_in  [get_ports {scan_in[6] scan_in[7]}]
set ahb_scan_out [get_ports {scan_out[6] scan_out[7]}]

set_input_delay  {*}$ahb_outside -max $port_delay $ahb_in
set_input_delay  {*}$ahb_outside -min 0           $ahb_in
set_output_delay {*}$ahb_outside -max $port_delay $ahb_out
set_output_delay {*}$ahb_outside -min 0           $ahb_out
set_input_delay  {*}$ahb_outside -max $port_delay $ahb_scan_in
set_input_delay  {*}$ahb_outside -min 0           $ahb_scan_in
set_output_delay {*}$ahb_outside -max $port_delay $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0           $ahb_scan_out

# ----------------------------------------------------------------------------
# Clock-domain crossings and the core reset
# ----------------------------------------------------------------------------
# No chain mixes the clocks, and the functional crossings pass synchronizers
# as in functional mode, so each crossing path is only bounded to the
# grade's crossing bound (one functional core period), clock latency aside,
# and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# rst_core_n is asynchronous and enters through a two-flop synchronizer, so
# it is bounded like a crossing and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
