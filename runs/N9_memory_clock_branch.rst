.. ===========================================================================
.. N9_memory_clock_branch.rst: memory clock branch against 2.0's tree
.. ===========================================================================

=====================================================
N9 Memory clock branch against release 2.0's tree
=====================================================

Release 2.0 left the eight memory clock pins on the clock tap with a
latency of -30 ps, which the tree builder built as skew. Because the
memories stand at the core's edge, the builder delayed the registers'
branches instead of speeding the memories', and the ``clk_core`` insertion
rose from 273.0 ps (release 1.2) to 328.5 ps at SS. Release 2.1 builds the
register tree from the tap without the memory pins and without latency
targets, and hangs the pins on a branch of their own from the tap
(``flow/cts.tcl``, ``doc/floorplan.rst`` section 6). Figures are those of
``make check-clock`` on the final layout with the flow's extraction. The
2.0 column is run V6's layout (commit 7435d6b) read by the check of release
2.1, and the 2.1 column the layout of commit f135447, whose flow equals
that of run F9.

1 Branch
========

Pins nearer each other than 20 um share the buffer at the end of a chain,
which gives four ends: each voxel table's ``rclk`` and ``wclk``, and each
bank pair across its channel. Each chain starts on the tap beside the
trunk's last buffer and runs straight to its end, and its length and sizes
are chosen by trial against the register mean, read again after each
chain, so that the pins arrive 33 ps before the mean at SS (the schedule is
30 +-10 ps) and at least 17 ps before it at FF, with a slew of at most
60 ps. The chosen chains read in the stage's log::

   Memory clock end 0, pass 1, 48 trials: 3 x BUFx6f_ASAP7_75t_L, BUFx16f_ASAP7_75t_L; 2.3 ps off the aim at SS
   Memory clock end 1, pass 1, 48 trials: 2 x BUFx4f_ASAP7_75t_L, BUFx16f_ASAP7_75t_L; 3.3 ps off the aim at SS
   Memory clock end 2, pass 1, 48 trials: 2 x BUFx12f_ASAP7_75t_L, BUFx12f_ASAP7_75t_L; 3.4 ps off the aim at SS
   Memory clock end 3, pass 1, 48 trials: 2 x BUFx6f_ASAP7_75t_L, BUFx12f_ASAP7_75t_L; 1.0 ps off the aim at SS

The aim lies 3 ps beyond the schedule because a chain's lead shrinks from
SS to FF, its wires not scaling with the cells. A first version put one
root buffer on the tap for all four chains. It cost about 36 ps at SS, and
with it the pins of banks 2 and 3 arrived no earlier than 2 ps before the
mean, so the chains now start on the tap itself, which gains four buffer
inputs and no wire.

2 Register skew
===============

The branch was first tried on release 2.0's placement, where it met every
window with an insertion of 290.7 ps and a register skew of 6.3 ps. On the
placement of release 2.1, whose spare groups move the placer's cells, the
same tree gave 265.4 ps of insertion but a register skew of 12.9 ps, over
the 12 ps target. The latest registers (247.3 ps at SS) were the weights of
matrix column 0, behind a clock gate that the placer had left 24.6 um from
the centre of its 280 registers, and the gates of the normalizer (29.1 um)
and of matrix columns 2 and 3 (11.7 and 16.6 um) stood as far off. Their
subtrees carry long wires, which extraction reads later than the tree
builder's estimate (the builder's own figure was 4.7 ps). Each clock gate
now moves to the centre of the registers it clocks before the tree is
built, and the skew fell to 10.3 ps on the next trial (10.9 ps once the
scan chain ends changed) and to 11.3 ps on the
final layout, whose hold repair uses delay cells.

3 Figures
=========

The two trees are compared in the following table, offsets of the memory
pins in ps from the register mean.

.. table:: Release 2.0's scheduled tree against release 2.1's branch

   ==============================  ==================  ==================
   Figure                          2.0 (V6)            2.1
   ==============================  ==================  ==================
   ``clk_core`` insertion, SS      328.5 ps            277.1 ps
   ``clk_core`` insertion, TT      245.4 ps            211.0 ps
   ``clk_core`` insertion, FF      200.1 ps            173.5 ps
   register skew, SS               8.7 ps              11.3 ps
   register skew, TT               8.8 ps              11.8 ps
   register skew, FF               12.2 ps             12.3 ps
   memory pins, SS (-40 to -20)    -32.1 to -25.1      -34.2 to -31.8
   memory pins, TT (-40 to 0)      -23.3 to -20.3      -28.3 to -23.7
   memory pins, FF (-15 or less)   -19.0 to -16.6      -25.0 to -19.2
   memory clock slew, SS           about 28 ps         48 to 50 ps
   ==============================  ==================  ==================

The insertion is 22.9 ps under the 300 ps target and the register skew
0.7 ps under its 12 ps target. The pins of banks 2 and 3 have the smallest
lead at FF (-19.2 and -19.9 ps), because their chain has the most wire.
The memory clocks' slew is higher than in release 2.0, because each end
buffer drives two pins across a bank channel, and stays under the 60 ps
that the branch allows.

4 Not checked
=============

The skew of 11.3 ps leaves little margin to its target, and a change of
placement can move it by a few picoseconds, as the spare groups did. TT is
held only by ``make check-clock``, not inside the tree stage.
