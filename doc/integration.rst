.. ===========================================================================
.. integration.rst: Indore-VFE integration notes
.. ===========================================================================

============================
Indore-VFE integration notes
============================

1 Hand-off views
================

The block is delivered as one flat hard macro. The views are built by
``make handoff`` and are listed in the following table.

.. table:: Hand-off views

   ===================  ========================================================
   View                 File under ``build/flow/handoff/``
   ===================  ========================================================
   GDS                  ``indore_vfe.gds``
   LEF abstract         ``indore_vfe.lef``
   Liberty              ``indore_vfe_SS.lib``, ``indore_vfe_TT.lib``,
                        ``indore_vfe_FF.lib``
   routed netlist       ``indore_vfe.v``
   parasitics           ``indore_vfe.SS.spef``, ``indore_vfe.TT.spef``,
                        ``indore_vfe.FF.spef``
   constraints          ``indore_vfe_func.sdc``, ``indore_vfe_shift.sdc``
   pin order            ``indore_vfe.pins`` (from ``flow/indore_vfe.pins``)
   ===================  ========================================================

The Liberty views leave out the crossings' exceptions, so paths through the
block's crossings are timed tighter than the block needs. The LEF abstract
marks ``clk_core`` and ``hclk`` as signal pins.

2 Clocks and resets
===================

``clk_core`` and ``hclk`` enter on the south edge within 10 um of the
southwest corner, next to the clock generator and the LPDDR5X PHY.
``clk_core`` runs at the LPDDR5X-8533 CK rate, so the point stream needs no
crossing at the NoC bridge.

``rst_core_n`` may be asserted asynchronously. It must be held low for at
least 16 ``clk_core`` cycles. ``hresetn`` follows the AHB rules (released
synchronously to ``hclk``) and must be held low for at least 4 ``hclk``
cycles. Either reset may be applied alone.

3 Stream neighbours
===================

The following rules bind the NoC bridge (point source) and the BEV scatter
unit (feature sink).

1. The bridge sends the points of a tile twice, in the same order, with
   ``pt_tlast`` on the last point of each pass. A 64-bit point has no spare
   bit to mark its pass, so the block counts passes by ``pt_tlast``.
2. ``rst_core_n`` also resets the stream interfaces of the bridge and of the
   BEV scatter unit. The bridge then discards the rest of the tile and restarts
   at pass 1 of a new tile, and the BEV scatter unit discards the partial
   tile. A beat that the bridge still held when the reset came must not be
   offered again, because the block would take it as the first point of the
   next tile.
3. The BEV scatter unit must accept a tile whose last beat carries
   ``ft_tlast``. Every occupied voxel is sent, so ``ft_tlast`` is always
   present, even when a voxel is sent as zeros after an error.

4 Software
==========

The configuration registers have no reset. They must be written after power-up
before the first start. The next tile's configuration may be written while a
tile runs. A start is accepted only while ``STATUS`` reads 0 in its BUSY,
LOAD_PENDING, TILE_RUNNING and CORE_IN_RESET bits. The done, error, start
error and abort events are reported in ``IRQ_STATUS``, and the last tile's
counters in ``POINTS``, ``DROPPED``, ``VOXELS`` and ``ERRORS``.

5 Test
======

Scan uses eight chains, six on ``clk_core`` and two on ``hclk``. In scan
shift both clocks run at 100 MHz with ``scan_en`` high. ``scan_in[k]`` feeds
chain k and ``scan_out[k]`` ends it. The chain order is in
``build/flow/scan_stitch/indore_vfe.chains.tsv`` after placement.
