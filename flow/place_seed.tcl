# ============================================================================
# place_seed.tcl: first global placement, for stitching scan chains
# ============================================================================

source flow/common.tcl
load_stage spares

# Wire length alone is enough to order the chains by place.
global_placement -density $place_density -random_seed $place_seed -skip_io

save_stage place_seed
