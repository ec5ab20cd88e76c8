.. ===========================================================================
.. E1_drop_irq_eco.rst: DROP interrupt ECO of release 1.2
.. ===========================================================================

==================================
E1 DROP interrupt ECO, release 1.2
==================================

1 Cause and method
==================

Pass 1 drops points above the 32-point cap and counts them in DROPPED, but
only a read of DROPPED after each tile tells software of it. Release 1.2 adds
IRQ_STATUS bit 4 (DROP), set when the register file captures a return whose
dropped count is not zero, and its enable in IRQ_ENABLE bit 4. The block was
signed off as release 1.1, so the change is made as an ECO on 1.1's final
database, whose scripts and RTL stay as they are.

The patched RTL (``eco/drop_irq.patch`` on a copy of ``rtl/``) is
synthesized with the base's script, and the two syntheses are compared
register by register (``make eco-compare``). The two registers that only the
patched netlist has join the base netlist at their reset value, so that every
register pairs. The comparison found four differing points and no others:
``hrdata[4]``, ``irq``, ``irq_status_q[4]`` and ``irq_enable_q[4]``.

The patch is written by hand rather than copied from the resynthesized
cones. Copying the cones of ``irq`` and of the new registers would bring the
whole interrupt and address-decode logic along and leave the old copy dead,
and the cone of ``hrdata[4]`` is the whole read multiplexer of bit 4. The
hand-written patch is a module over the registers' outputs and two ports
(``eco/drop_irq_logic.sv``), synthesized alone with the same libraries and
excluded cells (``make`` target ``build/eco/logic/drop_irq_logic.v``). It
ORs the new enabled status into the old next value of ``irq`` and ORs the
new read term into bit 4 of the read data ahead of its output buffer, so no
start cell is left dead and none is removed. Its inputs are the QN nets of
the flops that it reads, ``hresetn`` and ``hwdata[4]`` taken from the net
of their buffer trees nearest the new flops, the net on the old ``irq``
flop's D pin, and the net at the input of ``hrdata[4]``'s output buffer
(``eco/drop_irq.tcl``).

``flow/eco_patch.tcl`` reads release 1.1's final database, adds the two
flops and the 26 patch cells, and joins them. Each patch cell starts at the
centre of the cells that it joins. Fill is lifted from 3 um to each side of
every start point, every start cell is locked, and detailed placement moves
only the new cells onto free sites. The lifted fill that no new cell
overlaps goes back under its own name and place; 38 fill cells lay under new
cells and stay out. The wires of the 85 nets whose pins changed are removed
and globally routed again in one incremental session.
``flow/eco_route.tcl`` routes them in detail (0 violations, no antenna
fault), and the base's ``flow/fill.tcl`` and ``flow/final.tcl`` fill the
gaps (50 cells) and extract and write the final views in ``build/eco/flow``.

2 Cells
=======

The cells added are listed in the following table by their role.

.. table:: Cells added by the ECO

   ===================================================  =====  ===============================
   Role                                                 Cells  Masters
   ===================================================  =====  ===============================
   ``irq_status_q[4]``, ``irq_enable_q[4]``             2      SDFHx1
   dropped count not zero (32 QN inputs)                10     AND4x1 (7), AND5x1 (2), AND3x1
   return capture (request, acknowledge, core state,    2      INVx1, OR4x1
   TILE_RUNNING)
   write strobes of IRQ_ENABLE and IRQ_STATUS           6      OR3x1 (2), AND4x1, AND5x1,
                                                                NOR2x1, INVx1
   next IRQ_STATUS.DROP, set over clear, reset          3      AO32x1, OAI21x1, AND2x2
   next IRQ_ENABLE bit 4, reset                         2      NAND2x1, OA211x2
   OR after the old ``irq`` logic                       1      AO21x1
   read term of ``hrdata[4]``                           2      OAI22x1, OR2x2
   ===================================================  =====  ===============================

No cell was removed, resized or moved. Sign-off's ``frozen`` check counts
28 cells added, 0 removed, 0 resized and 0 moved, and 89 nets rerouted: it
counts the nets whose wires differ, which includes nets that the router
touched beside the 85 that the script rerouted. ``make eco-record`` compares
the record that ``eco_patch.tcl`` writes with the two final DEFs: each of
the 28 added cells and the 38 fill cells under them is in both, and the 88
fill names that differ between the two DEFs (those 38, and the gap fill,
some of it under names that the removed fill had) lie in rows of new cells,
within 4 um of one.

3 Scan and clock
================

Both flops take the clock net of ``irq_status_q[3]``
(``clknet_leaf_31_hclk``) and its scan-enable net (``net2130``, driven by
``rebuffer2130``, BUFx3), which had 19 loads and has 21, under the limit of
24; no buffer was added. They join chain 7 behind ``irq_status_q[3]``:
``irq_status_q[3]``, ``irq_status_q[4]``, ``irq_enable_q[4]``,
``irq_enable_q[3]``, all on leaf 31. No link changes leaf and the chain
ends stay, so chain 7 holds 940 flops and chain 6 937.
``make eco-check-chains`` traced all eight chains and ``make
eco-scan-shift`` shifted a pattern through them (1,419 bits on chain 7,
0 wrong).

4 Before and after
==================

Release 1.1's figures are those of run F6 and release 1.2's those of run F7
(``make record`` on a clean checkout), as the following table lists. Slack
by clock comes from the endpoint tables of sign-off's timing
(``scripts/clock_slack.py``); "other" are the memories' pins, and a crossing
counts under the clock that captures it.

.. table:: Release 1.1 against release 1.2

   =============================================  ============================  ============================
   Figure                                         1.1 (F6)                      1.2 (F7)
   =============================================  ============================  ============================
   placed cells                                   40,372                        40,400
   cell area                                      6,327.5 um2                   6,330.8 um2
   wire length                                    302,809 um                    303,335 um
   ``clk_core`` setup, func, SS / TT / FF         +28.2 / +221.7 / +284.1 ps    +28.2 / +221.5 / +284.1 ps
   ``clk_core`` hold, both modes, SS / TT / FF    +31.4 / +21.2 / +12.5 ps      +31.4 / +21.2 / +12.5 ps
   ``clk_core`` setup, shift, SS                  +654.7 ps                     +653.9 ps
   memory pins, setup, func, TT                   +205.6 ps                     +205.6 ps
   ``hclk`` setup, func, SS / FF                  +135.0 / +363.5 ps            +135.5 / +363.5 ps
   ``hclk`` setup, shift, SS / TT / FF            +594.5 / +712.2 / +775.7 ps   +509.1 / +654.8 / +733.2 ps
   ``hclk`` hold, SS / FF                         +38.8 / +13.1 ps              +38.8 / +13.1 ps
   ``hclk`` latest register, SS / FF              161.4 / 97.7 ps               161.8 / 97.9 ps
   ``hclk`` register spread, SS / FF              10.5 / 11.0 ps                10.9 / 11.3 ps
   ``clk_core`` register spread, SS               20.8 ps                       20.8 ps
   power at TT, workload                          55.20 mW                      55.20 mW
   leakage at TT                                  0.820 mW                      0.820 mW
   static IR drop                                 2.14%                         2.14%
   hold buffers                                   289                           289
   =============================================  ============================  ============================

Every ``clk_core`` figure stays within 1 ps, so the goals on the slacks that
``clk_core`` paths hold pass. Shift-mode setup of ``hclk`` fell by 85.4 ps
at SS because of a path that the change adds: the dropped count crosses from
the ``clk_core`` flops ``u_sequencer.return_dropped`` through the 32-input
tree into ``irq_status_q[4]``, under the 0.938 ns bound of the crossings,
with 509.1 ps to spare. In func mode the same path has the same slack, and
``hclk``'s worst path there is elsewhere. The register spread of ``hclk``
rose by 0.4 ps with two more sinks on leaf 31.

The following lines are from sign-off's report of run F7
(``runs/F7_signoff_excerpt.txt``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 144 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        36 of 36 items passed, 155 s
   PASS  rtl          7 of 7 items passed, 710 s
   PASS  goals        28 of 28 items passed, 0 s
   SIGNOFF PASS indore_vfe_eco: 31 passed; not applicable: antenna, levels, record

Its figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 28, 0, 0 and 0, and ``nets_rerouted`` is 89. Release
1.1's layout, rebuilt in the same run from its scripts, gave the GDS of run
F6 byte for byte (SHA-256 20454d4d...), and the ECO's GDS has the SHA-256
that the work tree's ECO gave (7f6af87a...).

5 What failed or went unchecked
===============================

The first trial of the ``[frozen]`` table (run E1a in ``runs.rst``) also
excepted the 38 fill cells taken from under the new cells, and failed:
"38 frozen.except names that match no change", because the placement kind
does not count fill. The second trial (E1b) held every slack figure of both
modes within the record's tolerance of F6 and failed on shift-mode setup,
which the new crossing path sets; those goals were dropped, and the
``clk_core`` figures of shift mode are reported above instead. The same
trial ran power on the bench of release 1.1, which fails on the patched
design (IRQ_STATUS reads 0x11 where 0x01 was expected), before the patched
bench was in.

Hold of the new paths was not repaired, and needed none: the new endpoints
had at least +29.5 ps at FF in the flow's own timing after the ECO, and
sign-off's worst hold is unchanged. The patch cells of the dropped-count
tree stand beside the sequencer's return registers, up to 60 um from the
interrupt flops; that wire costs setup only on a path with over 500 ps to
spare. The layout picture of the changed area is ``doc/layout_eco.png``.
