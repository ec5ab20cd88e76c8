.. ===========================================================================
.. verification.rst: testbench, checks and their results
.. ===========================================================================

=======================
Indore-VFE verification
=======================

1 Testbench
===========

The self-checking testbench (``tb/indore_vfe_tb.sv``) drives only the ports of
``indore_vfe``. It was written from the specification and the interface
description, apart from the RTL. Expected results come
from the bit-exact reference model (``model/vfe_model.py``) through the case
files in ``tests/cases``, which ``tests/cases/make_cases.py`` generates. Every
feature beat, counter, interrupt and wait state is compared exactly.

The runs are listed in the following table. All of them run in Verilator and
in the four-state simulator.

.. table:: Testbench runs

   ===============================  ===========================================
   Run                              Content
   ===============================  ===========================================
   ``test=workload``                4,096 points over 256 voxels, 24 over the
                                    cap, source always valid, sink always ready;
                                    prints ``tile_cycles`` and gives the
                                    activity for power
   ``test=random`` (two seeds)      random tiles with source stalls and sink
                                    back-pressure, same-voxel bursts,
                                    consecutive tiles sharing voxels, INT16
                                    extremes, exact halves, one-point voxels
   ``test=features``                every input feature just inside and outside
                                    its saturation limit for every shift, and an
                                    exact rounding half in every channel for all
                                    32 shifts
   ``test=ahb``                     every register, wrong sizes, misaligned and
                                    unmapped addresses, read-only writes, W1C,
                                    a write stalled behind a start, starts
                                    refused during a tile and in core reset
   ``test=errors``                  early and late ``pt_tlast`` in each pass,
                                    unseen voxel, logit above the maximum, a
                                    voxel without pass 2 points, core reset in
                                    pass 2 with a restarted or continued source
   ``test=resets``                  each reset alone in mid-traffic, both
                                    together, at the minimum length, and an
                                    access in the first cycle after each
   ``test=sweep_core``              core reset swept over the load and return
                                    transfers at several ``hclk`` phases
   ``test=sweep_ahb``               ``hresetn`` swept over the same transfers
   ===============================  ===========================================

Every run with pass 2 traffic measures the pass 2 latency at the ports, as
section 4.10 of the specification defines it, and prints
``pass2_latency_cycles``.

2 Other simulations
===================

The following checks run outside the sign-off command, from make.

.. table:: Project checks by simulation

   ===================  =======================================================
   Target               Check
   ===================  =======================================================
   ``sim-c2``           the testbench at COLUMNS = 2, bit-exact, with the
                        eight-cycle frame
   ``sim-reset-x``      four-state simulation from an unknown start: no control
                        output is unknown after both resets
   ``scan-shift``       a pattern through all eight chains of the routed
                        netlist with ``scan_en`` high, each chain checked
                        against its listed length and clock
   ===================  =======================================================

Each of these checks was seen to fail on a bad input: ``sim-reset-x`` on a
design whose ``hresp`` comes from a flop that no reset reaches, and
``scan-shift`` on netlists with one scan link cut and with two links swapped.

3 Mutants and coverage
======================

The mutant check of the sign-off command, run on commit c762cbd, catches 28 of
30 mutants over all modules and 17 of 20 in control logic. The survivors were each run beside the
unchanged design, comparing every output port in every cycle over all bench
runs. None of them changes a value that the specification defines, for the
reasons in the following table.

.. table:: Surviving mutants

   ==============================  ============================================
   Mutant                          Why no port shows it
   ==============================  ============================================
   ``vfe_sequencer.sv:274``,       The return registers hold a stale value only
   return gate enable inverted     in the first ``clk_core`` cycle after the
                                   request rises, and the request needs two
                                   ``hclk`` edges to reach the register file.
                                   It shows only with ``clk_core`` slower than
                                   half of ``hclk``, outside the specification.
   ``vfe_sum_memory.sv:29``,       At COLUMNS = 4 each extra load of a read
   bank read enable during a       register lands right after its data was
   write                           used and is overwritten before the next use.
                                   ``sim-c2`` catches it at COLUMNS = 2, which
                                   the sign-off mutants do not run.
   ``vfe_normalizer.sv:180``,      The extra loads copy a search result that
   search register enable          the next slot 2 loads anyway. After a core
                                   reset in pass 3 the stale copy reaches
                                   ``ft_tuser`` only while ``ft_tvalid`` is low.
   ``vfe_sequencer.sv:194``,       The feature columns are clocked outside
   column clock enable             pass 2 while no point is in them, and each
                                   column register is reloaded before use.
   ``vfe_normalizer.sv:140``,      The denominator is reloaded in frames that
   denominator read enable         carry no voxel, so only ``ft_tdata`` with
                                   ``ft_tvalid`` low differs.
   ==============================  ============================================

Coverage over all runs (same commit) is 100% of lines and 99.7% of branches. The branch not
reached is the wait of the sequencer's return copy for a busy return pair
(``vfe_sequencer.sv:125``). A start is accepted only once BUSY reads 0, and a
tile needs more than 30 cycles from its load to the return copy, so the pair
is always idle by then. The wait guards the rule that return registers change
only while the pair is idle.

4 Not checked
=============

The rule that a set wins over a clear in the same cycle of IRQ_STATUS is not
tested, because the two cannot be timed together from the ports. An
``hresetn`` inside the data phase of a start write is not swept.
