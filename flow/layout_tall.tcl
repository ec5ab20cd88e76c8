# ============================================================================
# layout_tall.tcl: settings of the tall derivative
# ============================================================================
# Read by flow/config.tcl over its own values when FLOW_LAYOUT is tall. No
# synthesis setting changes here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A column slot at most 128 um wide, derived in doc/floorplan.rst section 10:
#   start of placement        about 12,435 um2
#   core on the row grid      123.120 x 183.870 um (2,280 sites, 681 rows)
#   die                       127.440 x 188.190 um (23,982.9 um2)
# The core height snaps to the 0.27 um row. On the wide macro's 2.16 um
# grid it would be 183.60 um and start over 55%. The macros keep the 2.16 um
# grid, which puts their M4 pins on tracks.
set core_size         {123.120 183.870}
set core_aspect       0.67
set y_grid            0.27
set macro_arrangement stack
set pin_order_file    flow/indore_vfe_tall.pins

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M9 straps stand 1.9 um west of the wide macro's offset. The east
# bank's pin strip then clears them with the bank flush with the core's
# east edge, where the wide offset left it 3.96 um short.
set m9_offset 0.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_link_repair 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaf clusters at most 20 um across. With the tree builder's own clusters
# the register skew came out at 12.8 ps at SS after routing, over the 12 ps
# target (runs/A2_tall_layout.rst, trials A4).
set cts_cluster_diameter 20

# Hold repair takes the two larger delay cells only. With all four sizes
# the functional paths took 228 hold buffers, over the 200 of the target.
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set repair_scope failing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set slvt_limit 0.10
