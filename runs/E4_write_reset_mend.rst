.. ===========================================================================
.. E4_write_reset_mend.rst: write-in-reset mend of 2.3, tall 1.1, mem64 1.1
.. ===========================================================================

========================================================
E4 Write-in-reset mend, release 2.3, tall 1.1, mem64 1.1
========================================================

1 Cause and mend
================

An AHB transfer whose data phase ends on an ``hclk`` edge at which
``hresetn`` is low must have no effect (Indore-VFE specification, section
2.3). A configuration write cut that way still loaded its word in every
layout up to release 2.2, tall 1.0 and mem64 1.0. The register file's write
strobe is ``write_done = active_q & write_q & ~stall``. In the cycle in
which ``hresetn`` is low, ``active_q`` and ``write_q`` still hold the
address phase, because the synchronous reset clears them only at the edge
that ends the data phase, so ``write_done`` is 1. Each configuration word's
clock gate opens on ``write_done`` and its word decode, and the word, which
has no reset, loads ``hwdata``. The other registers are saved by their
synchronous reset. All 69 configuration words are affected.

The mend gives ``write_done`` the term ``~reset`` (``eco/write_reset.patch``,
with the bench check of ``doc/verification.rst`` section 10). The
comparison of syntheses with and without it differs at exactly the 69
configuration clock gates (``eco/write_reset.points``) in both derivatives,
and release 2.3's comparison with release 2.2 at those 69 and the five
points of ``IRQ_TEST`` (``eco/irq_test.points``). In every netlist the
strobe is one AND3 whose inputs are ``write_q``, ``active_q`` and the
stall term, so the gate patch puts one spare NOR2 (or an OAI22 with its
inputs paired) on ``write_q``'s QN and the register file's reset net, and
moves the AND3's ``write_q`` input to its output. ``write_q``'s inverter
keeps its other loads.

.. table:: Gate patch of the mend by layout

   ==========  ==================  ===========  ===============  ============  ==================
   Layout      Spare               Reset net    AND3 input       Distance um   Rerouted nets
   ==========  ==================  ===========  ===============  ============  ==================
   2.3         ``spare_3_1_oai0``  ``_11407_``  ``_43915_/B``    7.0           4 of 2.3's 40
   tall 1.1    ``spare_5_3_nor0``  ``_11365_``  ``_44031_/A``    5.6           5
   mem64 1.1   ``spare_3_2_nor0``  ``_11908_``  ``_44272_/A``    10.7          5
   ==========  ==================  ===========  ===============  ============  ==================

The distance runs from the spare to the AND3. In release 2.3 the nearest
free NOR2 stood 17.8 um away, since 2.2's and 2.3's tables use those of
groups 3_1 to 4_2, so the OAI22 of ``spare_3_1_oai0`` takes the NOR2's
function. The five nets of a derivative are ``write_q``'s QN, the reset
net, the new net ``eco_write_live``, the net that the AND3 input leaves and
the tie net that the spare's inputs leave. In release 2.3 the reset net
``_11407_`` already takes FORCE's reset in the ``IRQ_TEST`` patch, so the
mend adds four.

2 Release 2.3
=============

The mend joins release 2.3's gate patch (``eco/irq_test.tsv``) as one spare
row and one move, and ``eco/write_reset.patch`` applies after
``eco/irq_test.patch`` to release 2.3's copy of the sources. The route stage
rewired 40 nets (36 before), with no net outside the patch, no shape above
M4 and every kept element of the changed nets intact.

::

   eco_route: check only changed nets rewired: pass, 40 nets differ from the base, 0 outside the patch
   eco_route: check M5-M9 and V4-V8 unchanged: pass, 101164 wiring elements of the base there, 0 nets changed there
   eco_route: 40 nets rewired, 357.0 um added, 7.4 um removed

The sign-off goal ``nets_rerouted`` of both 2.3 configurations is 40. The
hand-off views of 2.3 were written again (``handoff/2.3/``); the LEF stays
byte-equal to release 2.2's.

3 Derivatives
=============

3.1 First attempt: new layouts
------------------------------

The derivatives were first laid out again from the mended RTL with their
own settings, as tall 1.0 and mem64 1.0 had been. The mended RTL differs
from 1.0's only in the write strobe, but synthesis, placement and the clock
tree of the whole block followed, and the clock's own targets were missed,
as the following table shows (``make LAYOUT=tall check-clock``,
``check-hold-buffers``, at SS).

.. table:: New layouts from the mended RTL against the 1.0 layouts

   =============================  =============  ===============  ==============  ==================
   Figure                         tall 1.0       tall, new        mem64 1.0       mem64, new
   =============================  =============  ===============  ==============  ==================
   register skew (target 12 ps)   10.3 ps        16.9 ps          11.7 ps         21.4 ps
   memory pins before the mean    31.1 to 35.8   30.6 to 33.9     30.5 to 35.7    two halves at 40.7
   (30 +-10 ps)                                                                   and 41.5
   memory-input hold buffers      134            65               86              128
   (target 96)
   =============================  =============  ===============  ==============  ==================

The tall layout also stopped in its scan order stage (``Error: scan_order.tcl,
224 no flop of clk_core can end chain 5``): the last sixth of the clock
tree's walk held only synchronizer first stages and shadow registers, which
may not end a chain, and the script takes a replacement only from the
chain's own part or the next. A change that traded the last flop with one
from before the part let that layout finish and was not kept. Finding Z3
had already shown register skew from 11.7 to 21.0 ps under one set of
settings; here mem64's own arrangement and settings gave 21.4 ps, so the
figure follows small changes of placement, and a further attempt would have
been a search of seeds. Both derivatives were therefore mended on their
released routed layouts instead, which keeps every clock and hold figure.

3.2 Metal-only mend
-------------------

``flow/mend.mk`` runs release 2.2's ECO stages on a derivative's final
database with the derivative's settings (``make tall-mend-views``, ``make
mem64-mend-views``): the base is rebuilt and its five large views held to
``handoff/tall-1.0/MANIFEST`` or ``handoff/mem64-1.0/MANIFEST``
(``mend-base``), the mended synthesis is compared with the base's
(``mend-compare``), and ``flow/eco_spares.tcl``, ``flow/eco_route.tcl`` and
``flow/final.tcl`` apply ``eco/write_reset_tall.tsv`` or
``eco/write_reset_mem64.tsv``. The route stage lines were these.

::

   tall:  eco_route: check only changed nets rewired: pass, 5 nets differ from the base, 0 outside the patch
   tall:  eco_route: 5 nets rewired, 14.5 um added, 0.4 um removed
   mem64: eco_route: check only changed nets rewired: pass, 5 nets differ from the base, 0 outside the patch
   mem64: eco_route: 5 nets rewired, 69.8 um added, 0.1 um removed

Sign-off's DRC draws 50 of the die's 247 windows by the configuration's
name and the seed. Tall 1.1 changes windows 3,5 and 4,5, and mem64 1.1,
whose new wire runs north to a load of its reset net, windows 4,7 and 5,3
to 5,7. Seed 0 of the 1.066 GHz configurations drew 4,5 (tall) and 4,7 and
5,4 (mem64) only. Runs of further seeds were started in the work tree and
the windows that each drew were read from its window files: seed 1 draws
tall's 3,5, and seeds 3 and 5 together draw the rest of mem64's, so
``make signoff`` runs the DRC with those seeds beside the sign-off runs
(``TALL_DRC_SEEDS``, ``MEM64_DRC_SEEDS``) and ``make tall-mend-drc-windows``
and ``mem64-mend-drc-windows`` check the changed windows against them. The
work-tree runs of seeds 1 (tall) and 3 (mem64) passed with no violation.

The abstracts and pin orders of tall 1.1 and mem64 1.1 are
byte-equal to those of tall 1.0 and mem64 1.0. The checks of
``doc/verification.rst`` section 10.3 passed on both layouts in the work
tree, ``mend-equiv`` among them (no difference found) and
``mend-clock-band`` with every ``clk_core`` figure within 1 ps of the
base's.

4 Timing of the mend
====================

The ``hresetn`` term puts the reset net, which comes from the input port
through its buffers and inverter, in front of ``write_done`` and so of the
word decodes, the clock-gate enables and the interrupt register's next
value. The worst setup path through each new gate at SS, 1.066 GHz
constraints, is listed in the following table (``report_checks -through``
on the final database with its SPEF, in the work tree).

.. table:: Worst setup through the mend at SS

   ==========  ====================================================  ========
   Layout      Path                                                  Slack ps
   ==========  ====================================================  ========
   2.3         ``hresetn`` to ``u_register_file.irq`` D              +106.5
   tall 1.1    ``hresetn`` to the clock gate of FWEIGHT[18]          +348.3
   mem64 1.1   ``hresetn`` to ``u_register_file.irq`` D              +376.6
   ==========  ====================================================  ========

In release 2.3 the path runs on through the spare gates of the ``irq`` OR.
In sign-off's own timing at SS (``make irq-test-paths`` on run F14, 1.066 GHz
configuration) the ``irq`` register's setup falls from +280.5 ps (F13) to
+137.6 ps and FORCE's from +547.7 to +397.2 ps, while ``hrdata[0]`` keeps
+210.3 ps (F13: +211.7), all above the own target of +50 ps. The ad hoc
sessions of the table read the flow's own final SPEF rather than sign-off's
extraction, and gave +106.5 ps for that path; the cause of the difference
was not traced. When ``hresetn`` is low the register's next value is 0 whatever
``write_done`` gives, so the path only carries a value that the reset
overrides, but it is timed as it stands, without an exception.

5 Sign-off
==========

Run F14 (``make record`` on a clean checkout of e93850e) gave SIGNOFF PASS
in all eight configurations, release 2.2 and the three mended layouts at
both grades, and rebuilt every view of 2.1, 2.2, tall 1.0 and mem64 1.0
equal to its manifest. The mended layouts' record rows equal those of
F11, F12 and F13 but for the synthesized cell count (2.3: 37,762, tall 1.1:
37,281, mem64 1.1: 37,305, from the mended RTL), the wire length (up to
70 um more) and the last digit of power and setup slack. The lines of the 1.066 GHz runs were these.

::

   SIGNOFF PASS indore_vfe_irq_test: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS indore_vfe_tall: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS indore_vfe_mem64: 31 passed; not applicable: antenna, levels, record

Three project checks failed in F14. ``irq-test-clock-band`` found release
2.3's register skew at FF at 12.3 ps against 2.2's 12.2 ps, a second
``clk_core`` figure 0.1 ps off beside the memory pin already listed open;
no ``clk_core`` cell or wire changes, so it is listed open with the same
cause. ``tall-mend-drc-windows`` and ``mem64-mend-drc-windows`` found
changed windows that seed 0 did not draw (section 3.2). With the listing
and the seeds (commit 4b6f16c), the DRC of seed 1 (tall) and seeds 3 and 5
(mem64) passed on F14's build and the three checks then passed on it::

   open_targets: irq-test-clock-band on irq_test: 31 items, 3 listed open targets missed, no other failure
   drc_windows.py: runs covering the changed windows: seed 0, seed 1
   drc_windows.py: runs covering the changed windows: seed 3, seed 5

6 Failed or unchecked
=====================

- The new layouts of section 3.1 were kept only as this record's figures;
  their scan order change was not kept, and their views were not signed
  off.
- The ``RELEASE`` value of tall 1.1 and mem64 1.1 stays 0x0000_0202, so
  software cannot tell them from the 1.0 layouts (finding W3).
- The bench check was run at ``COLUMNS`` = 2 only in a scratch copy of the
  sources, not by a make target, as for every other ``COLUMNS`` = 2 run of
  ``test=resets``.
- No fault is planted for the checks of the derivatives' mend; they are the
  scripts of release 2.2's and 2.3's ECO checks, whose faults run in those
  configurations.
- The path figures of section 4 come from ad hoc timing sessions in the
  work tree, not from a make target.
