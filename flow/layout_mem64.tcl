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
# The high half of a bank stands above the low one mirrored north to
# south, so that the address, control and clock pins of both lie together
# in the middle of the bank. The halves' M4 obstructions need the wide
# metal spacing of 0.072 um, and 0.072 um (a pitch and a half) also puts
# the mirrored pins on the M4 tracks.
set bank_halves {u_macro_low u_macro_high}
set half_gap    0.072
set half_mirror 1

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
