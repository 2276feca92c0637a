Runs
====

One row per run that decided something. Timing is at SS (1017.25 ps) unless
noted; hold is at FF. Figures that rest on the SRAMs' typical-only views are
estimates. Each run's record gives its commit, cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - vmac_lane (8 to 12 contexts)
     - synthesis
     - 0 (worst +174 at 8, +135 at 12)
     - 0
     - not run
     - not run
     - not run
     - 5,874 to 6,443 with SRAMs
   * - 001
     - vmac_readout
     - synthesis
     - 0 (worst +441)
     - 0
     - not run
     - not run
     - not run
     - 2,900 with SRAM
   * - 001
     - vmac
     - synthesis
     - 0 (worst +468)
     - 0
     - not run
     - not run
     - not run
     - 813
   * - 002
     - vmac_lane
     - placement (global route trial)
     - 0 (-113 at global route)
     - 0 (-2,544 at global route)
     - not run
     - none
     - not run
     - 12,163 die, 3,931 cells
   * - 002
     - vmac_readout
     - placement (global route trial)
     - 0 (+32.8 at global route)
     - 0
     - not run
     - none
     - not run
     - 6,524 die, 2,939 cells
   * - 003
     - vmac_lane
     - placement, CI checks
     - 0
     - 0
     - not run
     - not run
     - not run
     - 3,925 cells
   * - 004
     - vmac_lane
     - placement (global route trial)
     - 0 (+27.2 at global route)
     - 0 (0 at global route)
     - not run
     - none
     - not run
     - 12,198 die, 3,925 cells
   * - 005
     - vmac
     - placement (global route trial)
     - 0 (+115.9 at global route)
     - 0
     - not run
     - none
     - not run
     - 71,716 die, 1,208 top cells
   * - 007
     - all levels, flat
     - placement
     - +148.25 (ideal wires), +40.48 (estimated)
     - 0
     - -18.94 (no hold repair yet)
     - not run
     - not run
     - 
   * - 008
     - vmac_lane
     - detailed route (not converged)
     - +15.5 at global route
     - 0
     - +10.0
     - none
     - 21,341 router violations
     - 4,345 cells
   * - 008
     - vmac_readout
     - detailed route (not converged)
     - +29.8 at global route
     - 0
     - +10.1
     - none
     - 9,959 router violations
     - 3,130 cells
   * - 009
     - vmac
     - detailed route (scratch build)
     - -1.9 at global route
     - -2.9
     - +10.2
     - none
     - 1
     - 71,717 die
   * - 010
     - vmac_lane
     - GDS, SIGNOFF PASS
     - +6.4 (extracted)
     - 0
     - +7.0
     - none
     - 0
     - 12,127 die, 4,325 cells
   * - 010
     - vmac_readout
     - GDS, SIGNOFF PASS
     - +31.3 (extracted)
     - 0
     - +5.6
     - none
     - 0
     - 6,524 die, 3,106 cells
   * - 011
     - vmac
     - GDS, SIGNOFF FAIL (7 checks)
     - +16.2 (extracted, after the ECO)
     - 0
     - +6.5
     - none
     - 14,028 V6 spacing
     - 71,379 die, 1,195 cells
   * - 011
     - all levels, flat
     - final databases, extracted
     - +9.25
     - 0
     - -20.57
     - 
     - 
     - 
   * - 012
     - all levels
     - testbench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - 013
     - vmac
     - GDS, SIGNOFF FAIL (9 checks)
     - -76.6 (extracted)
     - -231.4
     - -15.7
     - none
     - 12,840 V6 spacing
     - 71,379 die, 1,285 cells
   * - 014
     - all levels
     - synthesis, twice from empty folders
     - 0
     - 0
     - 
     - 
     - 
     - 
   * - 015
     - vmac_lane
     - GDS, SIGNOFF PASS
     - +20.1
     - 0
     - +6.6
     - none
     - 0
     - 12,117 die, 4,302 cells
   * - 015
     - vmac_readout
     - GDS, SIGNOFF PASS
     - +30.0
     - 0
     - +5.6
     - none
     - 0
     - 6,540 die, 3,110 cells
   * - 016
     - vmac
     - GDS, SIGNOFF FAIL (electrical, 4 pins)
     - +30.3
     - 0
     - +6.1
     - none
     - 0
     - 70,711 die, 1,224 cells
   * - 016
     - all levels, flat
     - final databases, extracted
     - +24.38
     - 0
     - +5.57 (func), +1.85 (shift)
     - 
     - 
     - 
   * - 017
     - vmac
     - floorplan, static IR estimate
     - 
     - 
     - 
     - 
     - 
     - 
   * - 018
     - vmac
     - GDS, electrical repair after the reroute (22 pins over)
     - 
     - 
     - 
     - none
     - 
     - 
   * - 019
     - vmac
     - GDS, SIGNOFF OPEN (electrical, 5 pins)
     - 
     - 0
     - 
     - none
     - 0
     - 70,711 die
   * - 020
     - vmac
     - GDS, flow's own report only
     - -27.4 (``scan_out[7]``)
     - -27.4
     - +5.4
     - none
     - 
     - 
   * - 021
     - vmac
     - GDS, SIGNOFF PASS
     - +31.4
     - 0
     - +6.1
     - none
     - 0
     - 70,711 die, 1,230 cells
   * - 021
     - all levels, flat
     - final databases, extracted
     - +24.38
     - 0
     - +5.05 (func), +2.05 (shift)
     - 
     - 
     - 
   * - 022
     - all levels
     - placed-cell breakdown (layouts of runs 010 and 013)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 023
     - vmac_lane, vmac (ECO revisions)
     - ECO scripts on run 013's layout, checks frozen, equiv, rtl, slack, drc
     - lane +6.2, top -78.3
     - 
     - lane +6.9, top -22.4
     - 
     - 
     - 
   * - 024
     - vmac_lane, vmac (ECO revisions)
     - ECO revision on the stage-by-stage base; sign-off runs without the record
     - lane +19.5, top +31.2 (ECO 1)
     - 0
     - lane +6.6, top +8.6 (ECO 1)
     - 
     - 0
     - 
   * - 025
     - all levels, base and ECO revision
     - ``make signoff`` from a clean checkout, ``signoff run --release`` on every level
     - base: lane +20.1, readout +30.0, top +31.4; ECO: lane +19.5, top +31.2 / +31.7; flat +24.38 / +19.54
     - 0
     - base: +6.6, +5.6, +6.1; ECO: lane +6.6, top +8.6 / +6.6; flat +5.05 / +5.15 (func)
     - 0
     - 0
     - 70,711 die (strip)
   * - 026
     - vmac_lane, vmac_readout, vmac (release 1.0 layouts); two stopped tries of the recovery
     - timing of the final layouts at FF; tries stopped at the partitions
     - not judged
     - 
     - scan hop loss to extraction: 1% tail 3.28 ps, worst 7.16 ps near the margin
     - 
     - 
     - 
   * - 027
     - all levels, base
     - ``make signoff`` from a clean checkout, cut off by a machine stop; lane and readout signed off
       with ``--release``, the top's record run failed one slew
     - lane +22.7, readout +57.8
     - 0
     - lane +5.8, readout +5.2; flat +2.55 / +0.36
     - 0
     - 0
     - 
   * - 028
     - vmac_lane
     - scan chains by clock gate, judged at global route and on run 027's final lane
     - +12.7 (global route)
     - 0
     - +8.0 (global route)
     - 0
     - 
     - 
   * - 029
     - vmac_readout
     - minimum input budgets of the lane buses, run 027
     - +57.8
     - 0
     - +5.2
     - 0
     - 
     - 
   * - 030
     - vmac_lane, vmac_readout
     - hold margin of scan hops (8 ps), run 027
     - 
     - 
     - worst SI +5.79 (lane)
     - 
     - 
     - 
   * - 031
     - vmac_lane, vmac_readout, vmac
     - trees without dummy loads (run 027); port buffers behind delay cells, readout trial to
       ``signoff run --only timing``
     - readout trial +45.2
     - 0
     - readout trial +4.8
     - 0
     - 
     - 
   * - 032
     - vmac
     - M7 straps on the M7 track grid, run 035
     - +42.4
     - 0
     - +6.0
     - 0
     - 0
     - 
   * - 033
     - vmac_lane, vmac (ECO revisions)
     - both ECOs on the 1.1 base, run 035
     - ECO 1 top +37.8; ECO 2 lane +9.6, top +37.1
     - 
     - 
     - 
     - 
     - 
   * - 034
     - all levels
     - ``make cell-breakdown`` on run 035's final databases
     - 
     - 
     - 
     - 
     - 
     - 132,045 placed cells (strip)
   * - 035
     - all levels, base and ECO revision
     - ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from a clean checkout; SIGNOFF FAIL at
       every base level (lane clocks, readout electrical, top levels)
     - lane +9.6, readout +44.6, top +42.4; flat +36.89
     - 0
     - lane +6.0, readout +4.9, top +6.0; flat +1.00 / -2.47 (shift, a miss)
     - 0
     - 0
     - 70,711 die (strip)
   * - 036
     - vmac_lane, vmac_readout, vmac
     - causes of run 035's misses, traced on its databases (view hold arcs without derates, context-gate
       leaves, a readout net at FF, feedthrough buffers, extraction in the routing session)
     - 
     - 
     - stream pin hold arc 10.3 ps short in the lane's view
     - 
     - 
     - 
   * - 037
     - all levels, base and ECO revision
     - ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from a clean checkout; SIGNOFF PASS at every
       level of both revisions with the release bars
     - lane +24.8, readout +44.5, top +55.7; flat +25.14
     - 0
     - lane +5.9, readout +5.6, top +9.9; flat +5.58 / +5.58
     - 0
     - 0
     - 70,711 die (strip)
   * - 038
     - vmac_lane, vmac_readout, vmac
     - timing views by the project's own writer, on run 037's layouts; what ``write_timing_model`` leaves
       out
     - 
     - 
     - ``smp_data[8]`` hold arc at FF 70.7 ps (1.1) against 81.4 ps with the derates
     - 
     - 
     - 
   * - 039
     - vmac_lane, vmac_readout, vmac
     - correlation of the views with flat timing on run 037's layouts: the 1.1 views fail (worst optimism
       lane 19.44, readout 25.20, top 132.68 ps), the 1.2 partition views pass (1.19 ps)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 040
     - vmac, ECO revision
     - the top on the corrected views and both ECOs, on run 037's partitions; ``[frozen]`` lists for the
       closing run; flat timing at SS, TT and FF; correlation passes on both revisions (worst optimism
       1.42 ps); the top's sign-off fails only electrical (tie nets, pending as 'tool:') and record
     - top +33.2 (flow); flat +25.14
     - 0
     - top +7.1 (flow); flat +5.58 / +5.58
     - 0
     - 0
     - 70,711 die (strip); 131,402 placed cells
   * - 041
     - all levels, base and ECO revision
     - ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from a clean checkout of c746192, release 1.2:
       SIGNOFF PASS with the release bars on both partitions and the ECO lane; each top OPEN with
       ``--record`` and FAIL with ``--release`` on the pending tie-net slew row only; every own check and
       the correlation pass; ``make handoff``
     - lane +24.8, readout +44.5, top +34.2; flat +25.14
     - 0
     - lane +5.9, readout +5.6, top +7.1; flat +5.58 / +5.58
     - 0
     - 0
     - 70,711 die (strip); 131,402 placed cells
   * - 042
     - vmac, ECO revision
     - release 1.3's top on run 041's partitions, in a trial checkout: an east bay of rows beside
       ``u_lane3``, a FIRM tie for each run of at most 8 pins beside it (worst tied pin at SS 38.71 ps
       against 5049.99 ps); the top SIGNOFF PASS with ``--record``, both ECO tops after two added ECO
       steps (far new loads behind a buffer, new flops near their clock leaf); the checkout-file check
     - top +25.2; flat +25.14
     - 0
     - top +10.0; flat +5.58 / +5.58
     - 0
     - 0
     - 70,711 die (strip); 131,469 placed cells
   * - 043
     - vmac_lane, vmac_readout
     - release 1.3's closing run from a clean checkout of 526788c, begun and stopped by the session's end
       after the partitions: both byte-equal to run 041's; the lane's round-2 congestion report, now under
       ``build/``, is the file that run 041 left in the checkout root
     - 
     - 
     - 
     - 
     - 
     - 
   * - 044
     - all levels, base and ECO revision
     - ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from a clean checkout of 16fc57f, release 1.3:
       SIGNOFF PASS with the release bars at every level of both revisions, ``signoff/pending`` empty;
       worst tied pin at SS 38.71 ps (``u_lane3``) and 38.20 ps (``u_lane0``); every own check, the
       correlation and the checkout-file check pass; ``make handoff``
     - lane +24.8, readout +44.5, top +25.2; flat +25.14
     - 0
     - lane +5.9, readout +5.6, top +10.0; flat +5.58 / +5.58
     - 0
     - 0
     - 70,711 die (strip); 131,469 placed cells
   * - 045
     - vmac_readout (vmac_lane stopped in routing)
     - first trial of the spare cells (commit f9b2c19): sign-off ``--only`` on the readout passes
       ``structure``, ``equiv``, ``rtl``, ``lvs`` and ``crossings`` with the spares, fails ``grid`` and
       ``ir`` on their unconnected supply pins
     - readout +52.5 (flow)
     - 0
     - readout +5.1 (flow)
     - 0
     - 0
     - readout 352 spare cells beside 18,709 of global placement
   * - 046
     - all levels, base, ECO revision and metal-only revision
     - trial of release 1.4's inputs from a clean clone of bd3db33, continued with the flow of 6f9550b:
       spares in every master; sign-off ``--only`` passes every layout check of both partitions; three
       faults found and fixed (a new gate 80 um from ``bc_mac_acc``, -0.8 ps; channel nets left at 97%
       of the slew limit, 0.3221 ns at the guard-overflow top; two spare delay cells chosen without wires,
       -56.8 ps), after which sign-off ``--only`` (slack, electrical, frozen) passes on all four tops
     - lane +22.0, readout +38.6, top +16.5; ECO tops +16.2 / +15.6; metal-only +10.9 (sign-off
       ``--only``, final inputs)
     - 0
     - lane +7.3, readout +5.0, top +8.8; ECO tops +8.5 / +7.0; metal-only +7.0
     - 0
     - 0
     - spares: lane 482, readout 352, top 249; placed cells lane 25,716, readout 20,095, top 8,535
   * - 047
     - all levels, base, blanked samples and the guard-overflow lane (the rest in progress)
     - first closing run of release 1.4, ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from a clean
       checkout of e745c6b: the base with spares, the blanked-samples top and the guard-overflow lane
       SIGNOFF PASS with the release bars; flat timing fails on the guard-overflow and metal-only revisions (``_12798_/B``
       322.10 ps); the other ECO runs were going at this record
     - lane +22.0, readout +38.6, top +16.3
     - 0
     - lane +7.3, readout +5.0, top +9.6
     - 0
     - 0
     - 131,491 placed cells without spares, 2,529 spares
   * - 048
     - all levels, base, ECO revision and metal-only revision
     - closing run ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from a clean checkout of 47ea53d,
       with the shift-mode constraints that hold SE at 0 on every clock gate, stopped at 22:28 and resumed
       in the same clone: every configuration of the base, the ECO revision and the metal-only revision
       SIGNOFF PASS with the release bars in both modes; every check of our own passes on every revision
     - lane +22.0, readout +38.6, top +16.5; ECO tops +16.2 and +15.6, ECO lane +21.9, metal-only top +10.85
     - 0
     - lane +7.3, readout +5.0, top +8.8; ECO tops +8.5 and +7.0, ECO lane +7.3, metal-only top +7.0; shift mode the same
     - 0
     - 0
     - shift mode: 0 register clock pins without a rising edge (2,400 a lane under release 1.3's constraints)
