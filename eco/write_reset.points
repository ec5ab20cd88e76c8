# ============================================================================
# write_reset.points: points whose function the write-in-reset mend changes
# ============================================================================
# The enable of every configuration word's clock gate, closed while hresetn
# is low.
u_register_file.g_fbias[0].u_clock_gate.u_cell:input
u_register_file.g_fbias[1].u_clock_gate.u_cell:input
u_register_file.g_fbias[2].u_clock_gate.u_cell:input
u_register_file.g_fbias[3].u_clock_gate.u_cell:input
u_register_file.g_fbias[4].u_clock_gate.u_cell:input
u_register_file.g_fbias[5].u_clock_gate.u_cell:input
u_register_file.g_fbias[6].u_clock_gate.u_cell:input
u_register_file.g_fbias[7].u_clock_gate.u_cell:input
u_register_file.g_fbias[8].u_clock_gate.u_cell:input
u_register_file.g_fbias[9].u_clock_gate.u_cell:input
u_register_file.g_fbias[10].u_clock_gate.u_cell:input
u_register_file.g_fbias[11].u_clock_gate.u_cell:input
u_register_file.g_fbias[12].u_clock_gate.u_cell:input
u_register_file.g_fbias[13].u_clock_gate.u_cell:input
u_register_file.g_fbias[14].u_clock_gate.u_cell:input
u_register_file.g_fbias[15].u_clock_gate.u_cell:input
u_register_file.g_fweight[0].u_clock_gate.u_cell:input
u_register_file.g_fweight[1].u_clock_gate.u_cell:input
u_register_file.g_fweight[2].u_clock_gate.u_cell:input
u_register_file.g_fweight[3].u_clock_gate.u_cell:input
u_register_file.g_fweight[4].u_clock_gate.u_cell:input
u_register_file.g_fweight[5].u_clock_gate.u_cell:input
u_register_file.g_fweight[6].u_clock_gate.u_cell:input
u_register_file.g_fweight[7].u_clock_gate.u_cell:input
u_register_file.g_fweight[8].u_clock_gate.u_cell:input
u_register_file.g_fweight[9].u_clock_gate.u_cell:input
u_register_file.g_fweight[10].u_clock_gate.u_cell:input
u_register_file.g_fweight[11].u_clock_gate.u_cell:input
u_register_file.g_fweight[12].u_clock_gate.u_cell:input
u_register_file.g_fweight[13].u_clock_gate.u_cell:input
u_register_file.g_fweight[14].u_clock_gate.u_cell:input
u_register_file.g_fweight[15].u_clock_gate.u_cell:input
u_register_file.g_fweight[16].u_clock_gate.u_cell:input
u_register_file.g_fweight[17].u_clock_gate.u_cell:input
u_register_file.g_fweight[18].u_clock_gate.u_cell:input
u_register_file.g_fweight[19].u_clock_gate.u_cell:input
u_register_file.g_fweight[20].u_clock_gate.u_cell:input
u_register_file.g_fweight[21].u_clock_gate.u_cell:input
u_register_file.g_fweight[22].u_clock_gate.u_cell:input
u_register_file.g_fweight[23].u_clock_gate.u_cell:input
u_register_file.g_fweight[24].u_clock_gate.u_cell:input
u_register_file.g_fweight[25].u_clock_gate.u_cell:input
u_register_file.g_fweight[26].u_clock_gate.u_cell:input
u_register_file.g_fweight[27].u_clock_gate.u_cell:input
u_register_file.g_fweight[28].u_clock_gate.u_cell:input
u_register_file.g_fweight[29].u_clock_gate.u_cell:input
u_register_file.g_fweight[30].u_clock_gate.u_cell:input
u_register_file.g_fweight[31].u_clock_gate.u_cell:input
u_register_file.g_lweight[0].u_clock_gate.u_cell:input
u_register_file.g_lweight[1].u_clock_gate.u_cell:input
u_register_file.g_mshift[0].u_clock_gate.u_cell:input
u_register_file.g_mshift[1].u_clock_gate.u_cell:input
u_register_file.g_mshift[2].u_clock_gate.u_cell:input
u_register_file.g_mshift[3].u_clock_gate.u_cell:input
u_register_file.g_mshift[4].u_clock_gate.u_cell:input
u_register_file.g_mshift[5].u_clock_gate.u_cell:input
u_register_file.g_mshift[6].u_clock_gate.u_cell:input
u_register_file.g_mshift[7].u_clock_gate.u_cell:input
u_register_file.g_mshift[8].u_clock_gate.u_cell:input
u_register_file.g_mshift[9].u_clock_gate.u_cell:input
u_register_file.g_mshift[10].u_clock_gate.u_cell:input
u_register_file.g_mshift[11].u_clock_gate.u_cell:input
u_register_file.g_mshift[12].u_clock_gate.u_cell:input
u_register_file.g_mshift[13].u_clock_gate.u_cell:input
u_register_file.g_mshift[14].u_clock_gate.u_cell:input
u_register_file.g_mshift[15].u_clock_gate.u_cell:input
u_register_file.u_clock_gate_fshift.u_cell:input
u_register_file.u_clock_gate_lbias.u_cell:input
u_register_file.u_clock_gate_lshift.u_cell:input
