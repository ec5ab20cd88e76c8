.. ===========================================================================
.. L5_paths.rst: worst paths by group and hold buffers
.. ===========================================================================

===================================================
L5 Worst paths and hold buffers of the final layout
===================================================

This record is written by ``make paths`` (``scripts/paths_record.py``),
and an edit by hand is lost at the next run. It times the final database
of commit 228bf41 with the SPEF of its final stage, one corner in a
session, with the mode's constraints (5% derates, the specified
uncertainty) and propagated clocks. Setup is read at SS and hold at FF.

For every group the worst path is given. Groups marked (D) end at data
pins, because the scan links have a group of their own. Cells are those
of the data path between the launching and the capturing pin, buffers
counted apart (inverters count as cells). Register names lose the cell
suffix that synthesis appends (``$_DFFE_PP_`` and the like).

1 Setup at SS
=============

The worst setup path of each functional group is given in the following
table.

.. table:: Setup, functional mode, SS

   ==================================  ========================================================  =======================================================  =====  =======  ========
   Group                               Start                                                     End                                                      Cells  Buffers  Slack ps
   ==================================  ========================================================  =======================================================  =====  =======  ========
   every path                          ``u_normalizer.u_reciprocal.reciprocal[59]/QN``           ``u_normalizer.product_high_q[159]/D``                   22     1        +24.5
   clk_core register to register (D)   ``u_normalizer.u_reciprocal.reciprocal[59]/QN``           ``u_normalizer.product_high_q[159]/D``                   22     1        +24.5
   clock gate enables                  ``scan_en``                                               ``u_register_file.g_mshift[5].u_clock_gate.u_cell/SE``   0      3        +130.9
   memory read, macro to register (D)  ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[17]``  ``u_sequencer.first_kept_q[13]/D``                       11     0        +169.2
   memory write, register to macro     ``u_voxel_table.read_select_q/QN``                        ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[50]``  19     2        +69.3
   memory to memory                    ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[28]``  ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[50]``  19     0        +45.6
   point input (pt_* to register)      ``pt_tvalid``                                             ``u_sequencer.pt_tready/D``                              9      1        +99.6
   point output (pt_tready)            ``u_sequencer.pt_tready/QN``                              ``pt_tready``                                            3      1        +128.8
   feature input (ft_tready)           ``ft_tready``                                             ``u_sequencer.pt_tready/D``                              10     1        +107.3
   feature output (ft_*)               ``u_normalizer.ft_tuser[3]/QN``                           ``ft_tuser[3]``                                          3      1        +195.6
   sum add, bank read data to sum (D)  ``u_sum_memory.read_data[227]/QN``                        ``u_accumulate.sum_q[125]/D``                            15     0        +171.1
   hclk, to register (D) or port       ``u_register_file.word_q[1]/QN``                          ``hrdata[8]``                                            9      2        +294.3
   bound, clk_core to hclk             ``scan_en``                                               ``u_register_file.g_mshift[5].u_clock_gate.u_cell/SE``   0      3        +130.9
   bound, hclk to clk_core             ``u_load_pair.request_q/QN``                              ``u_load_pair.u_request_sync.stage_first_q/D``           2      0        +658.2
   bound, rst_core_n                   ``rst_core_n``                                            ``u_reset_sync.stage_first_q/D``                         0      1        +893.8
   scan links (into SI)                ``scan_in[1]``                                            ``u_normalizer.lanes_q[55]/SI``                          0      2        +436.1
   ==================================  ========================================================  =======================================================  =====  =======  ========

Bounds are the max-delay paths between the clocks and from the core reset,
timed against one core period without clock latency.

2 Hold at FF
============

The worst hold path of each functional group is given in the following
table.

.. table:: Hold, functional mode, FF

   ==================================  ========================================================  =======================================================  =====  =======  ========
   Group                               Start                                                     End                                                      Cells  Buffers  Slack ps
   ==================================  ========================================================  =======================================================  =====  =======  ========
   every path                          ``u_shadow.g_channel[13].weights_q[62]/QN``               ``u_shadow.g_channel[13].weights_q[56]/SI``              0      0        +21.2
   clk_core register to register (D)   ``u_accumulate.product_q[42]/QN``                         ``u_accumulate.product_delay_q[42]/D``                   1      0        +23.3
   clock gate enables                  ``u_return_pair.u_acknowledge_sync.stage_second_q/QN``    ``u_sequencer.u_clock_gate_return.u_cell/ENA``           1      0        +85.3
   memory read, macro to register (D)  ``u_sum_memory.g_bank[0].u_bank.u_macro/rd_out[53]``      ``u_sum_memory.read_data[53]/D``                         1      0        +182.1
   memory write, register to macro     ``u_scatter_max.forward_entry_q[32]/QN``                  ``u_voxel_table.g_macro[1].u_ram.u_macro/wdata_in[32]``  3      0        +25.1
   memory to memory                    ``u_voxel_table.g_macro[0].u_ram.u_macro/rdata_out[61]``  ``u_voxel_table.g_macro[1].u_ram.u_macro/wdata_in[61]``  2      0        +183.1
   point input (pt_* to register)      ``pt_tdata[11]``                                          ``u_ingress.point_q[11]/D``                              1      3        +32.1
   point output (pt_tready)            ``u_sequencer.pt_tready/QN``                              ``pt_tready``                                            3      1        +124.7
   feature input (ft_tready)           ``ft_tready``                                             ``u_normalizer.ft_tvalid/D``                             2      1        +39.0
   feature output (ft_*)               ``u_normalizer.ft_tdata[103]/QN``                         ``ft_tdata[103]``                                        1      1        +33.0
   sum add, bank read data to sum (D)  ``u_sum_memory.read_data[34]/QN``                         ``u_accumulate.sum_q[34]/D``                             3      0        +56.8
   hclk, to register (D) or port       ``hwdata[30]``                                            ``u_register_file.g_fbias[11].value_q[30]/D``            2      1        +24.0
   scan links (into SI)                ``u_shadow.g_channel[13].weights_q[62]/QN``               ``u_shadow.g_channel[13].weights_q[56]/SI``              0      0        +21.2
   ==================================  ========================================================  =======================================================  =====  =======  ========

The memory inputs need 50.0 ps of hold in their Liberty view,
against 7.4 ps at the capturing pin of the worst path of all.

3 Shift mode
============

The shift mode runs both clocks at 100 MHz with ``scan_en`` high. Its
worst paths are given in the following table.

.. table:: Shift mode

   ======  =========  =================================  ======================================================  ========================================================  =====  =======  ========
   Corner  Check      Group                              Start                                                   End                                                       Cells  Buffers  Slack ps
   ======  =========  =================================  ======================================================  ========================================================  =====  =======  ========
   SS      max delay  every path                         ``u_sequencer.return_errors[3]/QN``                     ``u_register_file.irq/D``                                 4      0        +598.4
   SS      setup      clk_core register to register (D)  ``u_normalizer.u_reciprocal.reciprocal[59]/QN``         ``u_normalizer.product_high_q[159]/D``                    22     1        +9086.5
   SS      setup      clock gate enables                 ``u_register_file.word_q[1]/QN``                        ``u_register_file.g_fweight[4].u_clock_gate.u_cell/ENA``  12     0        +8906.0
   SS      setup      hclk, to register (D) or port      ``u_register_file.word_q[1]/QN``                        ``hrdata[8]``                                             9      2        +6544.3
   SS      setup      scan links (into SI)               ``scan_in[1]``                                          ``u_normalizer.lanes_q[55]/SI``                           0      2        +7232.6
   FF      hold       every path                         ``u_shadow.g_channel[13].weights_q[62]/QN``             ``u_shadow.g_channel[13].weights_q[56]/SI``               0      0        +21.2
   FF      hold       clk_core register to register (D)  ``u_accumulate.product_q[42]/QN``                       ``u_accumulate.product_delay_q[42]/D``                    1      0        +23.3
   FF      hold       clock gate enables                 ``u_return_pair.u_acknowledge_sync.stage_second_q/QN``  ``u_sequencer.u_clock_gate_return.u_cell/ENA``            1      0        +85.3
   FF      hold       hclk, to register (D) or port      ``hwdata[30]``                                          ``u_register_file.g_fbias[11].value_q[30]/D``             2      1        +24.0
   FF      hold       scan links (into SI)               ``u_shadow.g_channel[13].weights_q[62]/QN``             ``u_shadow.g_channel[13].weights_q[56]/SI``               0      0        +21.2
   ======  =========  =================================  ======================================================  ========================================================  =====  =======  ========

4 Against sign-off
==================

The worst functional figures are compared with those that sign-off
recorded (F3) in the following table.

.. table:: Worst slack against sign-off

   =========  ==============  ===========  =============
   Figure     This record ps  Sign-off ps  Difference ps
   =========  ==============  ===========  =============
   setup, SS  +24.5           +31.2        -6.7
   hold, FF   +21.2           +20.6        +0.6
   =========  ==============  ===========  =============

The constraints, derates and libraries are the same. This record reads the
layout's own extraction, while sign-off extracts the layout again with its
own rules, which is the likely source of the difference. It was not broken
down further.

5 Hold buffers
==============

The repair left 4,101 hold buffers (instances named ``hold*``). A buffer
is a memory input buffer when its fanout cone reaches a memory input, else
a scan link when it reaches a scan input (SI), else a functional one. The
classes are given in the following table.

.. table:: Hold buffers by class

   ================  =======  ======
   Class             Buffers  Share
   ================  =======  ======
   memory inputs     512      12.5%
   scan links        3,285    80.1%
   functional paths  304      7.4%
   total             4,101    100.0%
   ================  =======  ======

13 buffers reach endpoints of more than one kind. Each is counted
in the first of its classes in the order of the table.
