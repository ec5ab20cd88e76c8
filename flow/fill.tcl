# ============================================================================
# fill.tcl: filler cells in the rows
# ============================================================================

source flow/common.tcl
load_stage detail_route

filler_placement $fill_masters
connect_supplies
check_placement

save_stage fill
