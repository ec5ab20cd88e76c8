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
#   die                       127.440 x 188.190 um (23,983.4 um2)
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
# Placement and repair
# ----------------------------------------------------------------------------
set repair_scope failing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set slvt_limit 0.10
