# ============================================================================
# layout_tall_leaf_span_20um_all_hold_cells.tcl: trial A4f, four hold cells
# ============================================================================
# Trial A4f of runs/A2_tall_layout.rst section 10. Hold repair takes all
# four delay cells again, as in run A2.

source flow/layout_tall.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_size     {}
set cts_cluster_diameter 20
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                          HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
