# ============================================================================
# taps.tcl: well taps and row cuts around the macros
# ============================================================================

source flow/common.tcl
load_stage scan_swap

# The platform uses its tap cell as the end cap too, so every row piece,
# however short, ends in taps.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage taps
