<!-- ======================================================================= -->
<!-- README.md: Indore-VFE block overview and status                          -->
<!-- ======================================================================= -->

# Indore-VFE

Indore-VFE is the attention-pooled voxel feature encoder of a lidar perception
SoC. It takes a tile of up to 256 voxels in three passes: pass 1 finds each
voxel's largest attention logit, pass 2 accumulates the points' features
weighted by exp(logit - maximum), and pass 3 sends each voxel's normalized
16-channel INT8 vector. It is one flat ASAP7 hard macro at 1.066 GHz, with
about 44,000 placed cells and six SRAM macros, a 64-bit point stream in, a
128-bit feature stream out and an AHB-Lite register file.

![Layout of indore_vfe](doc/layout.png)

The picture shows the final layout of run F3 (`make picture`, reduced): the sum banks
and voxel tables along the north edge, the matrix array in the west and the
normalizer in the south east, under the M9 straps.

## Targets and results

The figures come from run F3, `make signoff` from a clean checkout of commit
f8b5716: the whole sign-off run and the project checks after it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Specification | Measured | Check |
|---|---|---|---|
| `clk_core` setup at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 938 ps | +31.2 ps slack | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +20.6 ps (FF), +44.8 ps (SS) | sign-off `slack` |
| `hclk`, and scan shift at 100 MHz | 2.5 ns, 10 ns | met; shift setup +602 ps | sign-off `slack` |
| port budgets (points 420 ps, features 375 ps, AHB 1.25 ns, irq 1.0 ns) | as written | met, port registers within 7.9 ps of the mean arrival | sign-off `sdc`, `clocks` |
| `clk_core` insertion delay from the pin | at most 350 ps | 261.7 ps (SS), 198.2 (TT), 163.9 (FF) | `make check-clock` |
| `clk_core` skew | at most 80 ps | 9.9 ps (SS), 11.0 (TT), 11.8 (FF) | `make check-clock` |
| tile of 4,096 points at four columns | at most 21,600 cycles | 21,528 cycles | bench, `test=workload` |
| pass 2 latency, fixed | at most 18 cycles | 14 in every run, spread 0 | bench, every run |
| datapath flop fanout after routing | at most 24 sinks | 23 | `make check-fanout` |
| SLVT share | at most 25% of cells | 7.4% | `make check-slvt` |
| outline | 3:2 at 54% starting utilization | core 184.032 x 123.120 um, 54.43% at the start | `make check-utilization` |
| layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing` |
| static IR drop, 4.0 and 2.0 mW per macro | at most 3% | 2.14% (VDD, estimate) | sign-off `ir` |
| size | about 50,000 placed cells | 44,184 placed, 37,212 synthesized | sign-off `placement`, `size` |
| DRC and LVS | clean | 0 violations, LVS clean | sign-off `drc`, `lvs` |
| full scan | every flop | 8 chains, 7,796 flops, flushed | `make scan-shift` |

## Status

The block is signed off: in run F3 the whole sign-off run gives SIGNOFF PASS
(28 checks passed; antenna, frozen, rebuilt, levels, faults and record not
applicable), and every project check passes. Only SIGNOFF PASS of the
`signoff` command counts as signed off. No item is pending, so the project has no `signoff/pending` list.

Notes that limit the figures:

- The DRC check runs on 50 of the die's 247 windows of 10 um, which the
  sign-off command draws.
- The memories have a typical timing view only (derated by 10%) and no
  layout, so power and IR drop rest on the specified macro powers and are
  estimates.
- The placed cell count is 44,184 against the planned 50,000, with four
  feature columns, the largest count that the specification accepts.
- Five mutants survive that no value the specification defines can show,
  and one sequencer branch is not reachable within it
  ([doc/verification.rst](doc/verification.rst), section 3).
- The rule that a set wins over a clear in IRQ_STATUS, and an `hresetn`
  inside the data phase of a start write, are not tested.
- The Liberty views leave out the crossings' exceptions, and the LEF marks
  both clocks as signal pins ([doc/integration.rst](doc/integration.rst)).
- The clock trunk uses 0.16 um wires, the next width that the kit allows
  on M6 and M7, because it has no double-width rule there.

## RTL freeze

The RTL is frozen at commit 9d7816d (`rtl/` has not changed since). The
outline was derived again from that netlist at 54% starting utilization as a
3:2 rectangle and is fixed in `flow/config.tcl`: core 184.032 x 123.120 um
(22,658.0 um2), die 188.352 x 127.440 um (24,003.6 um2). The derivation is in
[doc/floorplan.rst](doc/floorplan.rst), section 1. Any later RTL change must
cite the report, review finding or failing test that requires it.

## Building

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Python 3.11 and GNU make, and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make` | synthesis through global placement, with the placement checks (`ci-flow`) |
| `make final gds picture` | clock tree, routing, fill, final DEF, GDS and picture |
| `make handoff` | GDS, LEF, Liberty, routed netlist, SPEF and SDC for integration |
| `make signoff` | every result rebuilt from the checkout, the whole sign-off run and the project's own checks |
| `bash .ci/run` | the checks of every landing |

Build products go to `build/`. A stage is redone when the content of its
inputs changes.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, schedule, resets, errors |
| [doc/interface.rst](doc/interface.rst) | ports, AHB-Lite rules and register map |
| [doc/integration.rst](doc/integration.rst) | hand-off views and rules for the neighbours |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid, clock tree and scan |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their covering tests |
| [doc/verification.rst](doc/verification.rst) | testbench runs, project checks, mutants and coverage |
| [runs/runs.rst](runs/runs.rst) | table of runs and their records |
