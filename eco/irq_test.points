# ============================================================================
# irq_test.points: registers and ports that the IRQ_TEST change alters
# ============================================================================
hrdata[0]
u_register_file.active_q
u_register_file.error_first_q
u_register_file.irq
u_register_file.irq_force_q
