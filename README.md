# Clevedon-VMAC

Clevedon-VMAC is the complex multiply-accumulate array of one vector signal processor in a massive-MIMO
baseband SoC. Four lanes each multiply one complex FP16 sample per cycle by a complex FP16 coefficient from
their own SRAM and add the exact product into one of 12 accumulator contexts (100-bit two's complement per
component). A readout partition sums a context over the four lanes exactly, rounds it once to complex FP32
and queues it on the result stream. The block is implemented in ASAP7 at 983.04 MHz (1017.25 ps) at the SS
corner (0.63 V, 100 C), as a strip of four lane partitions and a readout partition under a top level, with
13 SRAMs. It ships in two revisions: the base, and the ECO revision, which adds the specification's two
late changes (blanked samples, guard overflow) as ECOs on the routed base.

![Final top level of release 1.3, run 044 (its database is byte-equal to run 042's, whose picture this is)](runs/vmac_final_042.png)

The documents are in `doc/`: the specification (Clevedon-VMAC design plan: structure, pipeline,
floorplan, clocking; Clevedon-VMAC interface: ports, commands, registers, resets), the review of the plan
(Design review), the notes for chip integration (Clevedon-VMAC integration) and the release note
(Clevedon-VMAC releases), which gives the changes, figures and rebuild commands of every release.
`runs/` holds the record of every run that decided something (Runs).

## Status

Release 1.4 is in progress and not signed off; release 1.3 (run 044) is the signed-off release. Release
1.4 puts spare cells into every master and makes one late change, opcode 0 as a no-operation, on the
metal layers alone with them (Clevedon-VMAC design plan, Spare cells). The flow adds the spares after
scan stitching, in groups that cover every row of a level within a reach (16 um; 25 um in the top's hub
stretch, 80 um in its repeater regions), each group with a scan flop on its clock where one is near, a
delay cell and its ties: 482 in the lane, 352 in the readout and 249 in the top, beside 25,716, 20,095
and 8,532 placed cells (strip 131,491 without spares). The metal-only revision `nop_opcode` maps its
cones onto 8 free spares and one spare delay cell, adds 84.9 um of wire and no cell, and its sign-off
keeps `base_layers` (Runs, run 046).

The shift-mode constraints now clock every register. With `scan_en` held at 1 by case analysis,
OpenSTA passes no rising clock edge through a clock gate whose test enable (SE) is 1, so the constraints
up to this commit left the 2,400 context registers of each lane, behind its 12 clock gates, without a
clock in shift mode: in the lane's sign-off, in its hand-off SDC and wherever the top read the lanes as
netlists. The lane's and the top's SDC now hold SE at 0 on each clock gate's own pin in shift mode, which
opens the gate as the held 1 does on silicon; sign-off, the views, flat timing, the correlation and the
hand-off read that one set of constraints (Clevedon-VMAC integration, Port budgets). The functional mode
is unchanged. A check of our own, `make clocked-<revision>`, fails on a register clock pin without a
rising edge in either mode: on run 048's lane it finds 0 of 4,755 with the committed constraints and
2,400 with those of release 1.3, and the worst hold path to a gated register's scan input reads +7.47 ps
at FF (Runs, run 048).

Run 048, a closing run on commit 47ea53d (`make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`
from a clean clone with an empty `build/`, started 17:04 UTC on 2026-12-28, stopped with its session at
22:28 and resumed by hand in the same clone on commit abb1cb6, whose changes are records, documents and
the clocked-register check, until 03:14 UTC), signed off every level of every revision with the release
bars in both modes, each configuration after a `--record` run of the same build, with `signoff/pending`
empty. Every check of our own passed on every revision, flat timing's slew check included, and `make
handoff` wrote the views of the three revisions (Runs, run 048). Release 1.4 is not declared by it: the
run was not one invocation of `make signoff`, and the items under Open stay.

| configuration (run 048) | `--release` | setup SS / hold FF, func (ps) | shift: setup SS / hold FF (ps) | flat timing: setup SS func / shift, hold FF (ps) |
|---|---|---|---|---|
| `vmac_lane` | SIGNOFF PASS (29 passed) | +22.0 / +7.3 | +2716.8 / +7.3 | (in the strip) |
| `vmac_readout` | SIGNOFF PASS (29 passed) | +38.6 / +5.0 | +2733.4 / +5.0 | (in the strip) |
| `vmac` | SIGNOFF PASS (30 passed) | +16.5 / +8.8 | +449.8 / +8.8 | +14.52 / +449.79, +5.03 |
| `vmac-blank_samples` | SIGNOFF PASS (31 passed) | +16.2 / +8.5 | +449.8 / +8.5 | +14.60 / +449.79, +5.03 |
| `vmac_lane-guard_overflow` | SIGNOFF PASS (30 passed) | +21.9 / +7.3 | +2716.7 / +7.3 | (in the strip) |
| `vmac-guard_overflow` | SIGNOFF PASS (31 passed) | +15.6 / +7.0 | +233.7 / +7.0 | +13.71 / +233.72, +5.03 |
| `vmac-nop_opcode` (metal-only) | SIGNOFF PASS (31 passed) | +10.85 / +7.0 | +233.7 / +7.0 | +8.95 / +233.72, +5.03 |

With the shift-mode constraints that clock every register, the clocked-register check found 0 register
clock pins without a rising edge in either mode on every level of every revision (the strip's 24,287 to
24,344, 9,600 of them behind 48 clock gates), and the worst hold to a gated register's scan input reads
+7.47 ps at FF on the base and +7.45 ps with guard overflow (flat). The sum of the static IR drops is
1.24% on every revision (limit 2.5%).

The interface note's readout latency now counts from a reference cycle that the hub can meet: two cycles
before the cycle in which the hub can issue the READ, computed from the ports by the hub's decode and
issue rules (Clevedon-VMAC interface, Throughput and latency). The note also says that the sample and
coefficient sinks take up to eight beats ahead of their command, and closes six smaller gaps (registers,
resets, ordering behind a fifth waiting LOAD, and a clock that stops while both resets are high).

The top's worst path in 1.3, `cmd_data[63]` to `command_valid/D`, is the command stream's ingest: a third
delay cell that a later hold repair had left surplus cost it 67.7 ps, and the narrower west bay was not the
cause (Design review, R55). The top's tree stage now bypasses such cells.

Release 1.3 is signed off at every level of both revisions by run 044: one `make signoff
SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1` from a clean clone of commit 16fc57f with `build/` a link to an
empty folder (15:25 to 19:08 UTC on 2026-12-27, the checkout not moved). It gave SIGNOFF PASS with the
release bars on `vmac_lane`, `vmac_readout` and `vmac`, and on every configuration of the ECO revision
(blanked samples on the top, guard overflow on the lane and the top), each after a `--record` run of
the same build, with `signoff/pending` empty. The worst tied pin at SS is 38.71 ps on `u_lane3` (5049.99
ps in run 041) and 38.20 ps on `u_lane0` (200.49 ps). Every check of our own passed on both revisions,
flat timing's slew check with tie nets included, the correlation, and the check that the run left no
file outside `build/`; `make handoff` wrote the views of both revisions. The partitions' final databases
are byte-equal to run 041's, and the top's and the ECO revision's to run 042's (Runs, run 044). Three
figures fell against release 1.2, none of them a bar: the top's sign-off setup (+34.2 to +25.2 ps),
flat timing's shift-mode setup (+446.48 to +389.24 ps) and power at TT (150.83 to 150.85 mW); see Open.

The run's records are commit f29fe09. Release 1.3 rebuilds with `git checkout 16fc57f` and `make
signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1` from an empty `build/` (Clevedon-VMAC releases, Release
1.3).

Release 1.3 puts the far lanes' ties beside their pins. The west bay gives 4 um of its 16 um to a new
east bay of rows beside `u_lane3`, so the outline stays 648.864 x 108.976 um and every partition stands
4.032 um further west (Clevedon-VMAC integration, Placement). Each run of at most 8 partition pins of one
edge gets a FIRM tie on the first free site beside it, flat timing's slew check judges tie nets too, and
`signoff/pending` is empty. Run 042, a trial of the top of both revisions on run 041's partitions, gave
SIGNOFF PASS with `--record` on the top (29 passed) and on both ECO tops, with no pin over its slew
limit: the worst tied pin at SS fell from 5049.99 ps (run 041) to 38.71 ps. On the new top the ECO
scripts as they were left two new gates 125 um from start drivers (6 pins at 0.38 ns against 0.32 ns)
and a new flop 65 um from its clock leaf (64.3 ps against 60 ps at TT), so two steps were added to the
ECO method: far new loads of a start driver go behind a buffer of the revision's own, and a new flop
stands within 20 um of its leaf's driver (Runs, run 042).

Release 1.2 (commit 5a3ce89, run 041) made every timing view carry the sign-off conditions and checked
each view against flat timing. Its partitions and the ECO revision's lane passed the release bars,
but each top failed them on the tie-net slew row then pending (Design review, R45), so release 1.1 stayed
the signed-off release until release 1.3. Releases 1.0 and 1.1 are signed off at every level of both
revisions (Runs, runs 025 and 037). The release note keeps their figures and those of release 1.2 that
the tables below leave out (Clevedon-VMAC releases).

| level | 1.3 base and ECO revision (run 044) | 1.2 base and ECO revision (run 041) |
|---|---|---|
| `vmac_lane` | SIGNOFF PASS, release (29 passed); ECO lane: SIGNOFF PASS, release (30 passed) | SIGNOFF PASS, release (29 passed); ECO lane: SIGNOFF PASS, release (30 passed) |
| `vmac_readout` | SIGNOFF PASS, release (29 passed); the base's readout in the ECO revision | SIGNOFF PASS, release (29 passed); the base's readout in the ECO revision |
| `vmac` | SIGNOFF PASS, release (30 passed); ECO 1: SIGNOFF PASS, release (31 passed); ECO 2: SIGNOFF PASS, release (31 passed) | SIGNOFF OPEN with `--record` (28 passed), SIGNOFF FAIL with `--release` (29 passed): only `electrical`, the pending tie-net row ('tool:'); ECO tops the same: blanked samples OPEN (29 passed) / FAIL (30 passed), with guard overflow OPEN (29 passed) / FAIL (30 passed) |

| target (specification) | limit | 1.3 base and ECO revision (run 044) | 1.2 base and ECO revision (run 041) |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), sign-off | 1017.25 ps | lane +24.8 ps, readout +44.5 ps, top +25.2 ps; flat +25.14 ps. ECO revision: lane +19.5 ps, top +25.3 / +25.8 ps; flat +25.14 / +19.47 ps | lane +24.8 ps, readout +44.5 ps, top +34.2 ps; flat +25.14 ps. ECO revision: lane +19.5 ps, top +34.2 / +32.7 ps; flat +25.14 / +19.47 ps |
| hold at FF, sign-off | 8 ps uncertainty | lane +5.9 ps, readout +5.6 ps, top +10.0 ps; flat +5.58 / +5.58 ps (func / shift). ECO revision: lane +5.9 ps, top +9.5 / +9.5 ps; flat +5.58 / +5.58 ps after each step | lane +5.9 ps, readout +5.6 ps, top +7.1 ps; flat +5.58 / +5.58 ps (func / shift). ECO revision: lane +5.9 ps, top +7.1 / +7.4 ps; flat +5.58 / +5.58 ps after each step |
| throughput | 4 complex MACs per cycle | 4.0, and 4.0 with blanked beats | 4.0, and 4.0 with blanked beats |
| readout rate / latency | 1 result per cycle / at most 20 cycles from the READ's reference cycle | 1.0 / 18 | 1.0 / 18 |
| logic cells, lane / readout / top | about 23,000 / 18,000 / 10,000 | 23,060 / 18,375 / 6,732; ECO revision 23,103 / 18,375 / 6,692 (ECO 1), 6,702 (ECO 2) | 23,060 / 18,375 / 6,732; ECO revision 23,103 / 18,375 / 6,692 (ECO 1), 6,702 (ECO 2) |
| placed cells, lane / readout / top | (strip about 120,000) | 25,704 / 20,092 / 8,561; ECO revision 25,731 / 20,092 / 8,611 (ECO 1), 8,687 (ECO 2) | 25,704 / 20,092 / 8,494; ECO revision 25,731 / 20,092 / 8,542 (ECO 1), 8,617 (ECO 2) |
| placed cells, whole strip | about 120,000 (recovery target 132,000) | 131,469 (531 under the recovery target); ECO revision 131,703 | 131,402 (598 under the recovery target); ECO revision 131,633 |
| SLVT share of placed cells, lane / readout / top | at most 32% | 6.4% / 4.2% / 6.2% | 6.4% / 4.2% / 6.0% |
| static IR drop | 2.5% in all (0.5% per partition, 2.0% top) | lane 0.32%, readout 0.28%, top 0.92%; sum 1.24%; ECO revision 1.24% after each ECO | lane 0.32%, readout 0.28%, top 0.92%; sum 1.23%; ECO revision 1.23% after ECO 1, 1.24% after ECO 2 |
| power at TT, workload | none stated | strip 150.85 mW; lane 32.56 mW, readout 16.51 mW; ECO revision strip 150.87 mW after ECO 1, 150.99 mW after ECO 2; lane 32.58 mW | strip 150.83 mW; lane 32.56 mW, readout 16.51 mW; ECO revision strip 150.85 mW after ECO 1, 150.98 mW after ECO 2; lane 32.58 mW |
| SRAMs | 13 | 13 | 13 |
| starting utilization, lane / readout | 45% / 48% | as 1.2 | 45.0% / 48.0% |
| outline | strip of about 6:1 | 648.864 x 108.976 um (5.95:1), partitions 4.032 um further west; a 12 um west bay and a 4 um east bay | 648.864 x 108.976 um (5.95:1); lanes 130.464 x 92.88 um, readout 70.416 x 92.88 um |
| channels between partitions | at most 12 um | 10.032 to 10.056 um | 10.032 to 10.056 um |
| routing layers | partitions M1 to M6, top M1 to M7 | as 1.2 | partitions M2 to M6, supply pins on M6; top M2 to M7, supply pins on M9 |
| coverage | 90% lines and branches | 100% / 100% | 100% / 100% |
| mutants | 85% of 30, 70% of 20 in control | as 1.2 on every level and step | lane 100% and 90%, readout 100% and 95%, top 96.7% and 90%; ECO revision lane 100% and 90%, top 96.7% and 90% after ECO 1, 96.7% and 90% after ECO 2 |
| ECO size, per partition master and top | at most 300 cells added, 1,000 moved | ECO 1: top 50 added, 0 moved; ECO 2: lane 27 / 0, top 96 / 0 (20 start cells removed) | ECO 1: top 48 added, 0 moved; ECO 2: lane 27 / 0, top 96 / 0 (21 start cells removed) |

The RTL is frozen at commit 179cdb1 (Clevedon-VMAC design plan, RTL freeze). The outlines come from the
frozen RTL's netlist at the starting utilizations (run 015). Synthesis repeats exactly (run 014), and the
1.1 netlists equal those of 1.0.

Closed: the specification and its reviews (rows R1 to R47), the reference model and test cases, the RTL
of every unit, the testbench with coverage and mutants, repeatable synthesis, the 6:1 outline, the top's
clock by register groups and its power grid on the M7 track grid, the far lanes' ties at their pins,
sign-off of every level of both revisions of releases 1.0, 1.1 and 1.3 with the release bars (runs 025,
037 and 044), and the integration note. The hand-off views of both 1.3 revisions were written by `make
handoff` in run 044's checkout.

Open in release 1.4:

- release 1.4 is not declared: run 048 signed off every configuration, but was resumed by hand after
  its session ended rather than run as one `make signoff`;
- two new failure conditions of the channel step (a buffer more than 5 um from its wire, an unparsed
  line of the slew report) have not been seen to fail on a bad input; the metal-only stage's touched-path
  check and its test of a changed input without a timed path have (run 046);
- the functional ECO stages still read a pin's slack from the first path group that reaches it and pass
  a changed input with no timed path (Design review, R61); the gate move ignores slack (R59) and the
  metal-only stage bounds neither a spare delay cell's distance nor its cost in setup before adding it
  (R60);
- figures below release 1.3's: the readout's setup +38.6 ps (+44.5) and hold +5.0 ps (+5.6), the lane's
  setup +22.0 ps (+24.8) (sign-off, run 046); the worst paths (the readout's `tag_valid` input through two
  port delay cells, the lane's `rd_data[173]` output from a later clock leaf) touch no spare and move with
  the placement and the tree; the top's sign-off setup +16.5 ps on `command_token_op[1]` (1.3: +25.2 ps
  on `command_valid`, which now reads +36.1 ps) and hold +8.8 ps (+10.0), the ECO tops' hold +8.5 and
  +7.0 ps (+9.5), and the metal-only top's setup +10.85 ps, whose new loads on the opcode bits cost
  `command_token_op[1]` 4.8 ps (sign-off `--only`, run 046; the same figures in run 048's sign-off);
- the top's spare share, about 2.9% of its placed cells, above the planned 1 to 2%, since its regions
  are strips 3 to 12 um wide.

Open from release 1.3: three figures of release 1.2 that release 1.3 does not hold; none is a sign-off
bar, and every bar passes (run 044).

- The top's sign-off setup at SS fell from +34.2 ps to +25.2 ps (the ECO tops from +34.2 and +32.7 ps
  to +25.3 and +25.8 ps), on the command stream's ingest (`cmd_data[63]` to `command_valid/D`), through a
  surplus hold cell (Design review, R55); release 1.4 bypasses such cells.
- Flat timing's shift-mode setup at SS fell from +446.48 ps to +389.24 ps on the base (+270.27 to
  +221.62 ps with guard overflow): the register port's bounded crossing from `held_addr` to a `scratch`
  flop under its 1000 ps `set_max_delay`. The worst path now starts at `held_addr[4]` and passes two
  buffers and an inverter before the decode, whose OR3 drives 14 loads at 175 ps of slew (run 041's:
  `held_addr[3]`, one buffer, 10 loads at 82 ps). The register port stands in the west bay, which is
  4 um narrower; the two layouts were not compared further. Func-mode flat setup holds at +25.14 ps.
- Power at TT on `workload`: 150.85 mW against run 041's 150.83 mW; not traced further.

Weaknesses that fail no check:

- two mutation survivors that no check written from the specification can fail (a token path that adds
  one cycle within the latency limit, and a rounding pair that needs sums of 2^100), listed in run 012;
- the readout latency counts from a READ's reference cycle, two cycles before the hub can issue it
  (Clevedon-VMAC interface, Throughput and latency), which takes in every cycle that the hub keeps an
  accepted command or beat waiting: a held MAC, a LOAD that waits for an earlier MAC's reads of its bank,
  token commands ahead of a packet on its contexts, full command queues, five or more LOAD commands
  waiting for their packets. Counted from the acceptance of its last input, a READ can then take more
  than 20 cycles;
- the bench's performance monitor, locked with the bench, times a READ from the earlier reference of
  release 1.3 (the latest of the READ's acceptance, the acceptance of the last beat of the MAC before it,
  and one cycle after the previous token's reference), which by the note's rules is never later than the
  note's, and only the READs that the earlier conditions covered (the queue with room, no FILL within
  three token commands of a SPILL, the MAC before it not held). Its worst figure, 18 cycles, therefore
  bounds the note's latency of those READs; the others, and the `res_ready` condition, are not timed by
  the bench;
- every figure at SS or FF that rests on an SRAM arc is an estimate, since the SRAMs have a typical view
  only (Clevedon-VMAC integration, What the views rest on);
- the partitions' sign-off views hold one sense of each delay (late at SS, early at TT and FF), and the
  top's sign-off times the other sense by a bound of 0.80 or 1.25 on them, which is pessimistic by up to
  the spread between that bound and a view's own ratio (0.829 to 0.862 early to late); flat timing judges
  both checks at every corner exactly (Clevedon-VMAC design plan, Timing models);
- the views' pin capacitance is lumped, so where a long wire lies behind a pin (the lane's feedthrough
  inputs, the strip's `scan_in[2]`) the views are pessimistic by up to 33.6 ps against flat timing, and a
  driver other than sign-off's `BUFx4` sees a clock pin's shielding differently from the capacitance
  written for it (run 039);
- the ECO's two added reaches, 40 um from a start driver to a new load and 20 um from a clock leaf's
  driver to a new flop, were set from run 042's misses (125 um at 0.38 ns, 65 um at 64.3 ps), not
  derived from the drivers' strength, so a later ECO can still meet a slew miss below them;
- with the partitions as views, the top's sign-off counts port budgets from the mean clock arrival of
  the top's own registers, 7.2 ps later at SS than that of every register in flat timing, so its hold
  figures at the stream pins read that much better (Design review, R43); flat timing is the check.

The partitions' electrical round (`flow/electrical.tcl`) repeats about 40 lines of the top's
(`flow/top_eco.tcl`: extraction of a copy, the record of masters, the reroute of changed nets). Sharing
one procedure would change the partitions' routing stage, and whether their databases then come out
equal to run 037's was not checked in release 1.2 (run 041 built the partitions byte-equal to run
037's with the two copies as they are); they stay apart and listed.

## Checks of our own

Each was seen to fail on a bad input. `make signoff` runs them on the final layouts of both revisions.

| target | checks | 1.3 base and ECO revision (run 044) | 1.2 base (run 041) | 1.2 ECO revision (run 041) |
|---|---|---|---|---|
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset | pass, 19 outputs; on the RTL of each ECO step too | pass, 19 outputs | pass, 19 outputs, on the RTL of each ECO step |
| `make scan-sim-<level>` | every chain shifted through the gate netlist of the final database | pass: the top's 12 chains, the partitions' 2 each; both ECO tops' 12 and the ECO lane's 2 | pass: the top's 12 chains, the partitions' 2 each | pass: the top's 12 chains after each ECO step, the lane's 2 |
| `make flat-timing FLAT_STAGE=6_final` | flat timing of every level's final netlist and extraction, both modes; since 1.2 setup and hold at SS, TT and FF, and every pin's slew (off tie nets until 1.2, every pin since 1.3) | setup +25.14 ps (SS; shift +389.24 ps); hold +5.58 / +5.58 ps (FF), +12.96 / +12.96 ps (TT); every pin within its slew limit, tie nets included (run 041's layout fails: 110 pins at SS, run 042); ECO revision: setup +25.14 ps (blanked samples), +19.47 ps (guard overflow; shift +221.62 ps), hold +5.58 / +5.58 ps after each step | setup +25.14 ps (SS); hold +5.58 / +5.58 ps (FF), +12.96 / +12.96 ps (TT); no slew miss off tie nets | blanked samples +25.14 ps; with guard overflow +19.47 ps; hold as the base after each step; no slew miss off tie nets |
| `make clocked-<revision>` | since 1.4: every register clock pin of every level gets a rising clock edge with the level's own constraints in both modes, from the revision's flat export; in shift mode a timed hold path ends at the scan input of a register behind a clock gate (FF) | not run (added after 1.3); in run 048, every level of the base, the ECO revision and the metal-only revision: 0 clock pins without an edge in either mode (lane 4,755, 4,763 with guard overflow; strip 24,287 to 24,344, 9,600 behind 48 gates), worst hold to a gated scan input +7.47 ps, +7.45 ps with guard overflow (flat, FF); with the shift-mode constraints of 1.3 it fails on run 048's lane: 2,400 pins without a rising edge and no path (runs/excerpts) | - | - |
| `make correlate-base`, `make correlate-eco` | every port of every level's timing views against flat timing at SS, TT and FF, both modes; fails on more than 2 ps of optimism | pass: worst optimism lane 1.12, readout 0.99, top 1.39 ps, on the base and on the ECO revision | pass: worst optimism lane 1.12, readout 0.99, top 1.42 ps | pass: worst optimism lane 1.12, readout 0.99, top 1.39 ps |
| `make ir-sum` | the top's static IR drop plus the worst partition's against 2.5% | pass: 0.92% + 0.32% = 1.24%; 1.24% after each ECO | pass: 0.92% + 0.32% = 1.23% | 1.23% after ECO 1, 1.24% after ECO 2 |
| `make check-floorplan-<level>` | utilization, Vt mix, macros, pins, layers, scan chains, taps of a partition | pass, both partitions | pass, both partitions | not run (the ECOs keep the floorplan) |
| `make check-spares-<level>` | since 1.4: the spare groups of a level's final layout, its placed cells without them, and every placed cell's distance to the nearest group against the reach of its region | not run (1.3 has no spares); on the 1.4 trial's readout: 352 spares in 32 groups beside 20,093 placed cells, worst cell 1.20 um inside its reach (run 046); fails on a layout without spares, and failed on the readout and the lane of run 046's first two attempts (4 cells up to 0.11 um beyond, 1 cell 0.04 um beyond) | - | - |
| `make check-top` | channels, Vt mix, port edges and layers, routing layers, south-corridor use, supply pins of the top; since 1.3 the bays' rows and every tie's fanout, span, place and status | pass, with the bays and ties (fails on run 041's top: no east bay rows, ties of 16 pins, PLACED ties; run 042) | pass | not run (the ECOs keep the floorplan) |
| `make cell-breakdown` | placed cells of every level by kind, Vt mix, scan hops by kind (`CELL_DIR` for a revision) | not run | not run | not run |
| `make hop-loss-<level>` | hold slack of every SI pin at global route and after extraction, and the loss | - | - | - |
| `make congestion-picture-<level>` | the congestion map of a partition's global route | - | - | - |
| `make tie-slews` | a report, not a check: the slew at SS of every partition pin on a tie net, timed as sign-off times it with the views (`TIE_DIR` for a revision); it fails only when no partition pin hangs on a tie | worst 38.71 ps (`u_lane3`), 38.20 ps (`u_lane0`); run 041 5049.99 and 200.49 ps; ECO tops the same (run 042) | - | - |
| `flow/checkout_files.py`, at the end of `make signoff` | no file added, changed or removed outside `build/` but `runs/signoff.csv` | pass: 303 files outside `build/` as before the run (seen to fail on a stray file in the checkout root, run 042) | - | - |

## Test command

    make ci

It runs the reference model's own tests, the four-state reset check, `signoff run --only
lock,design,bench,coverage,mutants` on every level, the ECO revisions' patched sources and benches, the
flow of the lane through placement with its constraint, supply and floorplan checks, and `signoff run
--early` on every level. `.ci/run` installs what the machine image lacks and calls it. It passed on a clean
clone of commit 7d07cbc, with the shift-mode constraints that open the clock gates, with an empty HOME
("ci: 4 passed, 0 failed", under 20 minutes at low priority beside run 048), and left no file outside
`build/`.

`make signoff` rebuilds every level from a clean checkout to GDS, then runs `signoff run` on each level of
the base while the ECO revision is built on it, then on each level of the revision, with the checks of our
own beside them. `SIGNOFF_RELEASE=1` applies the release bars (a configuration with no row in
`runs/signoff.csv` is first run once with `--record`), `SIGNOFF_RERECORD=1` records every configuration
before its release run, for a build whose figures replace the record, and `SIGNOFF_RECORD=1` writes the
figures without the release bars. `SIGNOFF_BASE_RUNS=0` leaves the base's runs out. Last, it compares the
checkout outside `build/` with its state at the start and fails if a file other than `runs/signoff.csv`
was added, changed or removed. On 8 threads a level it takes four to six hours (run 041: 02:59 to
08:56 UTC), and run 044 took less (15:25 to 19:08 UTC). Other targets: `make synth`, `make place`, `make route`
(partitions to GDS and views), `make final-vmac` (the top to GDS), `make eco` (both ECO revisions), `make
eco-frozen` (the ECO configurations' `[frozen]` except lists, from the ECO reports of a build), `make
check-top`, `make tie-slews`, `make bay-pictures`, `make flat-timing`, `make ir-sum`, and `make handoff` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC by mode of every level of both revisions, from their final databases, into
`build/handoff`). Stages are redone when the content of their inputs changes, and runs are pinned at 8
threads (`THREADS`). Build results go to `build/`, which may be a link to a cache folder.

## Tools

- the `signoff` command (version 1.6d), which is the project's sign-off;
- OpenROAD 26Q2 and Yosys 0.69 (with its built-in `read_slang`), OpenSTA, Verilator 5.046, Icarus
  Verilog 13, KLayout 0.30, Python 3.11 (standard library only), GNU make and patch;
- the ASAP7 platform of OpenROAD-flow-scripts, read in place from `$FLOW_HOME/platforms/asap7`
  (`FLOW_HOME` defaults to `/opt/orfs/flow`).
