.. ===========================================================================
.. design_review.rst: review findings and their covering tests
.. ===========================================================================

========================
Indore-VFE design review
========================

1 Scope
=======

The plan was reviewed before design work by reading only the requirements and
the plan, once for ordinary operation, once for limits, errors and mode
changes, and once for budgets. A second reading of the plan added the cases
A1 to A6. Each finding below states the failing case, its severity, the
change made and the test or run that covers it. Bench runs are named by their
plusargs (``test=errors``), make targets by their name.

2 Serious findings
==================

The serious findings are listed in the following table.

.. table:: Serious findings

   ====  ===========================================  ========================================  ==================================
   No.   Failing case                                 Fix                                       Covered by
   ====  ===========================================  ========================================  ==================================
   R1    Back-to-back pass 2 points: the second       Column feature register loads in slot 0   ``test=random`` (same-voxel bursts,
         point overwrites the feature register        and holds the frame, in two copies; the   back-to-back pass 2 points),
         while the first point's groups 1 to 3        weight register loads at the end of       ``test=workload``, bit-exact
         still read it                                cycle 7 and holds the frame
   R2    A clock-gated flop never sees the            Synchronized reset forces every gate      gate simulation from random and
         synchronous reset, so ``ft_tvalid`` is       open; port and control flops on ungated   all-ones starts (sign-off);
         high or X after reset                        clocks; configuration has no reset        ``make sim-reset-x``
   R3    A toggle cleared by a one-sided reset        Done and error cross with the counters    ``test=resets`` (core reset right
         reads as a done event in the other domain    over a four-phase pair that both resets   after the last beat),
                                                      return to idle                            ``test=sweep_core``,
                                                                                                ``test=sweep_ahb``
   R4    A start during a tile reloads the shadows    The core acknowledges only when idle; a   ``test=ahb`` (start and next
         mid-tile or stalls AHB for microseconds      start while busy is refused with          configuration written during a
                                                      START_ERROR; stall bounded to 8 cycles    tile)
   R5    An early or late ``pt_tlast``, an unseen     Unoccupied voxels dropped in pass 2,      ``test=errors``
         voxel or a pass 2 logit above the maximum    17-bit clamped difference; COUNT,
         sends stale sums or indexes past the table   UNSEEN, EMPTY and LOGIT errors
   R6    A core reset in mid pass 2 misaligns the     Integration rule: the source restarts at  ``test=resets``, ``test=errors``
         passes of every later tile                   pass 1; the pass count comparison shows   (remainder of the old pass sent
                                                      a violation                               gives COUNT)
   R7    Pass 2 fields of the voxel table are never   The first pass 1 write stores the whole   ``test=random`` (consecutive tiles
         initialized, so tile 2 adds onto tile 1      entry                                     sharing voxels), gate simulation
                                                                                                with random memory contents
   R8    Pass 2 has no drop rule, so a voxel with 70  A pass 2 point is dropped once count2     ``test=workload`` (24 points over
         points accumulates all 70                    reaches count1, keeping its slots         the cap), ``test=random``
   R9    The voxel-table macros do not fit side by    Stacked in one column, both R0, pins      ``make check-floorplan``; first
         side                                         west                                      placement run (runs/)
   R10   A 12 um bank channel cannot hold two banks'  Only adders, selects and bank registers   ``make check-floorplan`` (channel
         accumulate logic                             in the channel; multipliers south of the  density); first placement run
                                                      banks; channel width from 65% density     (runs/)
   R11   80 ps of skew exceeds sign-off's window for  Port registers held within the window of  sign-off ``clocks`` check;
         the port registers                           the mean arrival                          ``make check-clock``
   R12   COLUMNS = 2 breaks the bank slot rule        Eight-cycle frame, one read and one       ``make sim-c2``
                                                      whole-row write per bank
   ====  ===========================================  ========================================  ==================================

3 Minor findings
================

The minor findings are listed in the following table.

.. table:: Minor findings

   ====  ===========================================  ========================================  ==================================
   No.   Failing case                                 Fix                                       Covered by
   ====  ===========================================  ========================================  ==================================
   R13   A read-to-write distance of 4 meets on a     Distances are 3 (banks) and 1 (voxel      ``test=random`` (same-voxel
         single-port bank                             table), never a multiple of four          bursts), ``test=workload``
   R14   A configuration write right after the        LOAD_PENDING stalls it until the load     ``test=ahb``
         start is half captured                       completes
   R15   Intensity 200 shifted as signed gives -28;   Intensity zero-extended, abs(x) + abs(y)  ``test=random`` (INT16 extremes)
         abs(x) + abs(y) wraps in 16 bits             in 18 bits, difference in 17 bits
   R16   The shipped macro models are single-port or  Own models from the Liberty pin lists,    all bench runs; sign-off
         OR new data into old                         read during write returns old data        ``macros`` check
   R17   A 16-bit reciprocal cannot hold 1.0          Q1.15 mantissa with a shift               ``test=random`` (one-point voxels,
                                                                                                exact halves)
   R18   The outline was to be fixed at the first     Trial outline at first synthesis; final   RTL freeze record (runs/)
         synthesis                                    outline derived at RTL freeze
   ====  ===========================================  ========================================  ==================================

4 Second reading
================

The cases of the second reading are listed in the following table. Each was
run against the design as it stands.

.. table:: Cases of the second reading

   ====  ===========================================  ========================================  ==================================
   No.   Failing case                                 Fix or outcome                            Covered by
   ====  ===========================================  ========================================  ==================================
   A1    ``hresetn`` alone during a tile lets a       Core busy level synchronized into hclk,   ``test=resets`` (hresetn alone in
         second start overlap the running tile        reset to busy; starts refused while       pass 2), ``test=sweep_ahb``
                                                      BUSY; the old tile runs on unreported
   A2    LOAD_PENDING set before the start is known   Flag set at the end of the data phase     ``test=ahb`` (start refused behind
         to be accepted, so AHB hangs                 for an accepted start only; cleared on    an accepted one, start refused in
                                                      acknowledge or core reset                 core reset)
   A3    Added stages make den and count2 writes      den read fixed to slot 3 and written in   ``test=random``, ``test=workload``
         destroy each other                           slot 0, count2 in slots 1 and 2           (same-voxel bursts)
   A4    After a core reset a held point enters the   Integration rule: the core reset also     ``test=resets`` (core reset in
         next tile; the feature packet stays open     resets both stream neighbours             pass 1 with a point waiting)
   A5    ``ft_tlast`` lost when the highest occupied  Such a voxel is sent as zeros with EMPTY  ``test=errors``
         voxel has no pass 2 point
   A6    A core reset changes the counters while      Return registers without reset, loaded    ``test=sweep_core``
         hclk captures them                           only while the return pair is idle
   ====  ===========================================  ========================================  ==================================

5 Layout review
===============

The repository at the signed-off layout (run F3) was read once more, from the
constraints, floorplan, flow, checks, testbench, documents and layout
picture. Nothing was run for that reading. Its findings and their answers
are listed in the following table. The RTL did not change for any of them.

.. table:: Findings of the layout review

   ====  ========  ===========================================  ==============================================  ====================================
   No.   Severity  Failing case                                 Change                                          Covered by
   ====  ========  ===========================================  ==============================================  ====================================
   L1    serious   The pass 2 latency was inferred once a       The sum-bank model logs every write, and the    every bench run, also on both
                   tile at the ports, so a stage added to the   testbench times each kept pass 2 point from     netlists (sign-off ``bench``,
                   accumulate path with a matching pass 3       its acceptance to its last bank write against   ``gatesim``); ``make sim-bench``,
                   delay would still read 14                    the model's 14 (18 at COLUMNS = 2), checks      ``make sim-c2``; goal
                                                                the row, keeps the port measure and prints the  ``pass2_latency_point_spread``
                                                                largest and smallest latency of the run
   L2    serious   Clock gating was not specified gate by       Specification section 2.5 lists every gate,     probes in ``make sim-bench``,
                   gate, its share of the flops was not         its flops and its open cycles. The testbench's  ``sim-c2`` and the four-state
                   reported, and three surviving mutants were   clock-gate probe checks every gate in every     runs; ``make gated-flops``
                   gate enables                                 cycle. 5,958 of 7,796 flops (76.4%) stand       and record L2; mutants rerun
                                                                behind the 92 gates. The idle core takes 4.08   (``doc/verification.rst``,
                                                                mW of standard-cell power against 11.50 mW in   section 3)
                                                                the workload (record L2)
   L3    serious   The own layout checks were never seen to     Seven planted faults, one or two a check        sign-off ``faults`` in every whole
                   fail on a bad input                          (``signoff/indore_vfe.toml``): 25 sinks, 30%    run
                                                                SLVT, low utilization, a wide outline, a
                                                                turned bank, feature pins on the west edge, a
                                                                register moved off the tree
   L4    minor     ``hresetn`` in a start's data phase and the  Specification section 2.3 says what such a      ``test=sweep_start``,
                   set-over-clear rule of ``IRQ_STATUS`` were   start does. A checker bound to the register     ``test=irq_race`` (checker in the
                   untested                                     file asserts the rule; both pass                project's simulator runs)
   L5    minor     No path of the signed-off layout was         ``make paths`` writes the worst setup and hold  ``runs/L5_paths.rst``
                   committed, nor the hold buffers' causes      path of each group and counts the 4,101 hold
                                                                buffers: 512 at memory inputs, 3,285 on scan
                                                                links, 304 on functional paths
   L6    minor     The M9 straps hide the placement in the      ``make picture-units`` draws the cells by unit  ``doc/layout_units.png``
                   picture                                      with the grid hidden
   L7    minor     The column choice and the planned size were  Record C1 gives both synthesis runs; the        ``runs/C1_column_count.rst``
                   not recorded                                 planned size is corrected to about 44,000
                                                                placed cells
   L8    minor     The verification record said a person wrote  Wording fixed; the specification gives the      ``doc/specification.rst``, section
                   the testbench, and the floorplan placed      read-to-write distance (3 in a frame of 4)      4.6; record L5
                   forwarding selects that the specification    that makes forwarding unnecessary, and the sum
                   does not need                                add's path at +171.1 ps
   L9    minor     ``make signoff`` rewrote the record that it  ``make signoff`` compares with the committed    sign-off ``record``
                   should compare with                          ``runs/signoff.csv``; ``make record`` rewrites
                                                                it
   ====  ========  ===========================================  ==============================================  ====================================

6 Post-release review
=====================

Release 1.0 was read once more for area and power, from its paths record
(L5 as written at commit f0e7118; ``make paths`` has since rewritten it for
release 1.1), flow settings, checks and release views. Its findings and their
answers are listed in the following table. Neither the RTL, the outline,
the locked limits nor the testbench changed for any of them; the answers
are release 1.1.

.. table:: Findings of the post-release review

   ====  ========  ===========================================  ==============================================  ====================================
   No.   Severity  Failing case                                 Change                                          Covered by
   ====  ========  ===========================================  ==============================================  ====================================
   P1    serious   Hold was repaired to a 20 ps margin that no  Record H2 compares the flow's hold slack with   records H2 and H4 (1.1: at most
                   document derived, on top of the 8 ps         sign-off's endpoint by endpoint on 1.0's        4.2 ps); ``doc/floorplan.rst``
                   uncertainty and the derates; sign-off's      final layout: at most 3.8 ps of optimism where  section 8; sign-off ``slack`` in
                   worst hold at FF was that margin             hold binds. The margin is 5 ps, every repair    run F6 (+12.5 ps at FF, +31.4 ps at
                                                                aims at 10 ps, and the margins table gives      SS)
                                                                both with the reason
   P2    serious   3,285 buffers sat on scan links, although    Record H1 found the links short of hold before  record H1; stage ``scan_order``
                   the worst link without one had +21.2 ps      repair to be those between two clock gates'     (``scan_order/links.rpt``);
                                                                branches (411 of 432 under 10 ps; none on one   ``make check-chains``, with a
                                                                leaf). The chains are ordered again once the    planted fault; ``make scan-shift``
                                                                tree is built, leaf by leaf: 7,355 of 7,788     on run F6; shift mode in sign-off
                                                                links share their leaf. 101 scan-link buffers   ``slack``
                                                                remain
   P3    minor     The 512 memory-input buffers met the         The memory clocks are scheduled 30 ps before    ``make check-clock``
                   macros' 50 ps hold with the memory clock     the register mean at SS, derived from the       (``memory_clock_*``, skew on the
                   pins balanced to the registers; check-clock  write side's +69.3 ps and the block's +31.2 ps  registers alone); record H3; no
                   counted those pins among the registers       (``doc/floorplan.rst`` section 6.1).            memory-input hold buffer in run F6
                                                                ``make check-clock`` reports them apart,
                                                                against the schedule, and reads skew on the
                                                                registers alone
   P4    minor     304 functional hold buffers                  Record H1: every data input short of the        records H1, H3 and L5
                                                                margin before repair starts at an input port,
                                                                whose specified least input delay is 0 ps from
                                                                the mean arrival. The lower margin leaves 188:
                                                                177 on hold paths from input ports and 11 on
                                                                paths between registers, added by the repairs
                                                                on routed wires (record L5)
   P5    minor     The GDS's SHA-256 changed with every merge   The merge's dates are cleared                   ``make gds-repeat`` in ``make
                   (time stamps), so the manifest's hash        (``scripts/gds_clear_dates.py``), and ``make    release`` (run V2), with a planted
                   proved nothing                               gds-repeat`` merges the layout a second time    fault
                                                                and compares the two files
   P6    minor     Record L5 showed one path under two group    Each group is named by the start and end that   ``runs/L5_paths.rst``;
                   names; three cell counts stood unexplained   select it. The counts: 37,218 is every          ``README.md``
                                                                instance of the synthesized netlist with the
                                                                six memories (``make synth``), 37,212 is
                                                                sign-off's ``synth_cells`` without them, and
                                                                37,203 its ``logic_cells``, which also leave
                                                                out the eight buffers and the tie cell
   ====  ========  ===========================================  ==============================================  ====================================

Release 1.1 holds 289 hold buffers against 4,101 (record H3): 0 at memory
inputs, 101 on scan links and 188 on functional paths. Its worst setup slack
at SS is +28.2 ps against +31.2 ps, a loss of 2.9 ps, within release 1.1's
own target of at most 5 ps of setup lost at SS. The worst path of 1.1 runs from the products to the sums
of feature column 3 and launches from a leaf of that column's gated tree
whose buffer takes 49.1 ps at SS against 40.1 ps for the capturing leaf
(sign-off's path report, run F6). The registers' arrivals spread over
20.6 ps at SS, against 9.9 ps in 1.0 when read with the memory pins: the
memory clock buffers join nets of the tree after it was balanced. Run B6
repeated B3's clock-tree stage with an arrival report before the memory
schedule: the registers then spread over 10.4 ps (231.0 to 241.4 ps at SS,
estimated wires), and after it the latest register arrives at 256.8 ps.

7 Review of the release 1.2 change
==================================

Release 1.2 adds IRQ_STATUS bit 4 (DROP) and its enable, as an ECO on
release 1.1's routed database (``runs/E1_drop_irq_eco.rst``). The change and
the reading of release 1.1 gave the findings in the following table. Runs F7
and V5 are ``make record`` and ``make release`` of release 1.2.

.. table:: Findings of the release 1.2 review

   ====  ========  ===========================================  ==============================================  ====================================
   No.   Severity  Failing case                                 Change                                          Covered by
   ====  ========  ===========================================  ==============================================  ====================================
   E1    serious   Copying only the registers' fan-in cones     The two syntheses are compared register by      sign-off ``equiv`` and ``rtl`` of
                   leaves out ``hrdata[4]``: a tile drops 8     register (``make eco-compare``), which lists    ``indore_vfe_eco``, outputs
                   points, and IRQ_STATUS reads 0x11 on the     ``hrdata[4]`` beside ``irq``,                   compared; the patched bench on the
                   patched RTL but 0x01 on the netlist;         ``irq_status_q[4]`` and ``irq_enable_q[4]``,    ECO netlist (``gatesim``), whose
                   IRQ_ENABLE written 0x10 reads back 0x00      and must find exactly these. The patch ORs a    ``+test=ahb`` reads both registers
                                                                term into bit 4 of the read data ahead of its   at 0x1F; planted fault
                                                                output buffer                                   ``eco_point_missing``
   E2    serious   The ``[frozen]`` placement kind fails on a   The patch removes no start cell: it adds an OR  sign-off ``frozen`` of
                   removed start cell and on changed start      after the old ``irq`` logic and a term in the   ``indore_vfe_eco``
                   fill                                         read OR, so no gate is left dead. A trial that
                                                                also excepted the 38 fill cells taken from
                                                                under the new cells failed, because the
                                                                placement kind does not count fill as start
                                                                cells ("38 frozen.except names that match no
                                                                change"). The exceptions are the two new clock
                                                                sinks alone
   E3    minor     One new flop in each ``hclk`` chain works    Both flops join chain 7 behind                  ``make eco-check-chains``, ``make
                   only if the interrupt leaf sits at the cut   ``irq_status_q[3]`` on its leaf; every link of  eco-scan-shift``
                   between chains 6 and 7; otherwise a link     the chain keeps its leaf and the chain ends
                   changes leaf                                 stay. The chains hold 937 and 940 flops, and
                                                                ``doc/floorplan.rst`` section 7 restates the
                                                                length rule for ECOs
   E4    minor     The ``scan_en`` tree has about 8 to 15 free  The new SE pins join the net of                 ``eco_patch`` log; the script stops
                   loads among 343 buffers at 24 loads          ``rebuffer2130`` (BUFx3), which drives the SE   if a net would pass 24 loads
                                                                pins of ``irq_status_q[3]`` and its
                                                                neighbours: 19 loads before, 21 after. No
                                                                buffer is added
   E5    minor     The cell estimate depends on the patch       The patch is written by hand as a module over   sign-off goals ``cells_added`` = 28,
                   method                                       the registers' outputs and the ports            ``cells_moved``, ``cells_removed``
                                                                (``eco/drop_irq_logic.sv``) and synthesized     and ``cells_resized`` = 0; ``make
                                                                alone: 26 cells and 2 flops, 85 nets            eco-record``, with planted fault
                                                                rerouted by the script (sign-off counts 89)     ``eco_record_short``
   Q1    minor     Register skew rose from 9.9 to 20.6 ps at    The base is frozen for release 1.2, so the      ``make eco-check-clock``; runs F6
                   SS when the memory clock buffers joined      skew stays a listed weakness (20.6 ps at SS in  and F7
                   tree nets after the tree was balanced (run   1.2 as in 1.1). A later base release would
                   B6); the worst path of 1.1 has 9 ps of leaf  give the memory clock pins to the tree builder
                   skew                                         as sinks with their 30 ps offset, or build
                                                                their buffers before the tree is balanced, so
                                                                that the tree balances around them
   Q2    minor     Section 6, ``doc/release.rst`` and record    Each now names release 1.1's own target of at   this document, ``doc/release.rst``,
                   H3 spoke of "the job" and what it allows     most 5 ps of setup lost at SS                   ``runs/H3_recovery.rst``
   ====  ========  ===========================================  ==============================================  ====================================

8 Review of release 2.0
=======================

Release 2.0 is a new layout of release 1.2's function that signs off at
1.066 GHz (``signoff/indore_vfe.toml``) and at 1.2 GHz
(``signoff/indore_vfe_1200.toml``). Its plan was reviewed with the
specification, the path record and the locked testbench of release 1.2,
and the reading of release 1.2 gave findings G1 and G2. The findings are
listed in the following table. Run F8 is ``make record`` and run V6 is
``make release`` of release 2.0; records N1 to N5 are in ``runs/``.

.. table:: Findings of the release 2.0 review

   ====  ========  ===========================================  ==============================================  ====================================
   No.   Severity  Failing case                                 Change                                          Covered by
   ====  ========  ===========================================  ==============================================  ====================================
   S1    serious   A voxel-table read moved one cycle earlier   The pass 1 read is not moved: its worst         generated cases with A B A and
                   sees a row while the point two ahead still   macro path meets 833 ps by +18.6 ps on 1.2's    A A A (and A A B A, A B A B,
                   writes it (P0 voxel 7, P1 voxel 9, P2 voxel  layout (record N1), and the new RTL keeps its   A B C A) in both passes of the
                   7 in cycles 0, 1, 2): P2 writes a first      one-cycle distance and forwarding. The den      workload tile and random tiles 10
                   entry, COUNT is set and the vector is wrong  read moves to slot 2; the only write in flight  to 14, bit-exact against the model;
                                                                then is the next point's count2 write, masked   a mutant whose occupancy lands a
                                                                to count2. The specification (section 4.6)      cycle late fails the new workload
                                                                lists every read with the writes in flight      run and passed the old one
                                                                and the forwarding it needs                     (``doc/verification.rst`` section 5)
   S2    serious   The failing memory paths end at              The den is read in slot 2, registered, and      record N1 (582 failing endpoints
                   ``wdata_in[51]``: the den add from the       added from two flops in cycle 8. The column     of 1.2 at 833 ps, by class); sign-off
                   macro's read data (-62.6 ps at 833 ps);      products are reduced by carry-save levels in    ``slack`` of ``indore_vfe_1200`` in
                   the column sum lacks -86.0 ps                the product stage and the sum stage adds        F8; the bench at both grades
                                                                seven rows (section 4.3). The normalizer and
                                                                the rest close by threshold voltage and size
   S3    serious   A core reset in the cycle after the last     The return request rises two ``clk_core``       ``test=resets`` and
                   beat races the return request into           cycles after the return registers load; a       ``test=sweep_core`` at 938 ps
                   ``hclk``; at 833 ps the sweep lets DONE      reset low at the load edge clears the delay     (``make sim-bench``) and 833 ps
                   through (``test=resets`` and                 first (interface section 6)                     (``make sim-bench-833``, the bench
                   ``test=sweep_core`` failed on 1.2's RTL)                                                     of ``indore_vfe_1200``); both
                                                                                                                failed on 1.2's RTL at 833 ps
   S4    minor     The bench and the power activity run at the  ``signoff/indore_vfe_1200.toml`` has its own    the bench and ``power`` of
                   design description's first clock, 938 ps     design description, ``design_1200.json``,       ``indore_vfe_1200`` in F8
                                                                with ``clk_core`` at 833 ps
   S5    minor     The locked bench pins the pass 2 latency,    Every stage that the ports or the probes see    the locked bench at ``COLUMNS`` = 4
                   pass 3's start, the clock-gate windows and   is kept; the time is found inside the stages    and 2 (``make sim-bench``,
                   18 cycles at ``COLUMNS`` = 2                                                                 ``make sim-c2``), at both periods
   S6    minor     The outline cannot be derived again, and     The outline, pins and pin order are 1.2's.      ``make check-utilization`` (54.50%
                   the start of placement is bounded at 55%     Synthesis maps at 938 ps, which starts          against the 54% of the outline's
                                                                placement at 54.50% (at 833 ps it started at    sizing), goal ``die_area_um2``,
                                                                55.00%), and placement repair closes 833 ps     ``make check-lef`` against 1.2's LEF
                                                                (record N2)                                     with planted fault
                                                                                                                ``lef_pin_moved``
   S7    minor     The port paths lose 58 and 63 ps; the core   Wording in the specification; the reset         ``doc/interface.rst`` section 6
                   reset's 16 cycles are 13.3 ns at 833 ps      lengths are given per grade
   G1    minor     The ECO configuration's FF hold goal had a   Release 2.0 has no ECO. ``flow/eco.mk`` keeps   the next ECO's configuration
                   band down to -6.3 ps; only the locked        the rule for the next one: the lower edge of
                   limits kept hold at 0 or above               every slack band is at least 0
   G2    minor     The second comparison of ``make              Release 2.0 has no ECO. ``flow/eco.mk`` keeps   the next ECO's configuration
                   eco-compare`` was seen to fail by hand only  the rule for the next one: a planted fault
                                                                that leaves a changed point uncut, run by
                                                                sign-off
   ====  ========  ===========================================  ==============================================  ====================================

Findings G1 and G2 stay open until the next ECO, as the table says.

9 Review of release 2.1
=======================

Release 2.1 is a new layout of release 2.0's function, with the RTL
unchanged, that carries spare cells for metal-only changes and takes back
what the reading of release 2.0 found given away in its clock tree and hold
repair (W1 to W3). Its plan was reviewed with release 2.0's layout and
records, which gave findings T1 to T7. The findings are listed in the
following table. Run F9 is ``make record`` and run V7 is ``make release``
of release 2.1; records N7 to N10 are in ``runs/``.

.. table:: Findings of the release 2.1 review

   ====  ========  ============================================  ==============================================  ====================================
   No.   Severity  Failing case                                  Change                                          Covered by
   ====  ========  ============================================  ==============================================  ====================================
   W1    serious   Release 2.0 has no spare cells, so a later    69 groups of 14 LVT cells, fixed and            ``make check-spares`` on the final
                   fix needs new placement and a built chip      dont_touch before global placement, within      layout (record N8), planted fault
                   every mask                                    20 um of every cell (``doc/floorplan.rst``      ``spare_channel_mouth``
                                                                 section 9)
   W2    serious   ``clk_core`` insertion rose from 273.0 to     Register tree without the memory pins and       ``make check-clock`` at both grades
                   328.5 ps at SS, 21.5 ps under the limit,      without latency targets; the pins on chains     (insertion 277.1 ps, target 300;
                   because the builder delayed the registers     of their own from the tap (section 6.1)         record N9)
   W3    serious   758 hold buffers against 289 in 1.2: 462 on   Scan order by a depth-first walk of the         hold buffers by class on the final
                   scan links, 96 at memory inputs               tree; the 96 broken down first; hold repair     layout (record N7): 40, 2 and 191;
                                                                 may use delay cells                             sign-off hold at FF and SS
   T1    serious   A plain 16 um grid leaves bank channel 2-3    A column of groups on the centre line of each   ``make check-spares``, reach item
                   without a group (a cell 58 um from one), and  corridor, found from the keep-outs; in the      (worst cell 18.06 um from a group)
                   no one-row group fits the strip between the   strip a group stacks over three rows
                   bank pairs
   T2    serious   The spare flop has SI, and the scan stages,   The stitch, the scan order, both chain checks   ``make check-chains``, CI's
                   chain checks and equivalence copy take every  and the equivalence copy leave ``spare_*``      ``check-floorplan`` and ``equiv``,
                   SI cell for a chain member                    out and count it apart; the copy fails if a     the spare check's open-output item
                                                                 spare output drives a load
   T3    serious   A spare flop on the clock stops the tree      CK tied low with D, SI and SE (25 pins, three   the spare check's tied-input item,
                   builder (dont_touch) or, hung on a leaf,      ties of at most 12 pins); a used flop joins a   ``make check-clock`` (register skew
                   takes the register skew over 12 ps            leaf and the ``[frozen]`` exception             11.3 ps)
   T4    minor     An interior group's removal is not caught,    The planted fault removes the group of bank     planted fault ``spare_channel_mouth``
                   since its neighbours still reach its square   channel 2-3 nearest its mouth                   (109 cells beyond 20 um)
   T5    minor     There are eight memory clock pins, not six    The branch drives all eight; each table's two   ``make check-clock``, every pin at
                                                                 pins share an end buffer                        SS, TT and FF
   T6    minor     A pending 'tool:' row gives SIGNOFF OPEN      No contingency: a sign-off failure on a spare   the release run's verdict in both
                   beside the sign-off's own note that spares    is diagnosed like any other, and the spares     configurations (run V7)
                   need no entry                                 stay
   T7    minor     A total of 400 hold buffers kept 3 of         Targets by class, and at FF every memory pin    hold buffers by class (record N7),
                   margin, and the FF window allowed later       at least 15 ps before the mean                  ``make check-clock`` at FF (19.2 ps
                   memory clocks than 2.0's                                                                      of lead or more)
   ====  ========  ============================================  ==============================================  ====================================

The spare check, the chain checks and the equivalence copy were each seen
to fail on a bad input before the release runs (a group without a cell, an
input on another group's tie, a spare output on a real net, an extra scan
flop). Running sign-off's planted faults on an early layout of release 2.1
also found a fault of the new scan order: one chain fell wholly among the
shadow registers, whose data comes from the register file, and ended on
one. A chain whose end would be such a flop now takes the nearest other
flop of the walk as its last.

10 Review of release 2.2
========================

Release 2.2 adds the read-only RELEASE register to release 2.1's routed
layout as a metal-only change on spare cells. Its plan was reviewed with
release 2.1's register file, documents, spare stage and the ECO stages of
release 1.2, which gave findings U1 to U7, and the reading of release 2.1
gave K1 to K3. The findings are listed in the following table. Run F10 is
``make record`` and run V8 is ``make release`` of release 2.2; record E2 is
``runs/E2_release_register_eco.rst``.

.. table:: Findings of the release 2.2 review

   ====  ========  ============================================  ==============================================  ====================================
   No.   Severity  Failing case                                  Change                                          Covered by
   ====  ========  ============================================  ==============================================  ====================================
   U1    serious   The 1.2 ECO route destroys each changed net   The new branches are routed in a scratch        ``[frozen]`` layers M5 to M9 and V4
                   and routes the whole block, and the router    design read from DEF, in which every other      to V8, the mask list (M1 to M4 and
                   moves neighbours and the ``clk_core`` trunk   net and the kept wiring of changed nets are     V1 to V3 only), ``nets_rerouted``
                   on M6 and M7 over the decode's spare groups   special wiring, on M2 to M4; cut nets are       equal to the patch's 42 changed
                                                                 trimmed and the branches spliced into the       nets, and the routing stage's own
                                                                 patched DEF (``flow/eco_route.tcl``)            checks (record E2)
   U2    serious   Sign-off's DRC draws 50 of 247 windows by a   The windows that hold a changed shape are       ``make eco-drc-windows`` on the
                   hash of the name and seed, so a changed       listed against the windows each run drew, and   release run's DRC folders and the
                   window near ``spare_7_0`` or the ``hrdata``   the DRC runs again with further seeds until     extra seeds (record E2)
                   drivers may never be checked                  each was drawn
   U3    serious   Sign-off's slack figures are the block's      Sign-off's slack held at 0 only; ``clk_core``   ``make eco-slack-band`` (3 ps,
                   worst, so a 3 ps band on them measures the    slack per mode and corner within 3 ps of 2.1's  every mode, corner and grade),
                   ``hclk`` read path that the patch lengthens   (``runs/clock_slack_2.1.tsv``), the tree's      ``make eco-clock-band`` (1 ps),
                                                                 figures within 1 ps, and the patched            ``make eco-read-path`` (+50 ps)
                                                                 ``hrdata`` paths at least +50 ps at SS
   U4    serious   One hand-off folder cannot serve two          ``handoff/2.1/`` keeps release 2.1's views      ``make signoff`` checks the rebuilt
                   layouts: a 2.2 manifest stops the next base   and manifest, ``handoff/2.2/`` holds the        base GDS against 2.1's manifest,
                   check, and 2.1's Liberty has the wrong        ECO's, each with its own ``[[rebuilt]]``        ``make check-handoff`` on both
                   ``hrdata`` arcs for 2.2                       entries                                         folders, the release run
   U5    minor     Freeing a spare input changes its tie's       A tie's loads may only fall and stay at 12 or   ``make eco-check-spares``, planted
                   loads, so a check that ties stay as they      fewer; every changed spare must be in the       fault ``spare_unlisted``
                   were fails a correct ECO                      ECO's table and used as it says
   U6    minor     CI stops at global placement of the base      The equivalence copy of the ECO netlist runs    ``make eco-equiv`` in the release
                   and cannot check the routed ECO netlist       in ``make signoff``; it drops only the unused   run, planted fault
                                                                 spares and fails if one drives a load           ``eco_spare_loaded``
   U7    minor     The kit has no antenna rules and the flow's   Antenna repair and fill are not part of the     ``[frozen]`` base layers (every
                   fill is filler cells, which must not change   ECO                                             cell, filler and tap in place)
   K1    serious   The setup repair of the scan-order stage and  Not changeable by a metal-only release. The     open; SLVT share 13.5% in 2.2, as
                   of global routing sizes the whole block once  next base limits repair to the failing          in 2.1 (``make eco-check-slvt``)
                   any endpoint fails (27,858 cells resized for  endpoints' cones
                   165 endpoints; SLVT 9.3% to 13.5%)
   K2    minor     Register skew 11.3 ps leaves 0.7 ps to its    The ECO holds the clock tree                    ``make eco-clock-band``: every
                   12 ps target at SS and is 12.3 ps at FF                                                       insertion, skew and memory pin
                                                                                                                 figure unchanged
   K3    minor     The spare flop's hook-up (CK to a leaf, the   Untried: release 2.2 uses no flop               open, listed in the README
                   ``[frozen]`` clock-tree exception) has not
                   been exercised
   ====  ========  ============================================  ==============================================  ====================================

11 Review of the tall derivative
================================

The tall derivative, tall 1.0, lays release 2.2's function out again in a
column outline for a second SoC (Indore-VFE floorplan, section 10). Its plan
was read with the requirements, the earlier findings, the floorplan
document, the flow's settings and stages, make's ECO rules, the sign-off
configurations, the latest records and the memory abstracts. The reading
worked the memory places again with the floorplan stage's strap rule and
gave findings B1 to B7. Findings D1 and D2 concern what the derivative
takes over from release 2.2, and K1 to K3 are carried from section 10. The
findings are listed in the following table. Run A1 compares the macro
arrangements and run A2 is the derivative's first flow to the final
layout. Trials A4a to A4h changed its clock tree and hold cells, and the
final layout is trial A4e's (record A2, section 10), which run F11
rebuilt and signed off.

.. table:: Findings of the tall derivative review

   ====  ========  ============================================  ==============================================  ====================================
   No.   Severity  Failing case                                  Change                                          Covered by
   ====  ========  ============================================  ==============================================  ====================================
   B1    serious   On the 123.120 um core the strap rule leaves  The first M9 strap moves to 0.8 um from the     run A1; ``make LAYOUT=tall
                   the east bank 3.96 um short of the core's     core's west edge, so the east bank stands at    check-floorplan`` (memories in the
                   edge, so the wide row of tables and banks     the edge; two arrangements are compared         core, tables' column), ``make
                   does not fit, and tables west of the banks    through global routing with the spare reach     LAYOUT=tall check-spares``
                   clear the straps only outside the core or     as a condition; the tables stand below bank 0
                   with 1.73 um between the halos, where no      (floorplan section 10.2)
                   spare group fits
   B2    serious   The checks and documents were tied to the     Specification section 6 states the tall         every project check on both
                   wide outline: the utilization check failed a  outline as the one departure. Every check       layouts in ``make signoff``
                   core taller than wide, the floorplan check    reads the layout's settings through             (``make tall-checks``), with the
                   wanted aspect 1.5 and tables at the north     ``flow/config.tcl``; the LEF check takes the    planted faults of
                   edge, the LEF check compared with 1.2's       tall outline and pin places from them; each     ``signoff/indore_vfe_tall.toml``
                   outline, and the hand-off check read one pin  layout has its own pin groups, pin table and
                   table, so one layout always failed            spare tables
   B3    serious   The floorplan stage snapped the core height   The tall core snaps to the 0.27 um row (681     ``make LAYOUT=tall
                   to 2.16 um: 183.60 um starts placement over   rows); memories stay on a 2.16 um grid,         check-utilization`` (54.95% in run
                   55%, and 185.76 um exceeds the locked die     because on the row all 1,488 memory pins fell   A2); detailed routing of run A2
                   area                                          off the M4 tracks in a first attempt of A2
   B4    serious   A voxel table with its halos (12.36 um) at    The tables stand in one column within bank 0's  the ``voxel_tables`` item of ``make
                   the head of a bank channel closes its mouth   x range, 5.28 um below it, and their halos end  LAYOUT=tall check-floorplan``
                   (10.17 um free), and the channel's logic      west of the mouth of channel 0-1                (fails on a column that overlaps a
                   reaches the block only over the memories                                                      mouth); mouth widths of run A1
   B5    serious   Settings alone cannot express the tall        The derivative's code paths are chosen by       ``make check-manifests`` in ``make
                   flow, and ``make signoff`` compared only the  settings whose wide values keep the old flow.   signoff``, planted fault
                   base GDS with its manifest, so a shared       ``make signoff`` compares every rebuilt view    ``manifest_view_changed``
                   stage changed for the derivative could alter  of 2.1 and 2.2 with its release's manifest,
                   2.2's SPEF unseen, and ``make release``       and ``make release`` writes only the tall
                   would write 2.2's manifest again              manifest
   B6    minor     CI's early and floorplan checks read the      CI runs the tall flow through detailed          the tall steps of CI; their run
                   detailed placement, so CI must place and      placement, with its early checks at both        time is not yet recorded
                   repair the derivative too                     grades and its floorplan and spare checks
   B7    minor     The plan gave 9.3% as the SLVT share after    The plan states both repairs; the derivative's  ``make LAYOUT=tall check-slvt`` at
                   placement and one repair stage; record N10    repairs are scoped (K1) and its own target is   10%; ``repair_setup.tsv`` of each
                   gives 8.7%, and two repairs resized 27,858    10%                                             stage (8.2% in the final layout)
                   and 4,568 cells
   D1    minor     The 40 mutants of the RELEASE logic ran once  ``make eco-mutants`` runs the list through      ``make eco-mutants`` in ``make
                   in a script outside the project's targets,    every bench run of the patched RTL and fails    signoff``
                   so a later change of that logic would not     on any survivor (``doc/verification.rst``
                   meet them again                               section 7.2)
   D2    minor     The tall views come from a layout of their    The AHB arcs of the tall Liberty views are      the arc comparison of the final
                   own, so the AHB arcs that an SoC knows from   compared with 2.2's and recorded in the         layout's views
                   2.2 do not hold for the tall block            integration notes                               (``doc/integration.rst`` appendix
                                                                                                                 A.4)
   K1    serious   The setup repair of the scan-order stage and  Tall: every setup repair is limited to the      tall: ``make LAYOUT=tall
                   of global routing sizes the whole block once  cells on failing paths (``repair_scope``        check-slvt``, 8.2% in the final
                   any endpoint fails                            ``failing``). Wide: unchanged, because its      layout; wide: open, 13.5% in 2.1
                                                                 rebuilt base must equal 2.1's GDS               and 2.2
   K2    minor     Register skew 11.3 ps leaves 0.7 ps to its    Wide: the ECO holds the clock tree. Tall: a     wide: open, ``make
                   12 ps target at SS and is 12.3 ps at FF       new tree with the same own targets, and leaf    eco-clock-band``; tall: ``make
                                                                 clusters at most 20 um across                   LAYOUT=tall check-clock``, 10.3 ps
                                                                 (``cts_cluster_diameter``), because the         at SS in run F11 (12.8 ps in A2)
                                                                 builder's own clusters gave 12.8 ps in A2
   K3    minor     The spare flop's hook-up (CK to a leaf, the   Untried: neither release 2.2 nor the tall       open, listed in the README
                   ``[frozen]`` clock-tree exception) has not    derivative uses a spare flop
                   been exercised
   K4    minor     With 20 um clusters the tall layout takes     Only the two larger delay cells are freed for   open: 134 memory-input buffers in
                   134 hold buffers at memory inputs against     hold repair (``hold_cells``), which brings the  A4e, best figure 26 in trial A4c;
                   the target of 96, and with all four delay     functional buffers to 151. No trial met the     hold buffers by class (record A2,
                   cells 228 functional buffers against 200      skew and memory-input targets together, so      section 10)
                                                                 the memory-input target stays open
   ====  ========  ============================================  ==============================================  ====================================

Finding K4 stays open. With the 20 um clusters the clocks of the
registers that write sum banks 0 and 1 arrive before the register mean at
FF, where they arrived after it with the tree builder's own clusters, and
the hold repair buffers their paths into the banks' ``wd_in`` pins. The
trials that met the memory-input target (A4c, A4g and A4h) missed the
skew target, which a later tall layout must hold as well.

12 Review of the memory derivative
==================================

The memory derivative, mem64 1.0, builds each sum bank of release 2.2's
function from two 256 x 64 halves in the wide outline (Indore-VFE
specification, section 7). Its plan was read with the requirements, the
floorplan document, make's rules, the design files, the bank wrapper, the
memory model, the testbench, the sign-off configurations and the kit's
memory abstracts and timing views. The reading worked the macro grid, the
clock pins and the macro power again and gave findings J1 to J7. A reading
of the repository at tall 1.0's release gave findings Y1 to Y4. The
findings are listed in the following table. Record M1
(``runs/M1_mem64_arrangements.rst``) compares the arrangements of the
halves, and record M2 (``runs/M2_mem64_layout.rst``) gives the
derivative's layout.

.. table:: Findings of the memory derivative review

   ====  ========  ============================================  ==============================================  ====================================
   No.   Severity  Failing case                                  Change                                          Covered by
   ====  ========  ============================================  ==============================================  ====================================
   J1    serious   The derivative's bank file copied over        The derivative builds a copy of its own         ``make check-bank-copy`` (2.2's
                   release 2.2's patched sources changes the     (``build/mem64/src``: ``rtl/``, release 2.2's   bank file equal to ``rtl/``'s),
                   synthesis that 2.2's comparison of the        patch, then ``mem64/vfe_sum_bank.sv``;          planted fault
                   syntheses, its equivalence check and tall     ``flow/mem64.mk``) with design files of its     ``bank_copy_replaced``; ``make
                   1.0 read: both checks fail, tall misses its   own at both grades, and make chooses the RTL    eco-compare``; the manifest
                   manifest, and a change to ``rtl/`` rebuilds   files by layout. Release 2.2's copy is never    comparisons of ``make signoff``
                   the copy without the new file                 written by these rules                          (``check-manifests``,
                                                                                                                 ``check-manifest-tall``)
   J2    serious   A half is 42.00 um, 19.44 steps of the 2.16   Both halves stand on the grid in the same       ``make LAYOUT=mem64
                   um macro grid, so abutting halves cannot      orientation, the high one 7.68 um above the     check-floorplan``, items
                   both stand on it: at 2.2's bank y of 41.04    low one (``half_gap`` 7.68 in                   ``bank_halves``, ``bank_pin_tracks``
                   um the upper half rounds to 82.08 um and      ``flow/layout_mem64.tcl``), so that 3.68 um of  and ``gap_density_*``, planted
                   overlaps the lower one by 0.96 um. The        rows run between their halos. The banks start   faults ``half_shifted`` and
                   plan's answer, the upper half exactly 42.000  at y 32.40 um, 8.64 um south of release 2.2's,  ``memory_turned``, in CI and ``make
                   um above in the same orientation, is illegal  and end 1.20 um below the core's north edge.    signoff``; the router's violations,
                   too: its lowest pin (``rd_out[0]``, 0.048 um  Of four arrangements routed, this one alone     0 for the chosen arrangement and 4
                   above its edge) stands 0.048 um from the      met the clock and hold-buffer targets (record   for the abutting one (record M1)
                   lower half's M4 obstruction, under the        M1). The legal stackings without rows leave
                   wide-metal spacing of 0.072 um, and the       0.096 um (same orientation) or 0.072 um (high
                   router left 4 violations, one a bank          half mirrored)
   J3    serious   A hold-buffer check on every layout would     ``make check-hold-buffers`` counts the hold     ``make check-hold-buffers`` on each
                   fail on tall 1.0, whose 134 memory-input      buffers of a layout by class against 101 on     layout in ``make signoff``; planted
                   buffers (K4) cannot fall while its views are  scan links, 96 at memory inputs and 200 on      fault ``hold_buffers_added`` in the
                   held to their manifest                        functional paths. A missed own target may       tall and derivative configurations
                                                                 stand in ``flow/targets_open.tsv`` with its
                                                                 figure and cause, as tall's memory-input item
                                                                 does, and the check also fails when a listed
                                                                 item passes
   J4    serious   The plan split each bank's power between its  The plan states the estimates. Sign-off's IR    record M1: 2.40% worst drop in
                   halves, but sign-off adds the locked macro    check ran on the first routed layout of each    each arrangement at 1.2 GHz (VDD
                   power to each macro's own Liberty power, and  arrangement at 1.2 GHz, that of three of them   16.8 mV at a voxel table, at most
                   the 256x64 view charges the 256x128's clock   before the choice and that of the abutting one  0.98% at a bank), against 3%;
                   energy (1.345 pJ an edge, about 2.87 mW a     after it. The grid takes a denser M8 pitch      sign-off ``power`` and ``ir`` at
                   clock pin at 1.066 GHz). Twelve memory clock  over the memories as a setting                  both grades
                   pins against eight give about 66.8 and 74.9   (``memory_m8_pitch`` in section Power grid of
                   mW at TT (2.2: 55.3 and 62.0 mW), about 9.7   ``flow/config.tcl``, equal to ``m8_pitch``
                   mW a bank against 6.9 mW, and an IR drop      unless a layout sets it). M9 keeps the whole
                   near the 3% limit if the drop follows power   grid's ``m9_pitch``, because an M9 strap over
                                                                 a memory must stay clear of its pin strip
   J5    serious   With one half's write enable held low the     The half-width model keeps the bank's write     ``make -f tools/sim.mk
                   bench fails on data whatever the model logs,  log: both halves of a bank are one bank,        sim-mem64-model`` in both
                   so the planted fault is caught even with a    paired by their parent scope, with one entry    simulators and
                   model that never pairs the halves             for each write cycle of both halves to one      ``sim-mem64-model-broken``;
                                                                 row. A write by one half alone or by the        planted fault ``half_write_enable``,
                                                                 halves at two rows prints the model's own       which must fail ``make
                                                                 message and logs an unknown write               mem64-sim-workload`` with ``written
                                                                                                                 by u_macro_low alone``
                                                                                                                 (``doc/verification.rst`` section
                                                                                                                 8)
   J6    minor     The plan counted ten memory clock pins and    Corrected: the memory branch reaches twelve     ``make LAYOUT=mem64 check-clock``
                   141 pins a half                               clock pins (eight halves, ``rclk`` and          and ``check-clock-1066``, items
                                                                 ``wclk`` of each table), and a half has 139     ``memory_clock_*`` (twelve pins at
                                                                 signal pins on its west edge, with VDD and      SS, TT and FF)
                                                                 VSS on M4 across its width
   J7    minor     The floorplan check expected four banks of    ``scripts/check_floorplan.py`` learns the       ``make LAYOUT=mem64
                   one macro in two mirrored pairs, so eight     halves from the layout's settings               check-floorplan`` in CI and ``make
                   halves would fail its memory count and bank   (``bank_halves``, ``half_gap``,                 signoff``
                   items and skip its channel densities          ``half_mirror``), checks each bank's stacking,
                                                                 offset and orientation and every half's pins
                                                                 on the M4 tracks, and keeps its channel items
   Y1    minor     The README had grown to 386 lines of status,  The README is short again (about 150 lines):    ``README.md``
                   release history and notes                     what the design is, one small picture, one
                                                                 table of targets against results by layout
                                                                 and grade, what is closed and open, and how to
                                                                 build. Release history and notes moved to
                                                                 ``doc/release.rst``, ``doc/floorplan.rst`` and
                                                                 ``runs/``
   Y2    minor     Hold buffers by class were counted by direct  ``make check-hold-buffers`` on each layout      ``make signoff``
                   runs of the counting script outside make, so  (J3)
                   no sign-off run counted them (run F11 did
                   not)
   Y3    minor     ``tall-scan-shift``, ``tall-sim-reset-x``     Planted faults ``scan_link_open``,              sign-off ``faults`` of
                   and ``tall-equiv`` were never seen to fail    ``irq_reset_lost`` and ``port_swap`` in         ``signoff/indore_vfe_tall.toml``
                   on a bad tall netlist                         ``signoff/indore_vfe_tall.toml``, and the same  and ``signoff/indore_vfe_mem64.toml``
                                                                 three for ``mem64-scan-shift``,                 in every whole run; all 15 of the
                                                                 ``mem64-sim-reset-x`` and ``mem64-equiv`` in    tall configuration caught on the
                                                                 ``signoff/indore_vfe_mem64.toml``               final tall layout (record A2,
                                                                                                                 section 9)
   Y4    minor     Record A2's trials came from settings files   The trial settings are committed in             record A2, section 10: each trial
                   that were not committed, and its tables of    ``flow/trials/`` (record A2 section 10.1        rebuilt byte for byte from its file,
                   memory-input hold buffers from a scratch      names each file), and ``make                    both tables written by the target
                   script                                        memory-hold-cones`` writes the tables from a
                                                                 final layout
   ====  ========  ============================================  ==============================================  ====================================

Findings K1 to K3 stay as section 11 lists them for the wide macro, and K4
stays open for tall 1.0, whose memory-input item stands in
``flow/targets_open.tsv``. The derivative takes tall 1.0's answers to K1
and K2, setup repair on failing paths and leaf clusters at most 20 um
across (``flow/layout_mem64.tcl``), and record M2 gives its figures
against them and against the hold-buffer targets.

13 Review of release 2.3
========================

Release 2.3 adds the IRQ_TEST register to release 2.2's routed layout as a
metal-only change on spare cells, the first that uses a spare flop. The
review of its plan gave findings X1 to X5, and findings Z1 to Z3 concern
the repository and the memory derivative. The findings are listed in the
following table. Record E3 is ``runs/E3_irq_test_eco.rst``, and the planted
faults are those of ``signoff/indore_vfe_irq_test.toml``.

.. table:: Findings of the release 2.3 review

   ====  ========  ============================================  ==============================================  ====================================
   No.   Severity  Failing case                                  Change                                          Covered by
   ====  ========  ============================================  ==============================================  ====================================
   X1    serious   The project's scan and spare checks refused   A spare that the ECO tables use counts as an    ``make irq-test-check-chains``,
                   a used spare flop: the chain trace skipped    ordinary cell in the trace and the count; the   ``irq-test-chains``,
                   the SI pins of ``spare_*`` cells, the count   ECO writes its own chain list from its DEF      ``irq-test-scan-shift`` and
                   of scan flops subtracted every spare flop,    (``scripts/chain_list.py``), with the polarity  ``irq-test-check-spares``; planted
                   the chain list was release 2.1's, the table   of each ``scan_out``; the stage and the table   faults ``scan_spare_bypassed``,
                   rule could not match a flop row, and the ECO  rule learn the SDFH kind. Release 2.1's and     ``scan_spare_unstitched``,
                   stage knew no flop kind                       2.2's check results stay byte for byte          ``scan_spare_open``,
                                                                                                                 ``scan_polarity_flipped``,
                                                                                                                 ``spare_clock_untied`` and
                                                                                                                 ``spare_flop_row_short``
   X2    serious   Adding ``test=irq_test`` alone leaves the     The bench's copy changes exactly where the      ``make irq-test-sim-bench`` and
                   patched bench failing on the 2.3 RTL:         function changes: a bench copy of FORCE joins   ``irq-test-sim-bench-833``; release
                   ``test=ahb`` writes all ones to 0x024, the    every place that computes or holds ``irq``,     2.2's bench fails ``test=ahb`` and
                   transfer task's ``irq`` rule knows no FORCE,  0x028 takes 0x024's place among ``test=ahb``'s  ``test=release`` on the 2.3 RTL
                   ``test=release`` expects ERROR at words 9 to  unmapped addresses, and ``test=release``        (``doc/verification.rst`` section
                   63 and ``RELEASE`` 0x0202, and the bench      sweeps the unmapped words from word 10 and      9.1)
                   computes ``irq`` without FORCE                expects ``RELEASE`` 0x0203. The interface's
                                                                 ``irq`` rule names FORCE
   X3    minor     One ECO table cannot drive both the 2.3       The stage applies the 2.3 table alone; the      ``make irq-test-check-spares``,
                   stage and the checks that see both patches    equivalence copy reads both tables; the spare   ``irq-test-check-spares-2.1`` and
                                                                 check compares with 2.2's DEF using the 2.3     ``irq-test-equiv``; planted faults
                                                                 table, and with 2.1's using both                ``irq_test_spare_unlisted`` and
                                                                                                                 ``irq_test_spare_loaded``
   X4    minor     The 2 ps ``hclk`` band can fail on a leaf     The leaf is chosen by its driver and by the     ``make irq-test-hclk-band`` (+1.2 ps
                   chosen by distance                            flop's place in its spread; the shift is        at SS); trial E3c broke the band;
                                                                 computed before the route and measured after    the flop's own target stands open in
                                                                 it (record E3, section 3)                       ``flow/targets_open.tsv``
   X5    minor     The hand-off's chain figures change: chain 6  The integration notes give release 2.3's chain  ``make irq-test-scan-shift``;
                   has 939 flops and an inverted ``scan_out``    table as its scan shift measured it             planted fault
                                                                 (``doc/integration.rst`` section 8)             ``scan_polarity_flipped``
   Z1    minor     ``flow/`` held the trial settings files       All 14 moved to ``flow/trials/`` under names    ``flow/trials/``; records A1, A2, M1
                   among the stage scripts, several with names   that say what each changes (commit d256be8),    and M2 cite the new paths
                   that said nothing of their change             and the records and make rules follow
   Z2    minor     The README's table of targets had nine        One column per layout, with both grades in one  ``README.md``
                   columns                                       cell where they differ
   Z3    minor     The memory derivative's arrangement was       Stays listed open; mem64 1.0 does not change    open, listed in the README (record
                   chosen on routed figures with a register                                                      M1)
                   skew margin of 0.3 ps
   ====  ========  ============================================  ==============================================  ====================================

Findings K1, K2 and K4 stay listed as sections 11 and 12 give them. K3, the
untried hook-up of a spare flop, is answered by release 2.3, whose
``spare_3_1_flop0`` takes its clock from ``clknet_leaf_44_hclk`` under the
``[frozen]`` clock-tree exception and joins chain 6 (record E3, sections 3
and 4). K3 closes when release 2.3 signs off.

14 Write-in-reset mend
======================

A configuration write whose data phase ends on an ``hclk`` edge at which
``hresetn`` is low loaded its word in every layout up to release 2.2, tall
1.0 and mem64 1.0, against the specification's reset rule. The mend is one
term of the register file's write strobe, made as a metal-only change in
release 2.3 and in tall 1.1 and mem64 1.1 (record E4,
``runs/E4_write_reset_mend.rst``). The defect and what its mend showed are
listed in the following table.

.. table:: Findings of the write-in-reset mend

   ====  ========  ============================================  ==============================================  ====================================
   No.   Severity  Failing case                                  Change                                          Covered by
   ====  ========  ============================================  ==============================================  ====================================
   W1    serious   A write of FBIAS[k] sampled at edge n, with   ``write_done`` gains ``~reset``, so every       ``write_under_reset`` in
                   ``hresetn`` falling before edge n+1 and held  configuration word's clock gate stays shut      ``test=resets``, which fails on the
                   four edges, leaves the written value, and     while ``hresetn`` is low                        unmended RTL; mutants
                   the next tile uses it; the same for                                                           ``tests/mutants/write_reset.tsv``;
                   FWEIGHT, at both grades and ``COLUMNS`` = 4                                                   ``make irq-test-compare``,
                   and 2                                                                                         ``tall-mend-compare`` and
                                                                                                                 ``mem64-mend-compare`` (69 clock
                                                                                                                 gates); ``irq-test-equiv``,
                                                                                                                 ``tall-mend-equiv``,
                                                                                                                 ``mem64-mend-equiv``
   W2    serious   Laying the derivatives out again from the     Tall 1.1 and mem64 1.1 are metal-only changes   record E4 section 3;
                   mended RTL raised the register skew at SS to  of tall 1.0's and mem64 1.0's routed layouts,   ``make tall-mend-clock-band`` and
                   16.9 ps (tall) and 21.4 ps (mem64) against    one spare NOR2 each, which keep every clock     ``mem64-mend-clock-band``
                   the own target of 12 ps, moved two mem64      figure
                   memory clock pins out of their band and left
                   128 memory-input hold buffers; the tall walk
                   found no flop to end chain 5
   W3    minor     ``RELEASE`` reads 0x0000_0202 in tall 1.0     The integration notes give the rule for         open; ``doc/integration.rst``
                   and 1.1 and in mem64 1.0 and 1.1, so a        software on every layout that reads             section 9
                   driver cannot tell whether the mend is        0x0000_0202
                   present
   W4    minor     The comparison of syntheses reported at most  256 differences a round, and a clock gate       ``make irq-test-compare`` (74
                   16 differences a round and named one clock    named by its cell's enable under both names     points), ``tall-mend-compare``,
                   gate under two names, so a change of 69                                                       ``mem64-mend-compare``
                   gates did not converge
   W5    minor     In release 2.3 the ``hresetn`` term opens a   None needed: the path keeps more than the       ``make irq-test-paths``; record E4
                   path from ``hresetn`` through ``write_done``  own target of +50 ps                            section 4
                   to the ``irq`` register, whose setup at SS
                   falls from +280.5 to +137.6 ps (F14)
   ====  ========  ============================================  ==============================================  ====================================
