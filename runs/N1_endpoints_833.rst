.. ===========================================================================
.. N1_endpoints_833.rst: failing endpoints of release 1.2 at 833 ps
.. ===========================================================================

==========================================================
N1 Endpoints of release 1.2's layout at the 1.2 GHz grade
==========================================================

This record is written by ``make endpoint-count``
(``scripts/endpoint_slacks.tcl`` and ``scripts/endpoint_record.py``), and an
edit by hand is lost at the next run. It times the final database of release
1.2, built at commit 2afdb58 (the GDS equals run V5's) at SS, with the SPEF of
its final stage, the functional constraints of the 1.2 GHz grade (833 ps) and
propagated clocks, and takes the worst setup path of every endpoint.

582 endpoints fail, and 126 more have less than 20 ps of slack. The endpoints
are grouped below by the register, memory or port that starts and ends their
worst path, bit indices folded, worst class first.

.. table:: Failing endpoints by class, setup at SS, 833 ps

   ===  =======================================================  =======================================================  =========  ========
   #    Start                                                    End                                                      Endpoints  Worst ps
   ===  =======================================================  =======================================================  =========  ========
   1    ``u_matrix.g_column[*].u_feature_column.products_q[*]``  ``u_matrix.g_column[*].u_feature_column.sum_q[*]``       71         -86.0
   2    ``u_normalizer.u_reciprocal.reciprocal[*]``              ``u_normalizer.product_high_q[*]``                       77         -85.9
   3    ``u_normalizer.u_reciprocal.reciprocal[*]``              ``u_normalizer.product_low_q[*]``                        89         -81.2
   4    ``u_matrix.u_logit_column.products_q[*]``                ``u_matrix.u_logit_column.sum_q[*]``                     17         -80.5
   5    ``u_normalizer.multiply_sums[*]``                        ``u_normalizer.product_low_q[*]``                        14         -75.8
   6    ``u_normalizer.u_reciprocal.divisor_triple_q[*]``        ``u_normalizer.u_reciprocal.remainder_q[*]``             17         -75.6
   7    ``u_normalizer.u_reciprocal.divisor_q[*]``               ``u_normalizer.u_reciprocal.remainder_q[*]``             6          -74.6
   8    ``u_matrix.g_column[*].u_feature_column.result[*]``      ``u_accumulate.product_q[*]``                            27         -72.6
   9    ``u_normalizer.u_reciprocal.remainder_q[*]``             ``u_normalizer.u_reciprocal.remainder_q[*]``             1          -71.6
   10   ``u_normalizer.multiply_sums[*]``                        ``u_normalizer.product_high_q[*]``                       24         -70.1
   11   ``u_matrix.column_feature_q[*]``                         ``u_matrix.g_column[*].u_feature_column.products_q[*]``  99         -66.3
   12   ``u_voxel_table.g_macro[*].u_ram.u_macro (memory)``      ``u_voxel_table.g_macro[*].u_ram.u_macro (memory)``      17         -62.6
   13   ``u_ingress.features_logit[*]``                          ``u_matrix.u_logit_column.products_q[*]``                25         -59.0
   14   ``u_matrix.g_column[*].column_weight_q[*]``              ``u_matrix.g_column[*].u_feature_column.products_q[*]``  14         -57.8
   15   ``u_normalizer.denominator_q[*]``                        ``u_normalizer.u_reciprocal.divisor_triple_q[*]``        4          -49.1
   16   ``u_sequencer.second_stage_q[*]``                        ``u_accumulate.sum_q[*]``                                4          -46.0
   17   ``u_ingress.point_q[*]``                                 ``u_ingress.features_logit[*]``                          7          -46.0
   18   ``u_ingress.point_q[*]``                                 ``u_ingress.features_column[*]``                         7          -46.0
   19   ``u_matrix.g_column[*].u_feature_column.sum_q[*]``       ``u_matrix.g_column[*].u_feature_column.result[*]``      10         -41.2
   20   ``u_accumulate.frame_first_q[*]``                        ``u_accumulate.sum_q[*]``                                14         -40.1
   21   ``u_sequencer.state_q[*]``                               ``u_scatter_max.occupied_q``                             1          -40.0
   22   ``u_exponent.fraction_table_q[*]``                       ``u_exponent.weight_column[*]``                          10         -37.9
   23   ``u_normalizer.denominator_q[*]``                        ``u_normalizer.u_reciprocal.power_q``                    1          -37.6
   24   ``u_normalizer.product_low_q[*]``                        ``u_normalizer.scaled_q[*]``                             2          -34.5
   25   ``u_matrix.u_logit_column.result[*]``                    ``u_exponent.beyond_q``                                  1          -30.2
   26   ``u_exponent.fraction_table_q[*]``                       ``u_exponent.weight_denominator[*]``                     1          -29.2
   27   ``u_matrix.g_column[*].column_shift_q[*]``               ``u_matrix.g_column[*].u_feature_column.result[*]``      7          -24.2
   28   ``u_normalizer.scaled_shift_q[*]``                       ``u_normalizer.ft_tdata[*]``                             5          -21.6
   29   ``u_normalizer.scaled_shift_q[*]``                       ``u_normalizer.lanes_q[*]``                              7          -15.9
   30   ``u_sequencer.state_q[*]``                               ``u_accumulate.occupied_q``                              1          -14.9
   31   ``u_normalizer.u_reciprocal.divisor_triple_q[*]``        ``u_normalizer.u_reciprocal.quotient_q[*]``              1          -7.4
   32   ``u_normalizer.u_reciprocal.divisor_q[*]``               ``u_normalizer.u_reciprocal.quotient_q[*]``              1          -5.0
   ===  =======================================================  =======================================================  =========  ========

The endpoints that meet 833 ps with less than 20 ps to spare are grouped alike in the
following table.

.. table:: Endpoints with 0 to 20 ps of slack by class, setup at SS, 833 ps

   ===  =======================================================  =======================================================  =========  ========
   #    Start                                                    End                                                      Endpoints  Worst ps
   ===  =======================================================  =======================================================  =========  ========
   1    ``u_accumulate.frame_first_q[*]``                        ``u_accumulate.sum_q[*]``                                9          +0.1
   2    ``u_matrix.g_column[*].u_feature_column.products_q[*]``  ``u_matrix.g_column[*].u_feature_column.sum_q[*]``       10         +0.2
   3    ``u_matrix.g_column[*].column_shift_q[*]``               ``u_matrix.g_column[*].u_feature_column.result[*]``      6          +0.3
   4    ``u_normalizer.multiply_sums[*]``                        ``u_normalizer.product_low_q[*]``                        3          +0.4
   5    ``u_matrix.column_feature_q[*]``                         ``u_matrix.g_column[*].u_feature_column.products_q[*]``  16         +0.5
   6    ``u_exponent.fraction_table_q[*]``                       ``u_exponent.weight_denominator[*]``                     3          +0.9
   7    ``u_normalizer.multiply_sums[*]``                        ``u_normalizer.product_high_q[*]``                       4          +1.1
   8    ``u_matrix.u_logit_column.products_q[*]``                ``u_matrix.u_logit_column.sum_q[*]``                     4          +1.1
   9    ``u_normalizer.scaled_shift_q[*]``                       ``u_normalizer.lanes_q[*]``                              9          +1.4
   10   ``u_matrix.g_column[*].u_feature_column.sum_q[*]``       ``u_matrix.g_column[*].u_feature_column.result[*]``      5          +1.4
   11   ``u_normalizer.u_reciprocal.reciprocal[*]``              ``u_normalizer.product_low_q[*]``                        5          +1.6
   12   ``u_voxel_table.g_macro[*].u_ram.u_macro (memory)``      ``u_voxel_table.g_macro[*].u_ram.u_macro (memory)``      6          +2.1
   13   ``u_normalizer.product_high_q[*]``                       ``u_normalizer.scaled_q[*]``                             2          +2.3
   14   ``u_ingress.features_logit[*]``                          ``u_matrix.u_logit_column.products_q[*]``                6          +2.6
   15   ``u_matrix.g_column[*].u_feature_column.result[*]``      ``u_accumulate.product_q[*]``                            6          +3.0
   16   ``u_normalizer.product_low_q[*]``                        ``u_normalizer.scaled_q[*]``                             5          +4.7
   17   ``u_sequencer.second_stage_q[*]``                        ``u_accumulate.sum_q[*]``                                2          +5.2
   18   ``u_exponent.fraction_table_q[*]``                       ``u_exponent.weight_column[*]``                          17         +6.2
   19   ``u_normalizer.u_reciprocal.reciprocal[*]``              ``u_normalizer.product_high_q[*]``                       5          +6.6
   20   ``u_normalizer.denominator_q[*]``                        ``u_normalizer.u_reciprocal.divisor_triple_q[*]``        2          +10.0
   21   ``u_shadow.feature_shifts[*]``                           ``u_ingress.features_column[*]``                         1          +17.3
   ===  =======================================================  =======================================================  =========  ========

The memory inputs among them are listed one by one in the following table.

.. table:: Memory inputs with 0 to 20 ps of slack, setup at SS, 833 ps

   ========================================================  =======================================================  ========
   Start                                                     End                                                      Slack ps
   ========================================================  =======================================================  ========
   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[29]``  ``u_voxel_table.g_macro[1].u_ram.u_macro/wdata_in[42]``  +2.1
   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[29]``  ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[41]``  +6.6
   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[29]``  ``u_voxel_table.g_macro[1].u_ram.u_macro/wdata_in[41]``  +13.3
   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[29]``  ``u_voxel_table.g_macro[0].u_ram.u_macro/wdata_in[43]``  +15.2
   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[1]``   ``u_voxel_table.g_macro[1].u_ram.u_macro/wdata_in[1]``   +18.6
   ``u_voxel_table.g_macro[1].u_ram.u_macro/rdata_out[29]``  ``u_voxel_table.g_macro[1].u_ram.u_macro/wdata_in[43]``  +18.8
   ========================================================  =======================================================  ========
