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
