.. ===========================================================================
.. L5_paths.rst: worst paths by group and hold buffers
.. ===========================================================================

===================================================
L5 Worst paths and hold buffers of the final layout
===================================================

This record is written by ``make paths`` (``scripts/paths_record.py``),
and an edit by hand is lost at the next run. It times the final database
of commit c506353 with the SPEF of its final stage, one corner in a
session, with the mode's constraints (5% derates, the specified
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

   ========================================  ===========================================================  =======================================================  =====  =======  ========
   Group                                     Start                                                        End                                                      Cells  Buffers  Slack ps
   ========================================  ===========================================================  =======================================================  =====  =======  ========
   any start, any end                        ``u_matrix.g_column[3].u_feature_column.products_q[81]/QN``  ``u_matrix.g_column[3].u_feature_column.sum_q[15]/D``    16     0        +19.0
   clk_core flops to their D pins            ``u_matrix.g_column[3].u_feature_column.products_q[81]/QN``  ``u_matrix.g_column[3].u_feature_column.sum_q[15]/D``    16     0        +19.0
   any start to clock gate pins              ``scan_en``                                                  ``u_register_file.g_fweight[3].u_clock_gate.u_cell/SE``  0      2        +143.2
   memories to flop D pins                   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[17]``     ``u_sequencer.dropped_q[18]/D``                          10     0        +216.3
   flops to memory pins                      ``u_voxel_table.read_select_q/QN``                           ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[51]``  19     0        +86.2
   memories to memory pins                   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[29]``     ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[51]``  18     0        +42.4
   pt_tvalid, pt_tdata, pt_tlast to any end  ``pt_tvalid``                                                ``u_sequencer.pt_tready/D``                              9      1        +109.7
   any start to pt_tready                    ``u_sequencer.pt_tready/QN``                                 ``pt_tready``                                            3      2        +173.6
   ft_tready to any end                      ``ft_tready``                                                ``u_sequencer.busy/D``                                   7      1        +135.7
   any start to ft_* outputs                 ``u_normalizer.ft_tuser[7]/QN``                              ``ft_tuser[7]``                                          3      1        +192.1
   read_data flops to sum_q D pins           ``u_sum_memory.read_data[165]/QN``                           ``u_accumulate.sum_q[62]/D``                             12     0        +203.3
   clock hclk to D pins and AHB outputs      ``u_register_file.word_q[1]/QN``                             ``hrdata[13]``                                           9      2        +178.1
   clock clk_core to clock hclk              ``scan_en``                                                  ``u_register_file.g_fbias[14].value_q[29]/SE``           0      3        +132.8
   clock hclk to clock clk_core              ``u_load_pair.request_q/QN``                                 ``u_load_pair.u_request_sync.stage_first_q/D``           2      0        +647.8
   rst_core_n to any end                     ``rst_core_n``                                               ``u_reset_sync.stage_first_q/D``                         0      1        +879.8
   any start to SI pins                      ``scan_in[2]``                                               ``u_matrix.g_column[0].column_bias_q[16]/SI``            0      4        +447.1
   ========================================  ===========================================================  =======================================================  =====  =======  ========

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
   any start, any end                        ``u_matrix.column_feature_q[79]/QN``                      ``u_matrix.column_feature_q[98]/SI``                     0      0        +12.8
   clk_core flops to their D pins            ``u_accumulate.product_q[50]/QN``                         ``u_accumulate.product_delay_q[50]/D``                   1      0        +20.4
   any start to clock gate pins              ``u_return_pair.u_acknowledge_sync.stage_second_q/QN``    ``u_sequencer.u_clock_gate_return.u_cell/ENA``           1      0        +81.5
   memories to flop D pins                   ``u_sum_memory.g_bank[1].u_bank.u_macro/rd_out[82]``      ``u_sum_memory.read_data[210]/D``                        1      0        +160.7
   flops to memory pins                      ``u_ingress.point_q[57]/QN``                              ``u_voxel_table.g_macro[0].u_ram.u_macro/raddr_in[0]``   2      0        +30.2
   memories to memory pins                   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[54]``  ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[54]``  2      0        +185.9
   pt_tvalid, pt_tdata, pt_tlast to any end  ``pt_tdata[26]``                                          ``u_ingress.point_q[26]/D``                              1      2        +24.2
   any start to pt_tready                    ``u_sequencer.pt_tready/QN``                              ``pt_tready``                                            3      2        +105.9
   ft_tready to any end                      ``ft_tready``                                             ``u_normalizer.ft_tvalid/D``                             2      1        +34.9
   any start to ft_* outputs                 ``u_normalizer.ft_tdata[111]/QN``                         ``ft_tdata[111]``                                        1      1        +41.8
   read_data flops to sum_q D pins           ``u_sum_memory.read_data[185]/QN``                        ``u_accumulate.sum_q[57]/D``                             3      0        +58.4
   clock hclk to D pins and AHB outputs      ``hwdata[22]``                                            ``u_register_file.g_fweight[29].value_q[22]/D``          0      2        +19.5
   any start to SI pins                      ``u_matrix.column_feature_q[79]/QN``                      ``u_matrix.column_feature_q[98]/SI``                     0      0        +12.8
   ========================================  ========================================================  =======================================================  =====  =======  ========

The memory inputs need 50.0 ps of hold in their Liberty view,
against 7.2 ps at the capturing pin of the worst path of all.

3 Shift mode
============

The shift mode runs both clocks at 100 MHz with ``scan_en`` high. Its
worst paths are given in the following table.

.. table:: Shift mode

   ======  =========  ====================================  ===========================================================  =========================================================  =====  =======  ========
   Corner  Check      Group                                 Start                                                        End                                                        Cells  Buffers  Slack ps
   ======  =========  ====================================  ===========================================================  =========================================================  =====  =======  ========
   SS      max delay  any start, any end                    ``u_sequencer.return_errors[3]/QN``                          ``u_register_file.irq/D``                                  4      0        +590.6
   SS      setup      clk_core flops to their D pins        ``u_matrix.g_column[3].u_feature_column.products_q[81]/QN``  ``u_matrix.g_column[3].u_feature_column.sum_q[15]/D``      16     0        +9081.0
   SS      setup      any start to clock gate pins          ``u_register_file.word_q[1]/QN``                             ``u_register_file.g_fweight[14].u_clock_gate.u_cell/ENA``  10     0        +8926.2
   SS      setup      clock hclk to D pins and AHB outputs  ``u_register_file.word_q[1]/QN``                             ``hrdata[13]``                                             9      2        +6428.1
   SS      setup      any start to SI pins                  ``scan_in[6]``                                               ``u_register_file.g_fweight[16].value_q[15]/SI``           0      4        +7221.1
   FF      hold       any start, any end                    ``u_matrix.column_feature_q[79]/QN``                         ``u_matrix.column_feature_q[98]/SI``                       0      0        +12.8
   FF      hold       clk_core flops to their D pins        ``u_accumulate.product_q[50]/QN``                            ``u_accumulate.product_delay_q[50]/D``                     1      0        +20.4
   FF      hold       any start to clock gate pins          ``u_return_pair.u_acknowledge_sync.stage_second_q/QN``       ``u_sequencer.u_clock_gate_return.u_cell/ENA``             1      0        +81.5
   FF      hold       clock hclk to D pins and AHB outputs  ``hwdata[22]``                                               ``u_register_file.g_fweight[29].value_q[22]/D``            0      2        +19.5
   FF      hold       any start to SI pins                  ``u_matrix.column_feature_q[79]/QN``                         ``u_matrix.column_feature_q[98]/SI``                       0      0        +12.8
   ======  =========  ====================================  ===========================================================  =========================================================  =====  =======  ========

4 Against sign-off
==================

The worst functional figures are compared with those that sign-off
recorded in ``runs/signoff.csv`` in the following table.

.. table:: Worst slack against sign-off

   =========  ==============  ===========  =============
   Figure     This record ps  Sign-off ps  Difference ps
   =========  ==============  ===========  =============
   setup, SS  +19.0           +28.2        -9.2
   hold, FF   +12.8           +12.5        +0.3
   =========  ==============  ===========  =============

The constraints, derates and libraries are the same. This record reads the
layout's own extraction, while sign-off extracts the layout again with its
own rules, which is the likely source of the difference. It was not broken
down further.

5 Hold buffers
==============

The repair left 289 hold buffers (instances named ``hold*``). A buffer
is a memory input buffer when its fanout cone reaches a memory input, else
a scan link when it reaches a scan input (SI), else a functional one. The
classes are given in the following table.

.. table:: Hold buffers by class

   ================  =======  ======
   Class             Buffers  Share
   ================  =======  ======
   memory inputs     0        0.0%
   scan links        101      34.9%
   functional paths  188      65.1%
   total             289      100.0%
   ================  =======  ======

0 buffers reach endpoints of more than one kind. Each is counted
in the first of its classes in the order of the table.

Of the functional buffers, 177 lie on a worst hold path that starts at an
input port and 11 on one that starts at a register (the worst
hold path through each buffer at FF).
