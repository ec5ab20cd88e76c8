<!-- ======================================================================= -->
<!-- README.md: Indore-VFE block overview and status                          -->
<!-- ======================================================================= -->

# Indore-VFE

Indore-VFE is the attention-pooled voxel feature encoder of a lidar perception
SoC. It takes a tile of up to 256 voxels in three passes: pass 1 finds each
voxel's largest attention logit, pass 2 accumulates the points' features
weighted by exp(logit - maximum), and pass 3 sends each voxel's normalized
16-channel INT8 vector. It is one flat ASAP7 hard macro with about 42,400
placed cells and six SRAM macros, a 64-bit point stream in, a 128-bit
feature stream out and an AHB-Lite register file with its interrupt.

Release 2.1 signs off one layout at two speed grades of `clk_core`:
1.066 GHz (938 ps, configuration `signoff/indore_vfe.toml`) and 1.2 GHz
(833 ps, `signoff/indore_vfe_1200.toml`), so that one macro serves SoCs
whose LPDDR5X-9600 PHY runs at 1.2 GHz and needs no crossing on the point
stream. Its function, register map and cycle behaviour at the ports are
release 2.0's, with the RTL unchanged, and its pins, pin order and outline
are release 1.2's, so the SoC floorplan does not change. Release 2.1 is a
new base for metal-only changes: 69 groups of spare cells stand within
20 um of every cell, and it takes back the clock insertion and the hold
buffers that release 2.0 gave away.

<img src="doc/layout.png" alt="Final layout of indore_vfe" width="320"> <img src="doc/layout_units.png" alt="Cells of indore_vfe by unit" width="320">

Left, the final layout of release 2.1, run F9 (`make picture`, reduced by
`make doc-picture`): the sum banks and voxel tables along the north edge,
under the M9 straps. Right, the same layout with the power grid hidden and
the cells coloured by unit (`make picture-units`), each spare group framed
in lime: points enter the ingress
in the west, the matrix array fills the west half beside the voxel tables
with the register file below it, the accumulate and the normalizer's bank
reads sit in the channels between the banks, and the normalizer fills the
south east beside the feature pins. The spare groups stand on a 16 um grid
and in a column down each corridor between the memories.

## Targets and results

The figures come from run F9, `make record` from a clean checkout of commit
5643829: the layout rebuilt from synthesis, signed off in both
configurations, and the project checks (see [runs/runs.rst](runs/runs.rst)).
Release 2.0's figures (run F8) stand beside them in record
[runs/N10_release_2.1.rst](runs/N10_release_2.1.rst).

| Target | Specification | 1.066 GHz | 1.2 GHz | Check |
|---|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 938 ps, 833 ps | +124.3 ps slack | +19.3 ps slack | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +11.9 ps (FF), +30.9 ps (SS) | the same | sign-off `slack` |
| `hclk`, and scan shift at 100 MHz | 2.5 ns, 10 ns | met; shift setup +413.2 ps, hold +11.9 ps | met; shift setup +308.2 ps (the crossings' 833 ps bound), hold +11.9 ps | sign-off `slack` |
| port budgets: points, features (AHB 1.25 ns, irq 1.0 ns at both) | 420 and 375 ps; 373 and 333 ps | met | met | sign-off `sdc`, `clocks` |
| port registers from the mean clock arrival | 5% of the period or 30 ps | within 6.2 ps | the same | `make check-clock`, `make check-clock-1066` |
| `clk_core` insertion delay from the pin | at most 350 ps; own target 300 ps at SS | 277.1 ps (SS), 211.0 (TT), 173.5 (FF) | the same | `make check-clock` |
| `clk_core` skew, registers | at most 80 ps; own target 12 ps at SS | 11.3 ps (SS), 11.8 (TT), 12.3 (FF) | the same | `make check-clock` |
| memory clock pins before the register mean | 30 +-10 ps at SS; 0 to 40 ps at TT; at least 15 ps at FF | 31.8 to 34.2 ps (SS), 23.7 to 28.3 (TT), 19.2 to 25.0 (FF) | the same | `make check-clock` |
| spare cells | a complete group within 20 um of every cell | 69 groups of 14 cells, farthest cell 18.06 um | the same | `make check-spares` |
| tile of 4,096 points at four columns | at most 21,600 cycles | 21,528 cycles | 21,528 cycles | bench, `test=workload` |
| pass 2 latency of every kept point, fixed | at most 18 cycles | 14 for every point (spread 0); 18 at COLUMNS = 2 | the same | bench, goal `pass2_latency_point_spread`; `make sim-c2` |
| core reset in the cycle after the last beat | ABORT at any clock ratio | `test=resets`, `test=sweep_core` pass | pass | `make sim-bench`, `make sim-bench-833`, bench of both configurations |
| datapath flop fanout after routing | at most 24 sinks | 22 | the same | `make check-fanout` |
| SLVT share | at most 25% of cells | 13.5% (2.0: 9.3%) | the same | `make check-slvt` |
| outline, pins and pin order | release 1.2's; start of placement at most 55% | LEF equal to 2.0's and to 1.2's pins, order, layers and outline; 54.86% at the start (2.0: 54.50%) | the same | `make check-lef`, `make check-utilization` |
| die area | at most 24,004 um2 | 24,003.6 um2 | the same | goal `die_area_um2` |
| layers | signals M1 to M7, power M8 and M9 | met | met | sign-off `routing` |
| static IR drop, macro powers 4.0 and 2.0 mW (4.5 and 2.25 mW at 1.2 GHz) | at most 3% | 2.14% (VDD, estimate) | 2.40% (VDD, estimate) | sign-off `ir` |
| power at TT (estimate) | none | 55.3 mW | 62.0 mW | sign-off `power` |
| size | about 44,000 placed cells (limit 88,000) | 42,414 placed, 966 of them spare; 37,311 synthesized (sign-off's `synth_cells`) | the same | sign-off `placement`, `size` |
| hold buffers by class (own targets) | scan links at most 101, memory inputs 96, functional 200 | 40, 2 and 191; 233 in all (2.0: 462, 96, 200) | the same | `scripts/count_hold_buffers.tcl`, record [runs/N7_scan_hold.rst](runs/N7_scan_hold.rst) |
| clock gating | specification section 2.5 | 92 gates; each gate checked every cycle | the same | probes of `make sim-bench`, `make sim-bench-833` |
| DRC and LVS | clean | 0 violations, LVS clean | the same | sign-off `drc`, `lvs` |
| full scan | every flop | 8 chains, 7,564 flops, ordered by a walk of the clock tree, flushed; 69 spare flops apart | the same | `make scan-shift`, `make check-chains` |

## Status

Release 2.1 is signed off at both grades. Run F9, `make record` on a clean
checkout of 5643829, built the one layout from synthesis and gave SIGNOFF
PASS with `signoff/indore_vfe.toml` (1.066 GHz, 30 checks, planted faults
13 of 13) and with `signoff/indore_vfe_1200.toml` (1.2 GHz, 29 checks), and
every project check passed, the spare check among them. Release 2.1 is
commit 58d262a, made by run V7, `make release` on a clean checkout of it:
SIGNOFF PASS at 1.066 GHz (31 checks, the record 20 of 20 against F9,
thirteen planted faults caught) and at 1.2 GHz (30 checks, the record 20 of
20), and every project check and the hand-off check passed, with F9's
layout and views ([doc/release.rst](doc/release.rst)).
Only SIGNOFF PASS of the `signoff` command counts as signed off. No item is
pending, so the project has no `signoff/pending` list.

What changed for 2.1, with the review findings W1 to W3 and T1 to T7 in
[doc/design_review.rst](doc/design_review.rst), section 9:

- A new layout stage places 69 spare groups (two INVx2, two NAND2, two
  NOR2, AOI22, OAI22, XOR2, BUFx4, a scan flop and three ties, all LVT)
  fixed and dont_touch before global placement, on a 16 um grid and down
  the centre of each corridor between the memories. Every input is tied
  low, the flop's clock included, and every output is open. The scan
  stages, the chain checks and CI's equivalence copy leave them out, and
  `make check-spares` holds their make-up, ties, open outputs and reach,
  with a planted fault (record [runs/N8_spare_cells.rst](runs/N8_spare_cells.rst);
  [doc/floorplan.rst](doc/floorplan.rst) section 9;
  [doc/integration.rst](doc/integration.rst) section 10 lists the groups
  and how a metal-only change uses one).
- The register tree is built without the memory clock pins, which hang on
  four chains of their own from the clock tap, and each clock gate moves
  to the centre of its registers first. The insertion falls from 328.5 to
  277.1 ps at SS (record [runs/N9_memory_clock_branch.rst](runs/N9_memory_clock_branch.rst)).
- The scan chains follow a depth-first walk of the built tree, and hold
  repair may use the kit's delay cells. The hold buffers fall from 758 to
  233 (record [runs/N7_scan_hold.rst](runs/N7_scan_hold.rst)).
- The floorplan check measures the core to the top of its last row and
  compares it with the frozen size, with a planted fault one row short.

Earlier releases are rebuilt by `make release` on a clean checkout of
their commits: release 2.0 is 7435d6b (the same RTL, without spare cells),
release 1.2 is 2afdb58 (the DROP interrupt as an ECO on 1.1's layout, the
last release to run the ECO stages, which stay in `flow/eco.mk`,
`flow/eco_patch.tcl` and `flow/eco_route.tcl`), release 1.1 is 14f5693 and
release 1.0 is 7fe3cfb. Release 1.0's flow still wrote the merge dates into
the GDS, so a rebuilt GDS has another SHA-256 than its manifest.

Open items and notes that limit the figures:

- The SLVT share rose from 9.3% to 13.5% (limit 25%). The setup repairs
  behind the new tree size the whole block once any endpoint fails, and
  the scan-order stage and global routing each found such endpoints
  (record N10). Leakage at TT rose by 0.02 mW.
- The register skew of 11.3 ps at SS leaves 0.7 ps to its own target, and
  a change of placement moved it by a few picoseconds in the trials (12.9 ps
  with the clock gates where the placer left them).
- The functional hold buffers (191) are mostly input-port hold, whose
  minimum input delay of 0 ps refers to the registers' mean arrival; 28 lie
  on the transfers from the shadow registers to the matrix columns.
- The spare check's planted fault fails by a small margin: without the
  group nearest the mouth of bank channel 2-3, the farthest cell lies
  21.73 um from a group. No metal-only change has been routed to a spare
  yet.
- The minimum core reset of 16 cycles rests on analysis: the bench passes
  with 12 and with 9 cycles as well, so no run bounds it.
- The RTL needs no forwarding of two writes in flight (no voxel-table read
  moved by more than one cycle); the generated patterns A B A and A A A
  catch such a hazard only in mutants
  ([doc/verification.rst](doc/verification.rst), section 5).
- Five mutants survive, as in release 1.2: two (the return gate and the
  column clock) are caught by the clock-gate probes of the project's
  simulator runs, which the sign-off bench cannot hold because its design
  check refuses a bind, and three show only at COLUMNS = 2 or on outputs
  while their valid is low. One sequencer branch is not reachable within
  the specification ([doc/verification.rst](doc/verification.rst),
  section 3).
- Findings G1 and G2 of the release 1.2 reading (a slack band below 0 and
  the second comparison of `make eco-compare` seen to fail only by hand)
  apply to the next ECO; release 2.1 has none.
- The placement check missed the timer's singular message for one
  unconstrained endpoint until release 2.1. It now reads the endpoint list
  itself and lets pass the reset synchronizer's first stage, which only a
  `set_max_delay` from `rst_core_n` times.
- The DRC check runs on 50 of the die's 247 windows of 10 um, which the
  sign-off command draws.
- The memories have a typical timing view only (derated by 10%) and no
  layout, so power and IR drop rest on the specified macro powers and are
  estimates; at 1.2 GHz those powers are scaled with the clock.
- The Liberty views leave out the crossings' exceptions
  ([doc/integration.rst](doc/integration.rst), section 5.3).
- The clock trunk uses 0.16 um wires, the next width that the kit allows
  on M6 and M7, because it has no double-width rule there.

## RTL freeze

The RTL of releases 2.0 and 2.1 is frozen at commit ad04298. The outline was derived
from release 1.0's frozen netlist (commit 9d7816d) at 54% starting
utilization as a 3:2 rectangle and is fixed in `flow/config.tcl`: core
184.032 x 123.120 um (22,658.0 um2), die 188.352 x 127.440 um (24,003.6
um2). The derivation is in [doc/floorplan.rst](doc/floorplan.rst), section
1. Any later RTL change must cite the report, review finding or failing
test that requires it.

## Building

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
ImageMagick (`make doc-picture` only), Verilator, Python 3.11 and GNU make,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make` | synthesis through global placement, with the placement checks (`ci-flow`) |
| `make final gds picture` | clock tree, routing, fill, final DEF, GDS and picture |
| `make handoff` | GDS, LEF, Liberty, routed netlist, SPEF and the SDC of both grades, then `check-handoff` |
| `make signoff` | every result rebuilt from the checkout, signed off in both configurations against the committed record, and the project's own checks |
| `make record` | as `make signoff`, and rewrites `runs/signoff.csv` for a commit |
| `make release` | as `make signoff` with the release bars, the hand-off check and `handoff/MANIFEST` |
| `make early`, `make early-1200` | sign-off's early checks of the placed layout in each configuration |
| `make check-clock`, `make check-clock-1066` | clock figures with the constraints of each grade |
| `make check-lef` | the abstract against release 1.2's (`handoff/reference/indore_vfe_1.2.lef`) |
| `make endpoint-count ENDPOINT_FLOW=...` | failing endpoints of a final layout at 833 ps, by class (record N1) |
| `make paths gated-flops picture-units` | worst paths and hold buffers at 833 ps, gated flops, picture by unit |
| `make hold-diagnosis`, `make hold-correlation HOLD_RUN=...` | hold before repair (record H1), the flow's hold slack against sign-off's (record H2) |
| `make check-chains gds-repeat` | the chains traced through the final DEF; a second GDS merge compared with the first |
| `make check-spares`, `make spare-table` | spare groups of the final layout checked; their table written into the integration notes |
| `make memory-hold HOLD_SIGNOFF=...` | hold buffers at the memory inputs by endpoint and cause (record N7) |
| `make ECO_NAME=NAME eco` | an ECO on the final database, as `flow/eco.mk` describes |
| `bash .ci/run` | the checks of every landing |

Build products go to `build/`. A stage is redone when the content of its
inputs changes. The flow closes at the grade that `flow/config.tcl` names
(1.2 GHz); `SPEED_GRADE=1066` in the environment times a script at the
other grade.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, schedule, resets, errors |
| [doc/interface.rst](doc/interface.rst) | ports, AHB-Lite rules, register map, reset window |
| [doc/integration.rst](doc/integration.rst) | hand-off views, which grade takes which SDC, pins, timing, power, scan and rules for the neighbours |
| [doc/release.rst](doc/release.rst) | releases 2.1, 2.0, 1.2, 1.1 and 1.0: commits, runs, views, checksums and changes |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid, clock tree and scan |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench runs, project checks, mutants and coverage |
| [runs/runs.rst](runs/runs.rst) | table of runs and their records |
