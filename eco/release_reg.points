# ============================================================================
# release_reg.points: registers and ports that the RELEASE change alters
# ============================================================================
hrdata[1]
hrdata[9]
u_register_file.active_q
u_register_file.error_first_q
