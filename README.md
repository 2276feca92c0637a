# Clevedon-VMAC

Clevedon-VMAC is the complex multiply-accumulate array of one vector signal processor in a massive-MIMO
baseband SoC. Four lanes each multiply one complex FP16 sample per cycle by a complex FP16 coefficient from
their own SRAM and add the exact product into one of 12 accumulator contexts (100-bit two's complement per
component). A readout partition sums a context over the four lanes exactly, rounds it once to complex FP32
and queues it on the result stream. The block is implemented in ASAP7 at 983.04 MHz (1017.25 ps) at the SS
corner (0.63 V, 100 C), as a strip of four lane partitions and a readout partition under a top level, with
13 SRAMs. It ships in two revisions: the base, and the ECO revision, which adds the specification's two
late changes (blanked samples, guard overflow) as ECOs on the routed base.

![Final top level of the base, run 025](runs/vmac_final.png)

The documents are in `doc/`: the specification (Clevedon-VMAC design plan: structure, pipeline,
floorplan, clocking; Clevedon-VMAC interface: ports, commands, registers, resets), the review of the plan
(Design review), the notes for chip integration (Clevedon-VMAC integration) and the release note
(Clevedon-VMAC release 1.0). `runs/` holds the record of every run that decided something (Runs).

## Status

Release 1.0. Every figure below comes from run 025: `make signoff` from a clean clone into an empty
`build/`, which built the base at commit 5f19365 and, at commit 1be6ec0 in the same checkout, built the ECO
revision on it and ran `signoff run --release` on every level of both revisions and every check of our
own (the run's record says why it ran in two parts, and that no base stage ran twice). The base's final
databases, GDS and netlists are byte for byte those of the stage-by-stage build of runs 015 to 021.

| level | base | ECO revision |
|---|---|---|
| `vmac_lane` | SIGNOFF PASS, release (29 passed) | SIGNOFF PASS, release (30 passed) |
| `vmac_readout` | SIGNOFF PASS, release (29 passed) | the base's readout |
| `vmac` | SIGNOFF PASS, release (30 passed) | blanked samples: SIGNOFF PASS, release (31 passed); with guard overflow: SIGNOFF PASS, release (31 passed) |

`signoff/pending` is empty: no check fails, and no item is open.

| target (specification) | limit | base | ECO revision |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), sign-off | 1017.25 ps | lane +20.1 ps, readout +30.0 ps, top +31.4 ps; flat, extracted, every level +24.38 ps | lane +19.5 ps, top +31.2 ps (blanked samples) and +31.7 ps (with guard overflow); flat +24.38 ps and +19.54 ps |
| hold at FF, sign-off | 8 ps uncertainty | lane +6.6 ps, readout +5.6 ps, top +6.1 ps; flat +5.05 ps (func), +2.05 ps (shift) | lane +6.6 ps, top +8.6 ps and +6.6 ps; flat +5.23 / +1.77 ps and +5.15 / +1.86 ps (func / shift) |
| throughput | 4 complex MACs per cycle | 4.0 (bench run `workload`) | 4.0, and 4.0 with blanked beats in the stream |
| readout rate | 1 result per cycle | 1.0 | 1.0 |
| readout latency | at most 20 cycles | 18 | 18 |
| cells, lane / readout / top | about 23,000 / 18,000 / 10,000 | 23,060 / 18,375 / 6,732 logic cells; 28,282 / 20,984 / 8,467 placed | 23,103 / 18,375 / 6,702 logic cells; 28,310 / 20,984 / 8,582 placed |
| placed cells, whole strip | about 120,000 | 142,579 placed from 117,347 logic cells (see below) | 142,806 placed from 117,489 logic cells |
| SRAMs | 13 | 13 (8 coefficient banks, 4 spill, 1 result queue) | 13 |
| starting utilization, lane / readout | 45% / 48% | 45.0% / 48.0% at the floorplan | unchanged |
| outline | strip of about 6:1 | 648.864 x 108.976 um (5.95:1, 70,711 um2); lanes 130.464 x 92.88 um, readout 70.416 x 92.88 um | unchanged |
| channels between partitions | at most 12 um | 10.032 to 10.056 um | unchanged |
| SLVT share | at most 32% of cells | top 6.4%; the partitions pass sign-off's Vt check | sign-off's Vt check passes at every level |
| static IR drop | 2.5% in all (0.5% per partition, 2.0% top) | lane 0.32%, readout 0.28%, top 0.83%; sum 1.15% | lane 0.32%, readout 0.28%, top 0.83%; sum 1.15% |
| power at TT, workload | none stated | 151.6 mW for the strip, of it 32.7 mW a lane and 16.6 mW the readout | 151.7 mW for the strip, of it 32.7 mW a lane |
| routing layers | partitions M1 to M6, top M1 to M7 | partitions M2 to M6, supply pins on M6; top M2 to M7, supply pins on M9 | unchanged |
| coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches |
| mutants | 85% of 30, 70% of 20 in control | lane 100% and 90%, readout 100% and 95%, top 96.7% and 90% | lane 100% and 90%, top 96.7% and 90% |
| ECO size, per partition master and top | at most 300 cells added, 1,000 moved | - | blanked samples: top 47 added, 0 moved; guard overflow: lane 28 added, 0 moved, top 88 added, 0 moved |

The RTL is frozen at commit 179cdb1 (Clevedon-VMAC design plan, RTL freeze). The outlines come from the
frozen RTL's netlist at the starting utilizations (run 015). Synthesis repeats exactly: two syntheses of
every level from empty folders give the same netlist (run 014).

The strip has 142,579 placed cells against the specification's about 120,000, and 117,347 logic cells
from synthesis, within 3% of the estimate. The difference is hold delay cells (about 2,500 a lane), port
buffers, repair buffers and the clock trees. The partitions' input budgets start at 0 ps (the locked
limits), so every partition input needs hold delay of its own, and scan shift paths take hold cells
between neighbouring flops. The breakdown of each level is in run 022 (`make cell-breakdown`).

Closed: the specification and its reviews (rows R1 to R31), the reference model and test cases, the RTL
of every unit, the testbench with coverage and mutants, repeatable synthesis, the 6:1 outline, the top's
clock by register groups and its power grid, sign-off of every level of the base and of the ECO
revision from one clean checkout, with the release bars, the hand-off views of both revisions
(`make handoff`, run 025) and the integration note.

Open, and listed as weaknesses rather than pending rows, since no check fails on them:

- the placed cells: 142,579 against about 120,000; run 022 measured a scan-hop hold margin that would save
  about 2,270 cells, which is not in the flow, because it would rebuild every signed-off level;
- two mutation survivors that no check written from the specification can fail (a token path that adds one
  cycle within the latency limit, and a rounding pair that needs sums of 2^100), listed in run 012;
- a READ behind four waiting LOAD commands exceeds the latency limit; the interface note excludes that
  case (review row R24);
- the top's M7 straps lie off the M7 track grid (review row R28); routing and drc cover it;
- every figure at SS or FF that rests on an SRAM arc is an estimate, since the SRAMs have a typical view
  only (Clevedon-VMAC integration, What the views rest on).

## Checks of our own

Each was seen to fail on a bad input. `make signoff` runs them on the final layouts of both revisions.

| target | checks | base, run 025 | ECO revision, run 025 |
|---|---|---|---|
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset | pass, 19 outputs | pass, 19 outputs, on the RTL of each ECO step |
| `make scan-sim-<level>` | every chain shifted through the gate netlist of the final database | pass: the top's 12 chains, the partitions' 2 each | pass: the top's 12 chains after each ECO step, the lane's 2 |
| `make flat-timing FLAT_STAGE=6_final` | flat timing of every level's final netlist and extraction, SS and FF, both modes | pass: setup +24.38 ps at SS; hold +5.05 ps (func), +2.05 ps (shift) at FF | pass: blanked samples +24.38 ps, +5.23 / +1.77 ps; with guard overflow +19.54 ps, +5.15 / +1.86 ps (setup; hold func / shift) |
| `make ir-sum` | the top's static IR drop plus the worst partition's against 2.5% | pass: 0.83% + 0.32% = 1.15% | pass: 0.83% + 0.32% = 1.15% after each ECO step |
| `make check-floorplan-<level>` | utilization, Vt mix, macros, pins, layers, scan chains, taps of a partition | pass, both partitions | not run (the ECOs keep the floorplan) |
| `make check-top` | channels, Vt mix, port edges and layers, routing layers, south-corridor use, supply pins of the top | pass | not run (the ECOs keep the floorplan) |
| `make ir-top` | the top's static IR estimate on its floorplan, with the worst path by layer | 0.83% on VSS, 0.73% on VDD (run 017) | not run |
| `make cell-breakdown` | placed cells of every level by kind | run 022 | not run |

## Test command

    make ci

It runs the reference model's own tests, the four-state reset check, `signoff run --only
lock,design,bench,coverage,mutants` on every level, the ECO revisions' patched sources and benches, the
flow of the lane through placement with its constraint, supply and floorplan checks, and `signoff run
--early` on every level. `.ci/run` installs what the machine image lacks and calls it. It passed on a clean
clone of commit 6638c02 with an empty HOME ("ci: 4 passed, 0 failed", 5.3 minutes).

`make signoff` rebuilds every level from a clean checkout to GDS, then runs `signoff run` on each level of
the base while the ECO revision is built on it, then on each level of the revision, with the checks of our
own beside them. `SIGNOFF_RELEASE=1` applies the release bars (a configuration with no row in
`runs/signoff.csv` is first run once with `--record`), and `SIGNOFF_RECORD=1` writes the figures. On 8
threads a level it takes about three hours (run 025: 86 minutes for the base, then 102 for the ECO revision
and every run). Other targets: `make synth`, `make place`, `make route` (partitions to GDS and views),
`make final-vmac` (the top to GDS), `make eco` (both ECO revisions), `make check-top`, `make flat-timing`,
`make ir-sum`, and `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of
every level of both revisions, from their final databases, into `build/handoff`). Stages are redone when
the content of their inputs changes, and runs are pinned at 8 threads (`THREADS`). Build results go to
`build/`, which may be a link to a cache folder.

## Tools

- the `signoff` command (version 1.6d), which is the project's sign-off;
- OpenROAD 26Q2 and Yosys 0.69 (with its built-in `read_slang`), OpenSTA, Verilator 5.046, Icarus
  Verilog 13, KLayout 0.30, Python 3.11 (standard library only), GNU make and patch;
- the ASAP7 platform of OpenROAD-flow-scripts, read in place from `$FLOW_HOME/platforms/asap7`
  (`FLOW_HOME` defaults to `/opt/orfs/flow`).
