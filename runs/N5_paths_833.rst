.. ===========================================================================
.. N5_paths_833.rst: worst paths by group and hold buffers
.. ===========================================================================

===================================================
N5 Worst paths and hold buffers of the final layout
===================================================

This record is written by ``make paths`` (``scripts/paths_record.py``),
and an edit by hand is lost at the next run. It times the final database
of commit 1342837 (run F8; the DEF of this build has F8's SHA-256) with the SPEF of its final stage, one corner in a
session, with the mode's constraints of the 1.2 GHz grade (5% derates, the specified
uncertainty) and propagated clocks. Setup is read at SS and hold at FF.

For every group the worst path is given. A group is named by the start
and end that select it, so one path can head two groups: a path from
``scan_en``, an input timed on clk_core, to a clock gate of the register
file (clocked by hclk) is selected both by its end and by its two clocks.
D pins are named where they are meant, because the scan inputs (SI) have
a group of their own. Cells are those
of the data path between the launching and the capturing pin, buffers
counted apart (inverters count as cells). Register names lose the cell
suffix that synthesis appends (``$_DFFE_PP_`` and the like).

1 Setup at SS
=============

The worst setup path of each functional group is given in the following
table.

.. table:: Setup, functional mode, SS

   ========================================  ========================================================  =======================================================  =====  =======  ========
   Group                                     Start                                                     End                                                      Cells  Buffers  Slack ps
   ========================================  ========================================================  =======================================================  =====  =======  ========
   any start, any end                        ``u_normalizer.u_reciprocal.reciprocal[2]/QN``            ``u_normalizer.product_low_q[39]/D``                     15     2        +15.4
   clk_core flops to their D pins            ``u_normalizer.u_reciprocal.reciprocal[2]/QN``            ``u_normalizer.product_low_q[39]/D``                     15     2        +15.4
   any start to clock gate pins              ``scan_en``                                               ``u_register_file.u_clock_gate_lbias.u_cell/SE``         0      3        +35.5
   memories to flop D pins                   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[19]``  ``u_sequencer.dropped_q[28]/D``                          8      1        +100.0
   flops to memory pins                      ``u_exponent.weight_denominator[0]/QN``                   ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[50]``  21     0        +29.6
   memories to memory pins                   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[5]``   ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[5]``   13     0        +39.0
   pt_tvalid, pt_tdata, pt_tlast to any end  ``pt_tvalid``                                             ``u_sequencer.busy/D``                                   6      2        +60.4
   any start to pt_tready                    ``u_sequencer.pt_tready/QN``                              ``pt_tready``                                            3      2        +87.4
   ft_tready to any end                      ``ft_tready``                                             ``u_sequencer.busy/D``                                   9      1        +95.8
   any start to ft_* outputs                 ``u_normalizer.ft_tuser[1]/QN``                           ``ft_tuser[1]``                                          3      1        +140.9
   read_data flops to sum_q D pins           ``u_sum_memory.read_data[160]/QN``                        ``u_accumulate.sum_q[63]/D``                             17     0        +87.1
   clock hclk to D pins and AHB outputs      ``u_register_file.word_q[0]/QN``                          ``hrdata[15]``                                           10     2        +161.8
   clock clk_core to clock hclk              ``scan_en``                                               ``u_register_file.g_fweight[1].value_q[16]/SE``          0      4        +34.4
   clock hclk to clock clk_core              ``u_load_pair.request_q/QN``                              ``u_load_pair.u_request_sync.stage_first_q/D``           2      0        +560.6
   rst_core_n to any end                     ``rst_core_n``                                            ``u_reset_sync.stage_first_q/D``                         0      1        +766.2
   any start to SI pins                      ``scan_in[2]``                                            ``u_matrix.g_column[0].column_weight_q[7]/SI``           0      2        +342.8
   ========================================  ========================================================  =======================================================  =====  =======  ========

Bounds are the max-delay paths between the clocks and from the core reset,
timed against one core period without clock latency.

2 Hold at FF
============

The worst hold path of each functional group is given in the following
table.

.. table:: Hold, functional mode, FF

   ========================================  ========================================================  =======================================================  =====  =======  ========
   Group                                     Start                                                     End                                                      Cells  Buffers  Slack ps
   ========================================  ========================================================  =======================================================  =====  =======  ========
   any start, any end                        ``u_sequencer.pt_tready/QN``                              ``u_sequencer.first_stage_q[2]/SI``                      0      0        +12.8
   clk_core flops to their D pins            ``u_sequencer.errors_q[1]/QN``                            ``u_sequencer.return_errors[1]/D``                       1      0        +24.8
   any start to clock gate pins              ``u_register_file.word_q[2]/QN``                          ``u_register_file.g_mshift[1].u_clock_gate.u_cell/ENA``  2      0        +90.7
   memories to flop D pins                   ``u_sum_memory.g_bank[1].u_bank.u_macro/rd_out[23]``      ``u_sum_memory.read_data[151]/D``                        1      0        +167.2
   flops to memory pins                      ``u_accumulate.sum_q[21]/QN``                             ``u_sum_memory.g_bank[3].u_bank.u_macro/wd_in[21]``      1      0        +19.9
   memories to memory pins                   ``u_voxel_table.g_macro[0].u_ram.u_macro/rdata_out[54]``  ``u_voxel_table.g_macro[1].u_ram.u_macro/wdata_in[54]``  2      0        +180.6
   pt_tvalid, pt_tdata, pt_tlast to any end  ``pt_tdata[13]``                                          ``u_ingress.point_q[13]/D``                              1      2        +23.5
   any start to pt_tready                    ``u_sequencer.pt_tready/QN``                              ``pt_tready``                                            3      2        +118.1
   ft_tready to any end                      ``ft_tready``                                             ``u_normalizer.ft_tvalid/D``                             2      1        +36.2
   any start to ft_* outputs                 ``u_normalizer.ft_tdata[119]/QN``                         ``ft_tdata[119]``                                        1      1        +40.9
   read_data flops to sum_q D pins           ``u_sum_memory.read_data[29]/QN``                         ``u_accumulate.sum_q[29]/D``                             3      0        +58.1
   clock hclk to D pins and AHB outputs      ``haddr[10]``                                             ``u_register_file.word_q[8]/D``                          1      2        +21.7
   any start to SI pins                      ``u_sequencer.pt_tready/QN``                              ``u_sequencer.first_stage_q[2]/SI``                      0      0        +12.8
   ========================================  ========================================================  =======================================================  =====  =======  ========

The memory inputs need 50.0 ps of hold in their Liberty view,
against 4.8 ps at the capturing pin of the worst path of all.

3 Shift mode
============

The shift mode runs both clocks at 100 MHz with ``scan_en`` high. Its
worst paths are given in the following table.

.. table:: Shift mode

   ======  =========  ====================================  ==============================================  =========================================================  =====  =======  ========
   Corner  Check      Group                                 Start                                           End                                                        Cells  Buffers  Slack ps
   ======  =========  ====================================  ==============================================  =========================================================  =====  =======  ========
   SS      max delay  any start, any end                    ``u_sequencer.return_dropped[4]/QN``            ``u_register_file.irq/D``                                  6      0        +356.8
   SS      setup      clk_core flops to their D pins        ``u_normalizer.u_reciprocal.reciprocal[2]/QN``  ``u_normalizer.product_low_q[39]/D``                       15     2        +9182.4
   SS      setup      any start to clock gate pins          ``u_register_file.word_q[3]/QN``                ``u_register_file.g_fweight[21].u_clock_gate.u_cell/ENA``  12     0        +8878.8
   SS      setup      clock hclk to D pins and AHB outputs  ``u_register_file.word_q[0]/QN``                ``hrdata[15]``                                             10     2        +6411.8
   SS      setup      any start to SI pins                  ``scan_in[7]``                                  ``u_register_file.g_fweight[14].value_q[3]/SI``            0      3        +7218.0
   FF      hold       any start, any end                    ``u_sequencer.pt_tready/QN``                    ``u_sequencer.first_stage_q[2]/SI``                        0      0        +12.8
   FF      hold       clk_core flops to their D pins        ``u_sequencer.errors_q[1]/QN``                  ``u_sequencer.return_errors[1]/D``                         1      0        +24.8
   FF      hold       any start to clock gate pins          ``u_register_file.word_q[2]/QN``                ``u_register_file.g_mshift[1].u_clock_gate.u_cell/ENA``    2      0        +90.7
   FF      hold       clock hclk to D pins and AHB outputs  ``haddr[10]``                                   ``u_register_file.word_q[8]/D``                            1      2        +21.7
   FF      hold       any start to SI pins                  ``u_sequencer.pt_tready/QN``                    ``u_sequencer.first_stage_q[2]/SI``                        0      0        +12.8
   ======  =========  ====================================  ==============================================  =========================================================  =====  =======  ========

4 Against sign-off
==================

The worst functional figures are compared with those that sign-off
recorded in ``runs/signoff.csv`` for ``indore_vfe_1200`` in the following table.

.. table:: Worst slack against sign-off

   =========  ==============  ===========  =============
   Figure     This record ps  Sign-off ps  Difference ps
   =========  ==============  ===========  =============
   setup, SS  +15.4           +22.0        -6.6
   hold, FF   +12.8           +12.6        +0.2
   =========  ==============  ===========  =============

The constraints, derates and libraries are the same. This record reads the
layout's own extraction, while sign-off extracts the layout again with its
own rules, which is the likely source of the difference. It was not broken
down further.

5 Hold buffers
==============

The repair left 758 hold buffers (instances named ``hold*``). A buffer
is a memory input buffer when its fanout cone reaches a memory input, else
a scan link when it reaches a scan input (SI), else a functional one. The
classes are given in the following table.

.. table:: Hold buffers by class

   ================  =======  ======
   Class             Buffers  Share
   ================  =======  ======
   memory inputs     96       12.7%
   scan links        462      60.9%
   functional paths  200      26.4%
   total             758      100.0%
   ================  =======  ======

6 buffers reach endpoints of more than one kind. Each is counted
in the first of its classes in the order of the table.

Of the functional buffers, 186 lie on a worst hold path that starts at an
input port and 14 on one that starts at a register (the worst
hold path through each buffer at FF).
