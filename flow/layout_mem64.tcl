# ============================================================================
# layout_mem64.tcl: settings of the memory derivative
# ============================================================================
# Read by flow/config.tcl over its own values when FLOW_LAYOUT is mem64. The
# wide macro's outline, pins and grid stay.

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
# Each sum bank is two 256x64 halves, the low 64 bits in u_macro_low.
set memory_masters {fakeram_256x64 fakeregfile_128x64}
set bank_master    fakeram_256x64
set memory_lefs    [lmap master $memory_masters { string cat $lef_dir/ $master .lef }]
set memory_libs    [lmap master $memory_masters { string cat $lib_dir/ $master .lib }]

# The constraints differ from the wide macro's only in the memory cells
# that take the doubled derate.
set func_sdc  constraints/indore_vfe_mem64_func.sdc
set shift_sdc constraints/indore_vfe_mem64_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The halves of a bank stand 7.68 um apart in one orientation, so that both
# keep the 2.16 um grid (42.00 + 7.68 = 23 steps) and 3.68 um of rows run
# east to west between their halos, through the bank wall. The high half
# then ends 1.20 um below the core's north edge.
set bank_halves {u_macro_low u_macro_high}
set half_gap    7.68
set half_mirror 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_link_repair 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_diameter 20
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set repair_scope failing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set slvt_limit 0.10
