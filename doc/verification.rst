.. ===========================================================================
.. verification.rst: testbench, checks and their results
.. ===========================================================================

=======================
Indore-VFE verification
=======================

1 Testbench
===========

1.1 Runs
--------

The self-checking testbench (``tb/indore_vfe_tb.sv``) drives only the ports of
``indore_vfe``. It was written from the specification and the interface
description, apart from the RTL. Expected results come
from the bit-exact reference model (``model/vfe_model.py``) through the case
files in ``tests/cases``, which ``tests/cases/make_cases.py`` generates. Every
feature beat, counter, interrupt and wait state is compared exactly. The case
files also mark each pass 2 point that the model keeps, and give the pass 2
latency at both column counts (14 and 18 cycles).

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
   ``test=sweep_start``             ``hresetn`` in the data phase of a start,
                                    at eight ``hclk`` phases, and in every
                                    cycle of a start held behind a pending load
   ``test=irq_race``                writes of 1 to every ``IRQ_STATUS`` bit in
                                    every ``hclk`` cycle around six return
                                    transfers and three core resets
   ===============================  ===========================================

1.2 Probes and the write log
----------------------------

Some rules of the specification cannot be seen at the ports. The sum-bank
model (``models/fakeram_256x128.sv``) logs the time, bank and row of every
write into a package that the testbench reads, in every build of the
testbench: the sign-off runs, their gate-level repeats on both netlists, and
the project's own simulator runs. The sign-off bench check counts every bind
as reaching inside the design, so the log stands in the model itself and not
in a bound probe.

For the other rules the project's own simulator runs (``make sim-bench``,
``sim-c2``, and the four-state and random-start runs that
``tools/README.rst`` lists) bind the probes of
``tb/indore_vfe_probes.sv``, and the testbench then requires every one of
them. The probes pass what they see to the testbench through a package
(``tb/indore_vfe_probe_pkg.sv``), so the testbench names nothing inside
``dut``. The probes are listed in the following table.

.. table:: Probes of the project's simulator runs

   ===========================  ======================  =========================
   Probe                        Bound to                Reports
   ===========================  ======================  =========================
   clock-gate probe             ``ICGx1_ASAP7_75t_L``   whether the gate passed
                                                        each edge of its clock
   ``IRQ_STATUS`` checker       ``vfe_register_file``   assertions on the set
                                                        and clear of each bit
   ===========================  ======================  =========================

The sign-off runs compile the testbench without these probes and print that
the clock gates and the ``IRQ_STATUS`` rule are unchecked there. The
sign-off gate-level simulation turns the kit's clock-gate cells into latches
of its own, so no clock-gate probe can be bound there in any case.

1.3 Pass 2 latency
------------------

Every kept pass 2 point writes one row of each sum bank, and each bank takes
the points in order. The testbench therefore gives each bank write to the
oldest kept point that the bank still owes a write, and checks that the row is
the point's voxel. A point's latency runs from the clock edge at which the
point port accepts it to the edge of its last bank write. It must equal the
model's value, and every kept point must have all four writes by the end of
its tile. A bank write with no point waiting, or with an unknown enable or
row, fails. Writes are not judged from a core reset to the next start.

The port measure of section 4.10 of the specification stays, and must equal the
largest point latency of the same tile. Each run prints the largest and the
smallest point latency as ``pass2_latency_cycles`` and
``pass2_latency_min_cycles``. Their values are given in the following table.

.. table:: Pass 2 latency of every kept point

   ================  =====================  ==============  =========
   Build             Runs                   Kept points     Latency
   ================  =====================  ==============  =========
   COLUMNS = 4       ``sim-bench``, all 11  9,751           14 to 14
   COLUMNS = 2       ``sim-c2``, all 5      8,441           18 to 18
   ================  =====================  ==============  =========

The sign-off bench runs print the same figures, from which the sign-off
command forms the specification's goal on the spread of the point latency
over all runs (largest minus smallest, at most 0).

1.4 Clock gates
---------------

Section 2.5 of the specification lists every clock gate and the cycles in
which it is open. The clock-gate probe reads the gated clock 10 ps after each
clock edge, and the testbench sets for each cycle which gates must pass the
edge that ends it and which must hold it. The rules are given in the
following table. The synchronized core reset follows ``rst_core_n`` within
three edges either way, so the first three cycles of a core reset and the
first four after it are not judged.

.. table:: Clock-gate rules of the testbench

   ==============  ============================================================
   Gate            Must pass the edge, and otherwise must hold it
   ==============  ============================================================
   register word   in the cycle that completes an OKAY write of its word, as
                   the testbench's own bus monitor sees it
   shadow          all 17 together in the cycle before the first ``pt_tready``
                   of a tile, and in every judged cycle of a core reset
   matrix column   from the first ``pt_tready`` of pass 2 to the cycle 14
                   (18) cycles after the point with ``pt_tlast`` is accepted,
                   and in every judged cycle of a core reset
   normalizer      from 11 (15) cycles after the point with ``pt_tlast`` is
                   accepted to the transfer of the beat with ``ft_tlast``, and
                   in every judged cycle of a core reset
   return          in the cycle after the beat with ``ft_tlast``; held in a
                   core reset
   ==============  ============================================================

1.5 Resets in a start and IRQ_STATUS set over clear
---------------------------------------------------

``hresetn`` is a synchronous reset, so a start whose data phase ends on an
edge with ``hresetn`` low must leave no trace. In ``test=sweep_start`` none of
eight such starts began a tile. A second start held behind a pending load had
a data phase of four cycles, and ``hresetn`` was placed in each of them and in
each of the six cycles after it. Every first tile ran to its
end unreported, ``IRQ_STATUS`` stayed 0 and the next tile ran normally.

The ports cannot time a set of an ``IRQ_STATUS`` bit against a clear of it, so
the checker rebuilds each clear from the bus and asserts that the register
follows its set and clear, with the set winning. ``test=irq_race`` requires
the checker to see the set of DONE, ERROR and ABORT in the cycle of a clear at
least once. It saw DONE 6 times, ERROR 3 times and ABORT 3 times. START_ERROR
is set by a write's data phase and cannot meet a clear, which needs a data
phase of its own.

1.6 Checks seen to fail
-----------------------

Each new check was seen to fail on a planted fault in a copy of the design or
the testbench outside the repository, as listed in the following table.

.. table:: Planted faults

   =================================  =================================  ===========================================
   Check                              Fault                              Result
   =================================  =================================  ===========================================
   point latency                      every bank write one cycle late    latency 15, expected 14, in
                                                                         ``test=workload``; the port measure still
                                                                         read 14 and the agreement check failed
   written row                        probe row off by one               row 9 written for a point of voxel 8
   every write made                   probe loses the writes of bank 2   points left owing writes
                                      to row 8
   probes required                    build without the probes           every probe count failed
   write log in the model             every logged write 938 ps late     latency 15, expected 14, in every run
   start in ``hresetn``               reset one cycle after the data     8 of 8 starts survived the reset
                                      phase
   held start                         the second start not held          the held start was never stalled
   set over clear                     RTL with the clear winning         assertion failed in ``test=irq_race``;
                                                                         the other 10 runs passed
   ``IRQ_STATUS`` rule                RTL that drops START_ERROR's set   assertion failed in ``test=ahb``
   races seen                         clears sent 60 cycles late         DONE, ERROR and ABORT never met a clear
   register word gate                 bus monitor off by one word        gates of words 0 and 1 failed
   shadow gates                       load expected one cycle earlier    0 of 17 gates at the load edge
   matrix column gate                 RTL column enable always high      columns passed edges outside pass 2
   normalizer gate                    window expected one cycle early    the gate held a required edge
   return gate                        RTL return gate enable inverted    return gate passed edges while idle
   =================================  =================================  ===========================================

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
                        against its listed length and clock (since release
                        1.1 the list of the ``scan_order`` stage)
   ===================  =======================================================

Each of these checks was seen to fail on a bad input: ``sim-reset-x`` on a
design whose ``hresp`` comes from a flop that no reset reaches, and
``scan-shift`` on netlists with one scan link cut and with two links swapped.

3 Mutants and coverage
======================

The mutant check of the sign-off command catches 28 of 30 mutants over all
modules and 17 of 20 in control logic (runs V1 and V2). Sign-off's testbench has the
sum-bank write log but not the clock-gate probes. With the probes bound in
the sign-off bench, a trial run caught 29 of 30 and 18 of 20, because the
probes then catch the return gate and the column clock mutants, but the
sign-off design check refuses the binds. The reasons for each survivor are given in the
following table.

.. table:: Surviving mutants

   ==============================  ============================================
   Mutant                          Why no sign-off run catches it
   ==============================  ============================================
   ``vfe_sequencer.sv:274``,       The return registers hold a stale value only
   return gate enable inverted     in the first ``clk_core`` cycle after the
                                   request rises, and the request needs two
                                   ``hclk`` edges to reach the register file.
                                   The clock-gate probe catches it in every
                                   project run, and the sign-off bench cannot
                                   bind the probe.
   ``vfe_sum_memory.sv:29``,       At COLUMNS = 4 each extra load of a read
   bank read enable during a       register lands right after its data was used
   write                           and is overwritten before the next use.
                                   ``sim-c2`` catches it at COLUMNS = 2, which
                                   the sign-off mutants do not run.
   ``vfe_normalizer.sv:180``,      The extra loads copy a search result that
   search register enable          the next slot 2 loads anyway. After a core
                                   reset in pass 3 the stale copy reaches
                                   ``ft_tuser`` only while ``ft_tvalid`` is
                                   low. The register is clocked through the
                                   normalizer's gate, whose enable is
                                   unchanged, so no probe sees it.
   ``vfe_sequencer.sv:194``,       The feature columns are clocked outside
   column clock enable             pass 2 while no point is in them, and each
                                   column register is reloaded before use. The
                                   clock-gate probe catches it in every project
                                   run.
   ``vfe_normalizer.sv:140``,      The denominator is reloaded in frames that
   denominator read enable         carry no voxel, so only ``ft_tdata`` with
                                   ``ft_tvalid`` low differs, which the
                                   specification leaves open. Like the search
                                   register it is inside the normalizer's gate.
   ==============================  ============================================

A copy of the RTL with each of the last three mutants passed every run of
the testbench with all probes bound.

Coverage over all runs of the sign-off bench (runs V1 and V2) is 100% of lines and
99.7% of branches. The branch not
reached is the wait of the sequencer's return copy for a busy return pair
(``vfe_sequencer.sv:125``). A start is accepted only once BUSY reads 0, and a
tile needs more than 30 cycles from its load to the return copy, so the pair
is always idle by then. The wait guards the rule that return registers change
only while the pair is idle.

4 Release 1.2
=============

4.1 Bench of the DROP interrupt
-------------------------------

Release 1.2's testbench, model and RTL are the committed ones with
``eco/drop_irq.patch`` applied (``make eco-src`` writes them to
``build/eco/src``). The testbench was changed from the amended interface
description, apart from the RTL change. IRQ_STATUS and IRQ_ENABLE are read as
five bits everywhere, and every tile expects DROP exactly when its DROPPED
count is not zero (model: ``TileResult.irq_status``). The tiles with drops
come from the random suite, so the case files stay as they are. The
following table lists what the runs add for DROP.

.. table:: Testbench additions of release 1.2

   ===============================  ===========================================
   Run                              DROP cases
   ===============================  ===========================================
   ``test=ahb``                     IRQ_ENABLE and IRQ_STATUS read 0x1F after
                                    writes of all ones; all five bits set by
                                    one sequence; bits 31:5 read 0;
                                    ``check_irq_logic`` over five bits
   ``test=irq_race``                a clear in the cycle of a set raises
                                    ``irq`` for exactly one cycle; bursts of
                                    clears with DROP alone enabled over a tile
                                    with drops and one without; tiles with and
                                    without drops in both orders, with DROP
                                    enabled and not, IRQ_STATUS read and
                                    ``irq`` checked in every ``hclk`` cycle
                                    around each return; DONE and DROP set in
                                    one cycle
   ``test=resets``                  both registers read in a core reset, in the
                                    first access after each reset and later;
                                    ``hresetn`` alone in pass 2 of a tile with
                                    drops sets nothing
   ``test=sweep_core``              the return sweep repeated over a tile with
                                    drops: each round reads DONE with DROP, or
                                    ABORT alone
   ===============================  ===========================================

The sweep over the tile with drops does not require ABORT right after the
last beat, as the original sweep does: there the return request can cross to
``hclk`` ahead of the core reset, and the tile then ends with DONE and DROP,
which the specification allows because TILE_RUNNING is already 0. The sweep
requires at least one ABORT instead (4 were seen).

On the RTL of release 1.1, 8 of the 11 runs of the new bench fail (all but
``features``, ``sweep_ahb`` and ``sweep_start``, which have no tile with drops
and no bit 4 check). Nine mutants of the new logic were tried by hand in a
copy of the patched RTL, and each failed runs of both the sign-off build and
the probe build, as the following table lists.

.. table:: Mutants of the DROP logic

   ============================================  ==============================
   Mutant                                        Failing runs
   ============================================  ==============================
   DROP set without TILE_RUNNING                 ``resets``
   clear wins over set on bit 4                  ``irq_race``
   enable bit 4 does not reach ``irq``           ``ahb``, ``irq_race``
   bit 4 missing from the IRQ_ENABLE read        ``ahb``, ``resets``,
                                                 ``irq_race``
   DROP set on every return                      10 of 11 runs
   DROP set from ERRORS                          7 runs
   core reset clears DROP                        ``ahb``, ``resets``,
                                                 ``sweep_core``
   bit 4 cannot be cleared                       8 runs
   ``irq`` one cycle late for bit 4              ``ahb``, ``irq_race``
   ============================================  ==============================

The sign-off configuration of release 1.2 (``signoff/indore_vfe_eco.toml``)
runs the patched bench on the patched RTL (``bench``, ``coverage``,
``mutants``) and on the synthesized and routed netlists (``gatesim``). In run
F7 its mutants caught 28 of 30 and 17 of 20, with the same five survivors as
release 1.1, and coverage was 100% of lines (594) and 291 of 292 branches,
the branch not reached being the sequencer's return wait of section 3. None
of the 50 drawn mutants lies in the new lines, which is why the hand-made
ones above were run.

4.2 Checks of the ECO layout
----------------------------

The project's checks run on release 1.2's layout as the following table
lists. Each new check was seen to fail on a planted fault, which sign-off's
``faults`` check plants in a copy of the project.

.. table:: Checks of the ECO

   =======================  =================================================  ==========================
   Target                   Check                                              Planted fault
   =======================  =================================================  ==========================
   ``eco-src``              the patch applies to the sources exactly           ``eco_patch_stale``
   ``eco-compare``          the two syntheses differ at the points that        ``eco_point_missing``;
                            ``eco/drop_irq.tcl`` names, and cut at those       ``hrdata[4]`` left uncut
                            points they compare equal                          (by hand)
   ``eco-record``           every cell that the layouts show added, removed,   ``eco_record_short``
                            resized or moved is in the ECO's record, and fill
                            changed only in the rows of new cells
   ``eco-check-chains``     the chains of the ECO's layout, traced             ``chain_split`` (base)
   ``eco-scan-shift``       a pattern through every chain of the ECO netlist   cut and swapped links
   ``eco-sim-reset-x``      the four-state reset check on the ECO's routed     ``eco_irq_unreset``
                            netlist with the kit's cell models, ``irq``
                            included
   ``eco-check-clock``,     as for release 1.1, on the ECO's layout            as for release 1.1
   ``eco-check-fanout``,
   ``eco-check-slvt``,
   ``eco-gds-repeat``
   ``check-handoff``        the hand-off views, now built from the ECO         ``handoff_clock_far``
   =======================  =================================================  ==========================

``eco-sim-reset-x`` runs the reset check of section 2 on a netlist. Its
planted fault edits the ECO's routed netlist so that the ``irq`` flop loads
its own QN and no reset reaches it; the check then fails with ``irq``
unknown ("control outputs unknown after both resets"). The second
comparison of ``eco-compare`` was seen to fail by hand, on netlists cut at
three of the four points, because a fault that the first comparison leaves
undecided cannot be planted at will.

5 Release 2.0
=============

5.1 Voxel-table patterns
------------------------

At 1.2 GHz a voxel-table read may be issued more than one cycle ahead of its
write. A point can then read a row while the writes of both points ahead of
it are still in flight, and it sees the row right only if both writes are
forwarded, the younger first and the occupancy bit included. The case that
fails without this forwarding is a voxel's first point followed two cycles
later by a second point of the same voxel, with a point of another voxel
between them (voxels 7, 9 and 7 accepted in cycles 0, 1 and 2 of pass 1). The
second point of voxel 7 sees the row unoccupied and writes a first entry, so
the first point is lost, the passes differ in kept points (``COUNT``) and the
vector of voxel 7 is wrong.

The case generator therefore interleaves the points of the tiles listed below
as short patterns of one to three voxels (A B A, A A A, A A B A, A B A B and
A B C A). Each voxel keeps the order of its own points, so the expected
results are those of any other interleaving, and the beats and counters of
the workload tile are unchanged. The tiles with patterns are listed in the
following table.

.. table:: Tiles with voxel-table patterns

   ==========  ==================================================  ===================
   Tile        Content                                             Runs
   ==========  ==================================================  ===================
   workload 0  4,096 points over 256 voxels, 24 over the cap,      ``test=workload``
               beginning with voxels 7, 9, 7
   random 10   30 voxels, beginning with voxels 7, 9, 7            ``test=random``,
                                                                   both seeds, and
                                                                   ``sim-c2``
   random 11   four voxels over the cap and eight others, all      as above
               used in tile 10, and four new voxels
   random 12   pass 1 in bursts and pass 2 in patterns; the        as above
               voxel over the cap shares its row with another
               voxel, in the other macro
   random 13   the points of tile 12, pass 1 in patterns and       as above
               pass 2 in bursts
   random 14   pass 2 adds points past ``count1`` and three        as above
               points of a voxel unseen in pass 1 (``UNSEEN``,
               ``COUNT``)
   ==========  ==================================================  ===================

The generator asserts that the workload tile, and random tiles 10 to 14
together, hold each repeat of the following table in pass 1 and in pass 2,
each with three roles of its earlier point: the voxel's first point of the
pass, the point that brings the count to its limit so that the later point
is dropped (``count1`` of 32 in pass 1, ``count2`` equal to ``count1`` in
pass 2), and any other point. With the bursts of release 1.2 in place of the
patterns the assertion fails, because pass 1 of the workload tile then holds
no A B A on a first point or at the limit.

.. table:: Same-voxel repeats of each pass

   =======  ====================================================
   Repeat   Points of voxel A
   =======  ====================================================
   A A      one apart
   A B A    two apart, with a point of another voxel between
   A A A    two apart, with a third point of A between, so the
            younger write must win
   =======  ====================================================

The workload source is always valid, so its patterns are accepted back to
back. The random runs stall the source before a point with a chance of 25%
(60% with seed 2, 40% in ``sim-c2`` with seed 3), which also places
neighbours in the list two or more cycles apart. In pass 2 the points of a
pattern are at least 4 cycles apart (8 at ``COLUMNS`` = 2). The workload tile
still takes 21,528 cycles, against the goal of 21,600. The random suite holds
15 of the testbench's 64 tiles, 5,390 points and 615 beats. The 11 runs of
``sim-bench`` now check the latency of 18,795 kept points (17,679 with the
cases of release 1.2), and the 5 runs of ``sim-c2`` that of 9,557.

5.2 Mutants of the voxel-table hazards
--------------------------------------

The pipeline change of release 2.0 moves the den read of pass 2 into slot 2,
with a register on its data, and raises the return request two cycles after
the return copy. The pass 1 read and write were not moved, so in pass 1 the
read-to-write distance is still one cycle and only the point ahead is
forwarded. The mutants were therefore made from both the RTL before the
change and the changed RTL. Each is a copy of the RTL with one change, built
with the probes and run over the 11 runs of ``design.json`` at 0.938 ns, once
with the new case files and once with those of release 1.2. The new cases
were run with the following command, and the cases of release 1.2 by starting
the same binary in a folder whose ``tests/cases`` holds them.

::

   make -f tools/sim.mk SIM_DIR=<folder> SIM_RTL="<files of the copy>" sim-bench

The mutants and their results are given in the following table. Each result
was the same on both versions of the RTL, apart from the last mutant, which
exists only in the changed RTL.

.. table:: Mutants of the voxel-table hazards

   ========================  =====================================  ==================  ==================
   Mutant                    Change                                 New cases           Cases of 1.2
   ========================  =====================================  ==================  ==================
   occupancy late            the occupancy set of a first entry     4 runs fail:        3 runs fail:
                             lands one cycle after its write, so    ``workload``,       both ``random``,
                             a read two cycles behind sees the row  both ``random``,    ``features``;
                             unoccupied (the 7, 9, 7 case)          ``features``        ``workload``
                                                                                        passes
   write late                the pass 1 write and occupancy set     8 runs fail         the same 8 runs
                             land one cycle late, and only the
                             point ahead is forwarded
   occupancy not forwarded   the point ahead forwards its entry     11 runs fail        11 runs fail
                             but not its occupancy bit
   count2 late               the pass 2 ``count2`` write lands in   11 runs fail        11 runs fail
                             the next point's count read
   count2 unmasked           the pass 2 ``count2`` write, which     11 runs fail        11 runs fail
                             can meet the den read in slot 2,
                             clears the rest of the row
   ========================  =====================================  ==================  ==================

Every mutant fails with the new cases. Only the first is missed by a run of
release 1.2, the workload run, whose bursts never put a voxel's second point
two cycles after its first. The random and features runs of release 1.2
still catch it, because a source stall can place two neighbouring points of
one voxel two cycles apart. With the new cases the workload run fails with
16,366 checks, beginning with sum-bank writes to the row of another voxel
than the kept point expects (row 111 for a point of voxel 81). A workload
tile of the six points of voxels 7, 9, 7, 12, 40 and 41 alone shows the case
itself on this mutant, as the following lines from its log give, and passes
on the changed RTL.

::

   FAIL 448000 ps cycle 478: beat 0: voxel 7 last 0 data 00490052144400425e000005491c0000,
        expected voxel 7 last 0 data 004b0054175000476d0a000c4b250000
   FAIL 480000 ps cycle 512: tile 0 ERRORS: 0x010 reads 0x00000002, expected 0x00000000

5.3 Both periods
----------------

``sim-bench-833`` runs the 11 runs of ``design.json`` at 0.833 ns with the
probes, with logs in ``bench/runs_833``, beside ``sim-bench`` at 0.938 ns.
Both targets were run on the RTL before and after the change of the return
request, with the new case files. The results are given in the following
table.

.. table:: Runs at both clk_core periods

   =====================================  ==========  ==========  ==========  ==========
   Runs                                   Before,     Before,     Changed,    Changed,
                                          0.938 ns    0.833 ns    0.938 ns    0.833 ns
   =====================================  ==========  ==========  ==========  ==========
   ``workload``, ``random`` (2),          pass        pass        pass        pass
   ``features``, ``ahb``, ``errors``,
   ``sweep_ahb``, ``sweep_start``,
   ``irq_race``
   ``resets``                             pass        fail (56)   pass        pass
   ``sweep_core``                         pass        fail (224)  pass        pass
   =====================================  ==========  ==========  ==========  ==========

Both failures came from a core reset in the cycle after the last beat, where
the tile must end with ABORT alone. At 0.833 ns the return transfer
completed ahead of the core reset, so DONE was set and ``irq`` rose, as the
following lines from the two logs show.

::

   FAIL 2908000 ps cycle 3487: irq raised
   FAIL 5463000 ps cycle 6550: core reset right after the last beat let DONE through (round 0)

On the changed RTL the return sweep of ``sweep_core`` aborted the sweep tile
in 11 of 36 rounds at 0.833 ns and in 12 at 0.938 ns, and saw DONE from 3 and
4 cycles after the last beat.

The changed RTL also passed the 5 runs of ``sim-c2`` and the sign-off command's
``lock``, ``design`` and ``bench`` checks of both grades, the second of them
at 0.833 ns.

5.4 Not run
-----------

The changed RTL issues no pass 1 read ahead of two writes in flight, so the
forwarding of two writes, younger first, could be tested only through the
mutants above. The testbench does not report the cycle gaps within a pattern,
so only the workload run is known to take its patterns back to back. The
four-state and random-start runs and ``sim-c2`` at 0.833 ns were not run
with the new cases. The sign-off command's mutants and coverage ran with
them in run F8, in both configurations: 28 of 30 and 17 of 20 mutants
caught, with the five survivors of section 3, and every line and 300 of 301
branches covered. The workload's points come in a new order, so its
switching activity changes; F8 measured power again with it (56.7 mW at
938 ps, 63.6 mW at 833 ps).

5.5 Checks of the 2.0 layout
----------------------------

``make signoff`` runs the project's checks on the one layout of release
2.0 after both sign-off configurations, as the following table lists.
Where a check reads the ``clk_core`` period, it runs at both grades.

.. table:: Project checks of release 2.0

   =========================  ===============================================  ==========================
   Check                      What it holds                                    Seen to fail on
   =========================  ===============================================  ==========================
   ``check-clock``,           insertion, skew (80 ps, and the tree's own       ``clock_sink`` (planted,
   ``check-clock-1066``       12 ps at SS), memory clock schedule and port     run by sign-off)
                              registers, with the constraints of 1.2 GHz and
                              of 1.066 GHz
   ``check-lef``              the abstract's pins, pin order, layers and       ``lef_pin_moved`` (planted,
                              outline against release 1.2's LEF                run by sign-off)
   ``check-utilization``,     outline and start of placement; memories,        ``utilization_low``,
   ``check-floorplan``        channels, pins and chains at placement           ``outline_wide``,
                                                                               ``memory_turned``,
                                                                               ``pins_wrong_edge``
   ``check-fanout``,          flop fanout, SLVT share                          ``fanout_25``,
   ``check-slvt``                                                              ``slvt_share``
   ``check-chains``,          the chains traced through the final DEF, and     ``chain_split``;
   ``scan-shift``             shifted through the routed netlist               cut and swapped links
   ``gds-repeat``             a second GDS merge gives the same file           ``gds_dated``
   ``sim-reset-x``,           both resets leave every control output known,    section 2
   ``sim-reset-x-netlist``    on the RTL and on the routed netlist
   ``sim-bench``,             the bench with probes at 0.938 and 0.833 ns,     section 1.6
   ``sim-bench-833``,         and at ``COLUMNS`` = 2
   ``sim-c2``
   ``check-handoff``          the views against each other and the layout      ``handoff_clock_far``
                              (``make release``)                               (planted, run by sign-off)
   =========================  ===============================================  ==========================

6 Release 2.2
=============

6.1 Bench of the RELEASE register
---------------------------------

Release 2.2 keeps ``rtl/``, ``tb/`` and ``model/`` in release 2.1's form.
``eco/release_reg.patch`` changes copies of them under ``build/eco/src``, and
the design files ``eco/release_reg.json`` and ``eco/release_reg_1200.json``
point both ECO sign-off configurations at that copy. The testbench part of
the patch was written from the specification as amended, apart from the RTL
part. It adds ``test=release`` and moves one address of the unmapped sweep
of ``test=ahb`` from 0x020 to 0x420, an alias in the upper address bits that
must still answer ERROR. The model gains ``RELEASE`` in its register map.

``test=release`` reads ``RELEASE`` at power-up, as the first access after
``hresetn``, between tiles and in each pass of a tile. Between tiles it reads
all 77 mapped words into an image, writes five values to ``RELEASE`` (each
OKAY with no wait state) and compares the image again, ``irq`` included.
While a load is pending it writes ``RELEASE`` without a wait state and reads
STATUS with LOAD_PENDING set. Every size other than word at 0x020, reads at
0x021 to 0x023 and a halfword read at 0x022 must answer ERROR in two cycles,
and every word from 0x024 to 0x0FC (and 0x420, 0x820, 0xC20) ERROR on read
and write, while 0x01C still reads VOXELS. Chains of back-to-back transfers
cover a CTRL write followed by a ``RELEASE`` read and a ``RELEASE`` read
followed by a VOXELS read. A monitor holds ``hrdata`` at 0 in every cycle
other than the data phase of an OKAY read, as release 2.1 behaves.

With the patch, ``make eco-sim-bench`` and ``make eco-sim-bench-833`` pass
every run (12 of 12 at 0.938 and at 0.833 ns, the tile in 21,528 cycles).
The same bench on release 2.1's RTL fails ``test=release`` (the first failure
is a read of 0x020 answered ERROR). Sign-off's ``bench`` and ``gatesim``
run the patched bench on the patched RTL, its synthesis and the ECO's routed
netlist in both ECO configurations.

6.2 Mutants of the new logic
----------------------------

Sign-off's draw of 30 mutants in the ECO configuration changed none of the
new lines of the register file. 40 one-bit mutants of those lines were
therefore also made by hand (the address compare stuck, inverted and with
each bit of the word changed, the data-phase decode the same, the value's
bits and the two ``hrdata`` selects) and run through every bench run, in a
one-off script outside the project's targets. All 40 were caught, as were
two wider faults (a ``RELEASE`` write stalled behind the load, and one that
landed in IRQ_ENABLE). The ``hrdata`` monitor alone caught the mutants that
hold ``active_q`` or ``~write_q`` at 1, so no mutant of the new decode
survived and no further test was needed.

6.3 Checks of the ECO layout
----------------------------

``make signoff`` runs the following checks on the ECO's layout after both
sign-off configurations, besides the checks of release 2.0 (section 5.5),
which run on it under ``eco-`` names.

.. table:: Project checks of release 2.2

   =========================  ===============================================  ==========================
   Check                      What it holds                                    Seen to fail on
   =========================  ===============================================  ==========================
   ``eco-base``               the rebuilt base's GDS equals release 2.1's      a manifest entry one
                              manifest before the ECO starts                   digit off (by hand)
   ``eco-compare``            the syntheses differ only at the points of       ``eco_point_uncut``
                              ``eco/release_reg.points``; the second           (planted, run by sign-off)
                              comparison with those points cut is equal
   ``eco-src``                the patch applies exactly                        ``eco_patch_stale``
   ``eco-check-masks``        only M1 to M4 and V1 to V3 differ from 2.1's     ``mask_device_layer``
                              GDS                                              (planted, run by sign-off)
   ``eco-check-spares``       every changed spare in the ECO's table and       ``spare_unlisted``
                              wired as it says; other spares tied with open    (planted, run by sign-off)
                              outputs; ties only lose loads
   ``eco-equiv``              the routed ECO netlist against the patched       ``eco_spare_loaded``
                              RTL, with only the used spares kept              (planted, run by sign-off)
   ``eco-drc-windows``        every 10 um window with a changed shape drawn    a run set that misses a
                              by a DRC run (seeds 0, 2 and 3)                  window (by hand)
   ``eco-clock-band``         ``clk_core`` insertion, skew and memory pins     a skew 1.2 ps higher
                              within 1 ps of 2.1's, at both grades             (by hand)
   ``eco-slack-band``         ``clk_core`` slack at every mode and corner      a reference 3.7 ps off
                              within 3 ps of 2.1's (``runs/clock_slack_2.1     (by hand)
                              .tsv``)
   ``eco-read-path``          ``hrdata[1]`` and ``hrdata[9]`` setup at SS at   a floor of +500 ps
                              least +50 ps at both grades                      (by hand)
   ``eco-check-handoff``,     the ECO's views against each other and its       ``handoff_clock_far``
   ``eco-check-lef``          layout; its LEF byte for byte 2.1's              (planted, run by sign-off)
   =========================  ===============================================  ==========================

7 Tall derivative
=================

7.1 Bench and netlists
----------------------

The tall derivative, tall 1.0, is release 2.2's function in a layout of its
own (Indore-VFE floorplan, section 10), so it is verified with the patched
sources of section 6.1. Synthesis of the tall layout reads the RTL of that
copy. Both sign-off configurations of the derivative,
``signoff/indore_vfe_tall.toml`` at 938 ps and
``signoff/indore_vfe_1200_tall.toml`` at 833 ps, use the design files
``eco/release_reg.json`` and ``eco/release_reg_1200.json``. Sign-off's
``bench`` therefore runs the patched testbench, ``test=release`` included,
on the patched RTL, and its ``gatesim`` repeats the runs on the tall
layout's synthesized and routed netlists. Both configurations also run
sign-off's coverage and mutant checks on the patched RTL. CI runs the
``lock``, ``design`` and ``bench`` checks of the 938 ps configuration, and
the tall flow through detailed placement with its early checks at both
grades. The results of run F11 on the final tall layout are given in the
following table, the same in both configurations.

.. table:: Bench and netlist runs of the tall derivative, F11

   ==========================  ==========================================  ==========================================
   Check                       938 ps                                      833 ps
   ==========================  ==========================================  ==========================================
   ``bench``                   12 of 12 runs passed, the tile in 21,528    12 of 12 runs passed, the tile in 21,528
                               cycles, pass 2 latency 14                   cycles, pass 2 latency 14
   ``gatesim``                 the 12 runs on the synthesized and the      the 12 runs on the synthesized and the
                               routed netlist, from four starts each       routed netlist, from four starts each
   ``coverage``                638 of 638 lines, 300 of 301 branches       638 of 638 lines, 300 of 301 branches
   ``mutants``                 28 of 30 and 17 of 20 caught                28 of 30 and 17 of 20 caught
   ==========================  ==========================================  ==========================================

The uncovered branch (``vfe_sequencer.sv`` line 126) and the five
surviving mutants are those of release 2.2's sign-off (run V8), because
the RTL and the bench are the same.

7.2 Mutants of the RELEASE logic
--------------------------------

Sign-off draws its mutants over the whole design, and its draw in the
configurations of release 2.2 changed none of the RELEASE lines (section
6.2). The 40 one-bit mutants of section 6.2 are therefore listed in
``tests/mutants/release_reg.tsv`` and run by ``make eco-mutants``. Each
mutant is applied to a copy of the patched sources, built with the probes,
and run through the bench entries of the patched design until one fails. A
mutant that passes every run, or that cannot be applied, built or run,
fails the target. ``make signoff`` runs it among the project checks of
release 2.2, and the tall derivative has the same RTL. The runner is held
to a bad list of its own, ``tests/mutants/release_reg_broken.tsv``: a
mutant that changes nothing must be reported as a survivor, and a text that
matches no line or more than one must be refused.

7.3 Checks of the tall layout
-----------------------------

``make signoff`` and ``make signoff-tall`` run the following checks on the
tall layout (``make tall-checks``) after its two sign-off configurations.
Where a check reads the ``clk_core`` period, it runs at both grades.

.. table:: Project checks of the tall layout

   =========================  ===============================================  ==========================
   Check                      What it holds                                    Planted fault
   =========================  ===============================================  ==========================
   ``check-clock``,           insertion (350 ps, and 300 ps at SS), skew       ``clock_sink``
   ``check-clock-1066``       (80 ps, and 12 ps at SS), memory clock
                              schedule and port registers, with the
                              constraints of 1.2 GHz and of 1.066 GHz
   ``check-fanout``           every flop drives at most 24 sinks after         ``fanout_25``
                              routing
   ``check-slvt``             SLVT share at most 10%, the derivative's own     ``slvt_share``
                              target (25% on the wide macro)
   ``check-utilization``      core of aspect 0.67 with the long side           ``utilization_low``
                              north-south, die within the locked 24,004 um2
                              and 128 um wide, start of placement within one
                              point of 54%
   ``check-floorplan``        memories inside the core, banks and channels,    ``memory_turned``,
                              the tables' column below the back half of bank   ``pins_wrong_edge``
                              0 and clear of the channel mouths, pins and
                              chains at placement
   ``check-chains``           the chains traced through the final DEF          ``chain_split``
   ``check-spares``           every group complete, tied and open, and every   ``spare_channel_group``
                              cell within 20 um of a group
   ``gds-repeat``             a second GDS merge gives the same file           ``gds_dated``
   ``check-lef``              names, order along each edge, directions and     ``lef_pin_moved``
                              layers against release 1.2's LEF; outline and
                              pin places against the tall settings
   ``check-handoff``          the tall views against each other and the tall   ``handoff_clock_far``
                              layout, the floorplan's tall pin groups and the
                              integration notes' tall pin table
   ``check-hold-buffers``     hold buffers by class: at most 101 on scan       ``hold_buffers_added``
                              links, 96 at memory inputs and 200 on
                              functional paths
   ``tall-scan-shift``        a pattern through every chain of the tall        ``scan_link_open``
                              routed netlist, against the tall chain list
   ``tall-sim-reset-x``       both resets leave every control output known     ``irq_reset_lost``
                              on the tall routed netlist
   ``tall-equiv``             the tall routed netlist, spare groups left out,  ``port_swap``
                              equal to the patched RTL by the equivalence
                              checker
   =========================  ===============================================  ==========================

Each planted fault of the table is planted by the ``faults`` check of
``signoff/indore_vfe_tall.toml`` in a copy of the tall build, in every
whole sign-off run, and the check must then fail with the message that the
configuration names. ``check-fanout`` also failed for real on the second
attempt of run A2, where one flop drove 25 sinks (Indore-VFE floorplan,
section 10.5), and ``check-clock`` on A2's final layout, whose register
skew at SS was 12.8 ps.

The faults of ``check-hold-buffers``, ``tall-scan-shift``,
``tall-sim-reset-x`` and ``tall-equiv`` were added after run F11 (findings
J3 and Y3, Indore-VFE design review, section 12). ``scan_link_open``
leaves the scan input of chain 3's first flop open, ``irq_reset_lost``
feeds the ``irq`` register its own QN, and ``port_swap`` swaps
``hrdata[0]`` and ``hrdata[1]`` at their port buffers.
``hold_buffers_added`` puts 102 hold buffers ahead of scan inputs, so the
scan-link item fails as an item that is not listed open. Sign-off's
``faults`` check, run alone on the final tall layout, caught all 15 faults
of the configuration, and each check passed on the clean copy (record A2,
section 9). Sign-off's own ``rtl`` check left 593 of its 23,714 compare
points to 20,000 random cycles in run F11, and ``tall-equiv`` proves the
routed netlist equal to the RTL without them.

``check-clock``, ``check-clock-1066`` and ``check-hold-buffers`` fail on
any failed item, except an own target that ``flow/targets_open.tsv`` lists
as open for the layout and check, with its best figure and reason. A
listed item that passes also fails the check, so that the list is kept
current. The list holds one item, the memory-input hold buffers of the
tall layout (134 against 96, finding K4).

``make signoff`` also runs ``make check-manifests`` on the wide builds,
which compares every rebuilt netlist, GDS and SPEF file of releases 2.1 and
2.2 with the manifest of its release, so that a change made for the
derivative in a shared stage cannot alter a released view unseen. It was
seen to fail on ``manifest_view_changed``, which adds one blank to the
``*T_UNIT`` line of a copy of release 2.2's FF SPEF file.

8 Memory derivative
===================

8.1 Sources, bench and netlists
-------------------------------

The memory derivative, mem64 1.0, is release 2.2's function with each sum
bank built from two 256 x 64 halves (Indore-VFE specification, section 7).
Its sources are a copy of their own under ``build/mem64/src``, which
``make mem64-src`` writes from ``rtl/``, ``tb/`` and ``model/``, then
applies ``eco/release_reg.patch`` and puts ``mem64/vfe_sum_bank.sv`` in
place of the bank file. The testbench and the model are therefore release
2.2's patched ones, unchanged, and only the bank file differs from the RTL
of section 6.1. Release 2.2's copy under ``build/eco/src`` is never
written by these rules.

The design files ``mem64/indore_vfe_mem64.json`` and
``mem64/indore_vfe_mem64_1200.json`` list the copy's files and the macros
``fakeram_256x64`` and ``fakeregfile_128x64``. The derivative's sign-off
configurations, ``signoff/indore_vfe_mem64.toml`` at 938 ps and
``signoff/indore_vfe_1200_mem64.toml`` at 833 ps, name them and take the
half-width model from ``signoff/indore_vfe_mem64_common.toml``. Sign-off's
``bench`` therefore runs the 12 runs of the patched testbench, ``test=release``
included, on the derivative's RTL, and its ``gatesim`` repeats them on the
derivative's synthesized and routed netlists. Both configurations also run
sign-off's coverage and mutant checks on the derivative's RTL.
``make mem64-sim-bench`` and ``make mem64-sim-bench-833`` run the same
testbench with the probes of section 1.2 at both periods, and fail when
any of their logs holds a message of the half-width model (section 8.5).

8.2 Write log of the half-width model
-------------------------------------

The testbench times each pass 2 point to its last bank write through the
write log of the sum-bank model (section 1.3), which expects one write per
bank and kept point. The half-width model (``models/fakeram_256x64.sv``)
keeps that log, in the same package (``sum_bank_log``), with the same
meaning. The two halves of a bank share their parent scope, which is the
bank's one name in the log. The first half of a write cycle waits, and the
second logs one entry for the pair at its own edge, so that a small skew
between the halves' clocks is allowed. The model reports the two cases in
which the halves do not write one row together, as the following table
lists. In each it also logs an unknown write, on which the testbench
fails.

.. table:: Messages of the half-width model

   =====================  =================================================================
   Case                   Message
   =====================  =================================================================
   one half alone         ``fakeram_256x64: ERROR sum bank N row R written by HALF alone
                          (SCOPE)``
   halves at two rows     ``fakeram_256x64: ERROR sum bank N rows R1 (HALF) and R2 (HALF)
                          written in one cycle (SCOPE)``
   =====================  =================================================================

A half is taken as written alone when it still waits for its partner at
its own falling edge. Only the first 20 messages of a run are printed.

The model's own test (``tests/mem64_model/mem64_model_tb.sv``) drives
three banks. Bank 0 is an ordinary pair, bank 1 takes its high half's clock
0.12 ns late, and bank 2 carries the instance names of the flat netlist
(``g_bank[2].u_bank.u_macro_low``). Each bank is written with both halves
at one row and read back, a read during a write must return the old row,
and the output must hold while idle. The test then writes bank 0's high
half alone and bank 1's halves at rows 3 and 4. After every cycle it
checks that the log holds exactly the expected entry, with its bank, row,
time and unknown flag.

``make -f tools/sim.mk sim-mem64-model`` runs the test in Verilator and in
the four-state simulator. A run passes only with its pass line and exactly
the two messages of ``tests/mem64_model/expected_messages.txt``, and both
runs must pass. ``sim-mem64-model-broken`` runs the same test on a copy of
the model whose row check is removed, so that halves at two rows are
logged as an ordinary write, and both runs must fail.

8.3 Planted fault of a half's write enable
------------------------------------------

A half whose write enable is held low also fails the testbench on its data,
whatever the model logs, so a fault on data alone cannot show that the log
pairs the halves. The planted fault ``half_write_enable``
(``tests/faults/mem64_half_write.py``) holds ``u_macro_high``'s write
enable low in a copy of the derivative's sources, and ``make
mem64-sim-workload``, the workload run alone, must then fail with the
model's message (``written by u_macro_low alone``). On the faulted copy the
workload run printed
``fakeram_256x64: ERROR sum bank 0 row 7 written by u_macro_low alone``
and failed.
On the good copy the workload run and the random run of seed 1 passed at
both periods, with the tile in 21,528 cycles and a pass 2 latency of 14.

8.4 Checks of the derivative's layout
-------------------------------------

``make signoff-mem64`` runs the following checks on the derivative's
layout (``make mem64-checks``) after its two sign-off configurations.
``make signoff`` runs them beside the checks of the other layouts.
Where a check reads the ``clk_core`` period, it runs at both grades. Each
planted fault is planted by the ``faults`` check of
``signoff/indore_vfe_mem64.toml`` in a copy of the build, in every whole
sign-off run, and the check must then fail with the message that the
configuration names. The faults of the hold-buffer check, the scan shift,
the reset run and the equivalence proof are those of the tall layout
(section 7.3), planted in the derivative's build.

.. table:: Project checks of the memory derivative

   ============================  ===============================================  ==========================
   Check                         What it holds                                    Planted fault
   ============================  ===============================================  ==========================
   ``check-clock``,              insertion (350 ps, and 300 ps at SS), skew       ``clock_sink``
   ``check-clock-1066``          (80 ps, and 12 ps at SS), the schedule of all
                                 twelve memory clock pins and the port
                                 registers, at both grades
   ``check-fanout``              every flop drives at most 24 sinks after         ``fanout_25``
                                 routing
   ``check-slvt``                SLVT share at most 10%                           ``slvt_share``
   ``check-utilization``         core of aspect 1.5 with the long side            ``utilization_low``
                                 east-west, die within the locked 24,004 um2,
                                 start of placement within one point of 54%
   ``check-floorplan``           memories inside the core, each bank's halves     ``memory_turned``,
                                 stacked, apart and turned as the settings say    ``half_shifted``,
                                 (``bank_halves``), every signal pin of every     ``pins_wrong_edge``
                                 half on an M4 track (``bank_pin_tracks``),
                                 banks and channels, pins and chains at
                                 placement
   ``check-chains``              the chains traced through the final DEF          ``chain_split``
   ``check-spares``              every group complete, tied and open, and every   ``spare_channel_group``
                                 cell within 20 um of a group
   ``gds-repeat``                a second GDS merge gives the same file           ``gds_dated``
   ``check-lef``                 names, order, directions, layers and outline     ``lef_pin_moved``
                                 against release 1.2's LEF
   ``check-handoff``             the derivative's views against each other and    ``handoff_clock_far``
                                 its layout, the floorplan's pin groups and the
                                 integration notes' pin table of the derivative
   ``check-hold-buffers``        hold buffers by class: at most 101 on scan       ``hold_buffers_added``
                                 links, 96 at memory inputs and 200 on
                                 functional paths
   ``mem64-scan-shift``          a pattern through every chain of the routed      ``scan_link_open``
                                 netlist, against its chain list
   ``mem64-sim-reset-x``         both resets leave every control output known     ``irq_reset_lost``
                                 on the routed netlist, and the half-width
                                 model prints no message
   ``mem64-sim-bench``,          the patched testbench with its probes on the     ``mem64-model-quiet-broken``
   ``mem64-sim-bench-833``       derivative's RTL at both periods, and the        for the message rule
                                 half-width model prints no message
   ``mem64-equiv``               the routed netlist, spare groups left out,       ``port_swap``
                                 equal to the derivative's RTL by the
                                 equivalence checker
   ``sim-mem64-model``,          the model's test of section 8.2, and its         the broken model
   ``sim-mem64-model-broken``    failure on the broken model
   ``check-bank-copy``           release 2.2's copy of ``vfe_sum_bank.sv``        ``bank_copy_replaced``
                                 equals the one in ``rtl/``
   ``check-constraints-mem64``   the derivative's constraints equal the wide      ``constraints_drift``
                                 macro's but for their title and the memory
                                 cells that take the 10% derate
   ============================  ===============================================  ==========================

``make signoff`` also compares every rebuilt view of releases 2.1 and 2.2
(``make check-manifests``) and of tall 1.0 (``make check-manifest-tall``)
with the manifest of its release, so that neither the derivative's sources
nor a change to a shared stage can alter a released view unseen. ``make
release`` writes only ``handoff/mem64-1.0/MANIFEST``. Since that manifest
was committed (release run V11), ``make signoff`` and ``make
signoff-mem64`` also compare the derivative's rebuilt views with it
(``make check-manifest-mem64``, the same ``scripts/check_manifest.py``,
which fails on a manifest with one changed SHA-256).

CI runs the ``lock``, ``design`` and ``bench`` checks of the 938 ps
configuration, ``make check-bank-copy``, ``make check-constraints-mem64``,
the model's test with its broken copy, the message rule on a log that
holds the model's messages (``make mem64-model-quiet-broken``), ``make
mem64-sim-bench``, and the derivative's flow through detailed placement with its early
checks at both grades and its utilization, floorplan, spare and
equivalence checks.

8.5 Not checked on the derivative
---------------------------------

The pass rule of the project's simulator runs (``tools/sim.mk``) looks
for the testbench's pass and failure lines and for lines that begin with
``ERROR``, while the half-width model's lines begin with its name. The
derivative's own runs therefore add a rule of their own
(``mem64_model_quiet`` in ``flow/mem64.mk``): ``mem64-sim-bench``,
``mem64-sim-bench-833``, ``mem64-sim-reset-x`` and ``mem64-sim-workload``
fail when a log holds a line that begins with ``fakeram_256x64: ERROR``.
``make mem64-model-quiet-broken`` applies the rule to the model test's
expected messages and must see it fail, and the planted fault
``half_write_enable`` fails ``mem64-sim-workload`` through it. The
testbench judges no bank write from a core reset to the next start
(section 1.3), so a write of one half alone in that window fails the
project's runs only through this rule. Sign-off's own ``bench`` and
``gatesim`` checks judge by their own rules, which were not changed.

9 Release 2.3
=============

9.1 Bench of the IRQ_TEST register
----------------------------------

Release 2.3 also keeps ``rtl/``, ``tb/`` and ``model/`` in release 2.1's
form. ``make irq-test-src`` copies them to ``build/irq_test/src`` and
applies ``eco/release_reg.patch`` and then ``eco/irq_test.patch``, and the
design files ``eco/irq_test.json`` and ``eco/irq_test_1200.json`` point both
sign-off configurations of release 2.3 at that copy. The model gains
``IRQ_TEST`` and a MINOR of 3.

The bench holds its own copy of the rules that FORCE changes, so a new run
alone would leave the patched bench failing on the 2.3 RTL. The patch
therefore changes the bench's copy exactly where the function changes, as
follows.

- A bench copy of FORCE (``irq_force``) is set by the transfer task on an
  OKAY word write of ``IRQ_TEST`` and cleared at every reset. It joins every
  place that computes or holds ``irq``: the transfer task's rule at each
  read of ``IRQ_STATUS``, the checks at the end of a tile, after a clear
  and after an abort, ``check_irq_logic``, ``check_irq_registers``, the
  clear and read bursts of ``IRQ_STATUS``, and the monitor that held
  ``irq`` low, which now holds it equal to FORCE.
- 0x028 takes the place of 0x024 in the list of unmapped addresses of
  ``test=ahb``.
- The unmapped loop of ``test=release`` starts at word 10, and ``RELEASE``
  is expected as 0x0000_0203.

``test=irq_test`` runs in the ``ahb`` suite and takes the place of
``test=release`` in the list of runs: it runs its own cases and then those
of ``test=release``, because sign-off allows at most twelve bench runs. Its
own cases are listed in the following table.

.. table:: Cases of test=irq_test

   ========================  ======================================================
   Case                      What is checked
   ========================  ======================================================
   power-up                  ``RELEASE`` read first, as a driver reads it, then
                             ``IRQ_TEST``, both interrupt registers and ``irq``
                             at 0; from here the monitor holds ``irq`` equal to
                             FORCE in every cycle while ``IRQ_ENABLE`` is 0
   FORCE alone               set, written again and cleared: ``irq`` keeps its
                             level in the data phase of the write, takes the new
                             one from the next cycle, and ``IRQ_TEST`` reads back
   bits 31:1                 writes of all ones, 0xFFFF_FFFE, 0x2 and
                             0x8000_0001: bit 0 alone counts, bits 31:1 read 0
   no other register         an image of all mapped words equal with FORCE clear
                             and set; writes of 0 and of all ones to ``RELEASE``,
                             ``VOXELS`` and ``IRQ_STATUS`` leave FORCE
   back to back              one chain of a write of FORCE, reads of
                             ``IRQ_TEST`` and ``IRQ_ENABLE``, a write of 0 and
                             reads of ``IRQ_TEST`` and ``RELEASE``
   ERROR and ignored phases  every other size at 0x024, word and byte accesses at
                             offsets 1 to 3 and a halfword write at 0x026 answer
                             ERROR, and address phases that the register file
                             must not sample change nothing, with writes of 0
                             while FORCE is set and of all ones while it is clear
   unmapped                  words 10 to 63 and the aliases 0x424, 0x824 and
                             0xC24 answer ERROR on read and write
   FORCE and DONE            a tile ends under FORCE with DONE disabled, and DONE
                             is still pending once FORCE is cleared; with DONE
                             enabled, clearing FORCE first or DONE first leaves
                             ``irq`` high
   in a load                 a write of FORCE right behind a start, with
                             LOAD_PENDING set, is OKAY and reads back, and the
                             tile then runs to its end under FORCE
   ``hresetn``               with FORCE set; at the edge after the data phase of
                             a write of FORCE, where ``irq`` is high for one
                             cycle; at the edge that ends the data phase, where
                             the write is lost
   ========================  ======================================================

With both patches, ``make irq-test-sim-bench`` and ``make
irq-test-sim-bench-833`` pass all twelve runs at 0.938 and at 0.833 ns, the
tile in 21,528 cycles with a pass 2 latency of 14, and the same runs pass in
the four-state simulator, run with the 2.3 design file. Release 2.2's bench
fails on the 2.3 RTL in ``test=ahb`` and ``test=release``, because its write
of all ones to 0x024 sets FORCE and ``RELEASE`` reads 0x0000_0203, as the
following lines from its logs show.

::

   FAIL 1833000 ps cycle 1954: write of 0x024 size 2 not answered ERROR
   FAIL 2078000 ps cycle 2215: irq 1 while IRQ_STATUS reads 0x0 with IRQ_ENABLE 0x0
   FAIL 43000 ps cycle 46: RELEASE after power-up: 0x020 reads 0x00000203, expected 0x00000202

The 2.3 bench fails on release 2.2's RTL in ``test=release`` and
``test=irq_test``, whose first failures are ``RELEASE`` read as 0x0000_0202
and a read of 0x024 answered ERROR.

Sign-off's ``bench`` and ``gatesim`` run the patched bench on the 2.3 RTL,
its synthesis and the routed netlist of release 2.3 in both
configurations. CI runs ``make irq-test-src``, the ``lock``, ``design`` and
``bench`` checks of the 938 ps configuration and ``make irq-test-compare``.

9.2 Mutants of the new logic
----------------------------

The 40 hand-made mutants of ``tests/mutants/irq_test.tsv`` change the new
and changed lines of the register file one at a time. They hold the shared
decode of words 8 and 9 stuck or inverted, narrow it to one word, widen it
to four or change a bit of it, move ``IRQ_TEST`` to word 8 or 11, break the
write enable, data, hold, reset and flop of FORCE, drop, delay or replace
the OR into ``irq`` (AND, XOR, or FORCE gating the enables), break the read
of FORCE into ``hrdata``, and change single bits of the ``RELEASE`` value.
``make irq-test-mutants`` runs them with the runner of section 7.2 through
the bench entries of the patched design until one fails. The unchanged copy
passed every run, and all 40 mutants were killed. A design file that holds
``test=irq_test`` alone also killed all 40.

9.3 Checks of the ECO layout
----------------------------

``make signoff`` runs the following checks on the 2.3 layout after both of
its sign-off configurations, besides the checks of release 2.0 (section
5.5), which run on it under ``irq-test-`` names (``check-clock``,
``check-clock-1066``, ``check-fanout``, ``check-slvt``, ``gds-repeat``,
``check-lef``, which also holds the LEF byte for byte to 2.2's, and
``check-handoff``). Each planted fault is planted by the
``faults`` check of ``signoff/indore_vfe_irq_test.toml`` in a copy of the
2.3 build, in every whole sign-off run, and the check must then fail with
the message that the configuration names.

.. table:: Project checks of release 2.3

   ===============================  ===============================================  ==============================
   Check                            What it holds                                    Planted fault
   ===============================  ===============================================  ==============================
   ``irq-test-src``                 the 2.3 patch applies exactly after release      ``irq_test_patch_stale``
                                    2.2's
   ``irq-test-compare``             the 2.3 synthesis differs from 2.2's only at     ``irq_test_point_uncut``
                                    the 74 points of ``eco/irq_test.points`` (five
                                    of ``IRQ_TEST``, 69 clock gates of the mend);
                                    the second comparison with those points cut is
                                    equal
   ``irq-test-base``                the rebuilt views of release 2.2 equal           a changed SHA-256
                                    ``handoff/2.2/MANIFEST`` before the 2.3 stage    (section 8.4)
                                    reads them
   ``irq-test-check-masks``         only M1 to M4 and V1 to V3 differ from 2.2's     ``irq_test_mask_device_layer``
                                    GDS
   ``irq-test-check-spares``        against 2.2's DEF with the 2.3 table: every      ``irq_test_spare_unlisted``,
                                    changed spare in the table and wired as it       ``spare_clock_untied``,
                                    says, the flop clocked as its row gives and      ``spare_flop_row_short``
                                    every other spare flop's clock on its tie,
                                    other spares tied with open outputs
   ``irq-test-check-spares-2.1``    the same against 2.1's DEF with both tables      as above
   ``irq-test-chains``              the chain list written from the final DEF,       ``scan_spare_open``
                                    every chain traced from ``scan_out`` back to     (``irq-test-chain-list``)
                                    ``scan_in``, with its polarity
   ``irq-test-check-chains``        the chains traced through the final DEF          ``scan_spare_bypassed``,
                                    against that list, the used spare flop counted   ``scan_spare_unstitched``
                                    as an ordinary flop
   ``irq-test-scan-shift``          a pattern through every chain of the routed      ``scan_polarity_flipped``
                                    netlist against the list's length, ends and
                                    polarity
   ``irq-test-sim-reset-x``         both resets leave every control output known     ``irq_force_reset_lost``
                                    on the routed netlist
   ``irq-test-equiv``               the routed netlist, with the spares of both      ``irq_test_spare_loaded``
                                    tables kept and the flop named as its
                                    register, equal to the twice-patched RTL
   ``irq-test-hclk-band``           ``hclk`` insertion and register skew within      trial E3c (record E3,
                                    2 ps of 2.2's at every corner, and the flop      section 3)
                                    within its leaf's spread (own target, listed
                                    open)
   ``irq-test-clock-band``          every ``clk_core`` figure of ``check-clock``     an open list holding two
                                    equal to 2.2's at both grades, the listed open   items that passed
                                    items aside
   ``irq-test-slack-band``          ``clk_core`` slack at every mode and corner
                                    within 3 ps of 2.2's sign-off runs
   ``irq-test-paths``               setup of ``hrdata[0]`` and of the D pins of
                                    the ``irq`` register and the flop at least
                                    +50 ps at SS at both grades
   ``irq-test-drc-windows``         every 10 um window with a changed shape drawn
                                    by a DRC run (seeds 0, 8 and 9)
   ``irq-test-mutants``             section 9.2                                      the runner's bad list
                                                                                     (section 7.2)
   ===============================  ===============================================  ==============================

The planted faults of the table are described in the following table.

.. table:: Planted faults of release 2.3

   ===============================  ==================================================================
   Fault                            What it plants
   ===============================  ==================================================================
   ``irq_test_patch_stale``         a line of ``rtl/`` inside the 2.3 patch's context changed, so
                                    release 2.2's patch applies and the 2.3 patch does not
   ``irq_test_point_uncut``         ``hrdata[0]`` taken out of ``eco/irq_test.points``
   ``irq_test_mask_device_layer``   an Active shape in the top cell of the 2.3 GDS
   ``irq_test_spare_unlisted``      the input of ``spare_3_1_buf0``, which no row names, on
                                    ``eco_irq_force``
   ``irq_test_spare_loaded``        the row of ``spare_4_1_oai0``, which drives ``hrdata[0]``'s port
                                    buffer, taken out of the table, so the equivalence copy sees an
                                    unused spare with a load
   ``irq_force_reset_lost``         the flop takes its own QN as D, so no reset reaches FORCE
   ``scan_spare_bypassed``          the flop after the spare takes its scan input from the old link
                                    again, so the chain runs past the spare
   ``scan_spare_unstitched``        a second SDFH row in the table for a spare flop that the layout
                                    leaves on its tie
   ``scan_spare_open``              the spare's SI taken off its net, so chain 6 no longer joins its
                                    ports
   ``scan_polarity_flipped``        the polarity of chain 6 flipped in the chain list, as a list
                                    copied from release 2.2 would give it
   ``spare_clock_untied``           the clock of a spare flop that no row names moved from its tie to
                                    the flop's clock net
   ``spare_flop_row_short``         the SI and SE nets dropped from the table's SDFH row
   ===============================  ==================================================================

Release 2.3 is the first change that uses a spare flop, and the project's
scan and spare checks had been written for spares that stay off the chains.
They were changed as follows. The chain trace of
``scripts/check_floorplan.py`` follows the SI pin of a spare that a spare
row of a table names, and its count of scan flops subtracts only the spare
flops that no table uses. The ECO writes its own chain list from its final
DEF (``scripts/chain_list.py``), where release 2.2 read release 2.1's. It
traces each chain back from ``scan_out`` to ``scan_in``, counts a used spare
as an ordinary flop, and refuses a chain that passes a spare that no table
uses, that does not reach its ports, or whose length differs from release
2.1's list by more than the flops that the tables add. Its sixth column
gives the polarity of each ``scan_out`` from the QN links and inverters
along the chain, and the scan shift (``tests/scan_shift/scan_shift.py``)
compares the polarity that it measures with that column. The table rule of
``scripts/check_spares.py`` takes a row of the SDFH kind, which must give
every pin of the flop, clock and scan pins included, and its new item
``spare_clocks`` requires the clock of every spare flop on its group's tie
unless a row places it. The ECO stage (``flow/eco_spares.tcl``) knows the
SDFH kind as well.

The chain list of the 2.3 layout is given in the following table, with
release 2.2's lengths and the polarities that its scan shift measured. The
first and last flop of every chain are release 2.2's.

.. table:: Chain list of release 2.3

   =====  ========  ======  ========  ====================
   Chain  Clock     Length  Polarity  Release 2.2
   =====  ========  ======  ========  ====================
   0      clk_core  947     inverted  the same
   1      clk_core  948     inverted  the same
   2      clk_core  948     true      the same
   3      clk_core  948     inverted  the same
   4      clk_core  948     true      the same
   5      clk_core  948     true      the same
   6      hclk      939     inverted  938 flops, true
   7      hclk      939     true      the same
   =====  ========  ======  ========  ====================

Release 2.1's and 2.2's spare and chain checks give byte-identical results
with the changed scripts (``check-spares`` and ``check-chains`` on release
2.1's layout, ``eco-check-spares`` and ``eco-check-chains`` on release
2.2's). On the final 2.3 layout the chain check stitched all 7,565 scan
flops with 68 spare flops apart, and the spare checks found the 40 nets
that the 2.3 table touches against release 2.2's layout and the 75 that
both tables touch against release 2.1's (36 and 73 before the mend joined
the table). ``irq-test-hclk-band`` and
``irq-test-clock-band`` pass with only the items missed that
``flow/targets_open.tsv`` lists open for the 2.3 layout: the flop's arrival
beyond its leaf's spread at every corner, and one ``clk_core`` figure
0.1 ps off release 2.2's.

10 Write-in-reset mend
======================

10.1 Bench check
----------------

A configuration write whose data phase ends on an ``hclk`` edge at which
``hresetn`` is low must leave its word unchanged (Indore-VFE specification,
section 2.3). The RTL of every release up to 2.2 loaded the word, because
its write strobe ``write_done`` has no ``hresetn`` term and the words have
no reset, and the bench never cut a configuration write. The mend and its
check stand in ``eco/write_reset.patch``: ``write_done`` gains ``~reset``,
and the bench gains the task ``write_under_reset``, which ``test=resets``
calls at its end for FBIAS[2] (0x208) and FWEIGHT[6] (0x118). The task
writes the tile's configuration set, reads the word, samples a write
address phase of the word, drives the inverted value in the data phase and
drops ``hresetn`` in it (``ahb_reset``, four edges), requires the data phase
to complete OKAY, then reads the word back, expects the old value and runs
the tile, whose beats the bench compares with the model's for that set. The
bench's copy of the configuration never takes the cut value.

The patch applies after ``eco/release_reg.patch`` (the copies
``build/tall_mend/src`` and ``build/mem64_mend/src`` of the derivatives,
made by ``make tall-mend-src`` and ``make mem64-mend-src``, with the design
files ``eco/write_reset_tall.json`` and ``eco/write_reset_mem64.json``) and
after ``eco/irq_test.patch`` (release 2.3's copy). Without the RTL line the
check fails in ``test=resets`` with 24 failures, at both periods and at
``COLUMNS`` = 4 and 2, on release 2.2's and release 2.3's function. The
first lines are these.

::

   FAIL 7413000 ps cycle 7903: indore_vfe_tb.dut.u_register_file.g_fbias[2].u_clock_gate.u_cell.u_gate_probe passed the edge after cycle 2963, which it must hold
   FAIL 7425000 ps cycle 7916: 0x208 after a write cut by hresetn: 0x208 reads 0xfffff392, expected 0x00000c6d
   FAIL 7697000 ps cycle 8206: beat 0: voxel 10 last 0 data 2e3e781c0c002a290048000000003e46, expected voxel 10 last 0 data 2e3e781c0c002a290048000000603e46

The read-back and beat failures come from the check itself, and the probe
line from the clock-gate probes that only the project's simulator runs
bind. With the line, every run of both design files passes. Those runs were
made in a scratch copy of the two source trees while the check was
written. The runs that make repeats are the mutants of section 10.2, whose
``reset_term_dropped`` is the RTL line taken out, and sign-off's ``bench``
and ``gatesim`` of the 2.3, tall and mem64 configurations, whose
``test=resets`` run holds the check.

10.2 Mutants of the mend
------------------------

``tests/mutants/write_reset.tsv`` holds three mutants of the mended line:
the ``~reset`` term dropped, replaced by the registered reset
``host_in_reset`` (one cycle late), and moved under the stall term. ``make
tall-mend-mutants`` runs them through the bench entries of the tall design
file until one fails, and the same three rows close
``tests/mutants/irq_test.tsv`` for release 2.3 (``make irq-test-mutants``).
The unchanged copy passed all twelve runs, and the bench killed all three
mutants in ``test=resets``, the run that holds the check (``make
tall-mend-mutants`` in the work tree of commit 817961d).

10.3 Checks of the mended layouts
---------------------------------

Release 2.3 carries the mend in its own gate patch (record E4), so the
checks of section 9.3 cover it, with ``eco/irq_test.points`` now naming the
69 configuration clock gates beside the five points of ``IRQ_TEST``. Tall
1.1 and mem64 1.1 are metal-only changes of tall 1.0 and mem64 1.0, made by
``flow/mend.mk`` with release 2.2's stages, and ``make signoff`` runs the
following checks on each (``make tall-mend-checks``, ``make
mem64-mend-checks``) beside the checks of its base layout, which section
7.3 and section 8 list and whose planted faults still run.

.. table:: Checks of tall 1.1 and mem64 1.1

   ========================  ==========================================================
   Check                     What it holds
   ========================  ==========================================================
   ``mend-src``              the mend applies exactly to the base layout's copy of the
                             sources
   ``mend-compare``          the mended synthesis differs from the base layout's
                             exactly at the 69 points of ``eco/write_reset.points``,
                             and the second comparison with them cut is equal
   ``mend-base``             the rebuilt base layout's views equal its release's
                             manifest before the stage reads them
   ``mend-check-masks``      only M1 to M4 and V1 to V3 differ from the base GDS
   ``mend-check-spares``     against the base DEF with the layout's table: the used
                             spare wired as its row says, every other spare tied with
                             open outputs
   ``mend-check-clock``,     check-clock at both grades, and every ``clk_core`` figure
   ``mend-clock-band``       within 1 ps of the base layout's
   ``mend-check-fanout``,    fanout, SLVT share and chains of the mended layout
   ``mend-check-slvt``,
   ``mend-check-chains``
   ``mend-check-lef``        the abstract passes ``check-lef`` and equals the base
                             release's byte for byte
   ``mend-gds-repeat``,      a second GDS merge gives the same file; the views agree
   ``mend-check-handoff``    with the layout
   ``mend-equiv``            the routed netlist, the used spare kept, equal to the
                             mended RTL
   ``mend-scan-shift``,      every chain shifts; both resets leave every control output
   ``mend-sim-reset-x``      known on the routed netlist
   ``mend-drc-windows``      every window with a changed shape drawn by the layout's
                             sign-off DRC runs
   ========================  ==========================================================

No fault is planted for these checks in the derivatives' configurations:
they are the scripts of release 2.2's and 2.3's ECO checks, whose planted
faults run in ``signoff/indore_vfe_eco.toml`` and
``signoff/indore_vfe_irq_test.toml``.

11 Not checked
==============

The clock gates and the ``IRQ_STATUS`` rule are checked only in the
project's own simulator runs, and so only in the RTL.
The sum-bank write data is not compared point by point, and the timing of the
pass 3 bank reads is not measured. The specification does not say whether the
tile of a start still runs when ``hresetn`` withdraws its load request before
the core acknowledges it, so ``test=sweep_ahb`` accepts both outcomes.
