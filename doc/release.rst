Clevedon-VMAC release 1.0
=========================

Release 1.0 ships both revisions of the block: the base, and the ECO revision, which carries the
specification's two late changes (blanked samples, then guard overflow) as ECOs on the routed base.

Commit and run
--------------

The release is the commit that carries this note. Its RTL, scripts and sign-off configurations are
those of commit 1be6ec0; the commits after it change only the records in ``runs/``, the README and
the documents in ``doc/``, none of which a build stage reads. The RTL is frozen at 179cdb1.

Every figure comes from run 025, ``make signoff`` from a clean clone into an empty ``build/`` on 8
threads a level. It built the base at commit 5f19365 (19:50 to 21:16 UTC on 2026-12-25) and was stopped
before its sign-off phase, because run 024 had found the ECO's slew fault on the top of the guard
overflow ECO. ``make signoff SIGNOFF_RELEASE=1`` at commit 1be6ec0 in the same checkout then found every
base stage up to date, built the ECO revision, and ran ``signoff run --release`` on every level of both
revisions, with every check of the project's own (21:39 to 23:21 UTC). ``make handoff`` in that
checkout wrote every view of both revisions. The run's record (Runs, run 025) gives the figures level
by level.

Sign-off with the release bars
------------------------------

``signoff run --release`` runs every check, fails on any open item, and compares the run's main
figures with ``runs/signoff.csv`` (within 2%). Each ECO configuration had no row there, so it was run
once with ``--record`` first.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict
     - setup SS / hold FF (ps)
   * - base
     - vmac_lane
     - SIGNOFF PASS (29 passed)
     - +20.1 / +6.6
   * - base
     - vmac_readout
     - SIGNOFF PASS (29 passed)
     - +30.0 / +5.6
   * - base
     - vmac
     - SIGNOFF PASS (30 passed)
     - +31.4 / +6.1
   * - ECO revision
     - vmac_lane
     - SIGNOFF PASS (30 passed)
     - +19.5 / +6.6
   * - ECO revision
     - vmac_readout
     - the base's readout and its run
     - +30.0 / +5.6
   * - blanked samples (ECO 1)
     - vmac
     - SIGNOFF PASS (31 passed)
     - +31.2 / +8.6
   * - ECO revision (ECO 1 and ECO 2)
     - vmac
     - SIGNOFF PASS (31 passed)
     - +31.7 / +6.6

Each ECO kept the netlist, clock trees and placement of its start, with the added cells, their flops on
existing clock leaves and in the nearest scan chains, listed under ``[frozen]``: blanked samples added 47
cells to the top and moved none; guard overflow added 28 to the lane and 88 to the top (20 gates of the
old read data removed) and moved none. Each final netlist was proved equal to the patched RTL
(``equiv``, ``rtl``).

Checks of the project's own, run by the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing, every level's final netlist and extraction (setup SS; hold FF func / shift)
     - +24.38 ps; +5.05 / +2.05 ps
     - ECO 1: +24.38 ps; +5.23 / +1.77 ps. ECO revision: +19.54 ps; +5.15 / +1.86 ps
   * - scan shift through every chain of the final netlists
     - pass: top 12 chains, partitions 2 each
     - pass: top 12 chains after each step, lane 2
   * - four-state reset simulation
     - pass, 19 control outputs
     - pass on the RTL of each step
   * - IR sum, top and worst partition against 2.5%
     - 1.15%
     - 1.15% after each step
   * - floorplan checks of the partitions, checks of the top
     - pass
     - not run: the ECOs keep the floorplan

Pending rows
------------

``signoff/pending`` is empty: no check fails, and nothing is open at any level of either revision.

Known weaknesses
----------------

These fail no check and are not pending rows. Each stands in the README with its run.

- The strip has 142,579 placed cells against the specification's about 120,000 (117,347 logic cells).
  A scan-hop hold margin that would save about 2,270 cells was measured (run 022) and is not in the flow.
- Two mutation survivors that no check written from the specification can fail (run 012).
- A READ behind four waiting LOAD commands exceeds the latency limit; the interface note excludes the
  case (Design review, R24).
- The top's M7 straps lie off the M7 track grid (Design review, R28); routing and drc cover it.
- The SRAMs are the platform's fakeram macros with a typical timing view only and empty layout cells,
  so every SS and FF figure that rests on an SRAM arc is an estimate (Clevedon-VMAC integration, What the
  views rest on).

Hand-off views
--------------

``make handoff`` builds, for both revisions and every level, the GDS, the LEF abstract, Liberty at SS,
TT and FF, the netlist, SPEF per corner and the SDC of each mode, into ``build/handoff``; they are
built, not committed. Clevedon-VMAC integration says how to place and connect the block and what differs
between the revisions.

Rebuilding
----------

From a clean checkout, ``make signoff SIGNOFF_RELEASE=1`` rebuilds both revisions and repeats every
run above; stages are redone when the content of their inputs changes, at a fixed 8 threads.
``make handoff`` then writes the views.
