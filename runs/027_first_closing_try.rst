Run 027: the first closing run of release 1.1, cut off
======================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` in a clean clone with ``build/`` a link to an empty
folder, 8 threads a level, on the flow of runs 026 and 028 to 031. It found two faults, each fixed by a
commit, and was cut off when its machine was stopped; its checkout and build did not survive. Runs 028
to 031 take their figures from its base, which was built once, at commit f4ed3e7.

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-26)
     - commit
     - what ran, and what it found
   * - 03:15 to 04:58
     - f4ed3e7
     - Every level of the base to GDS and views (03:15 to 04:39). The lane passed ``--record`` and
       ``--release``. The readout's ``--record`` failed the ``sdc`` check: its minimum input budgets
       on the lane buses are above 0 ps, and the configuration's one port entry for every port allowed
       none. Fixed in aceba5f: port entries for ``lane1_*`` and ``lane2_*`` (near) and ``lane0_*`` and
       ``lane3_*`` (far) ahead of the entry for every port. The ECO revisions' patches then failed to
       apply, since the plan's text around them had changed; they were written again (1ed5e27).
   * - 05:02 to 05:44
     - dd51d36
     - The lane and the readout passed ``--record`` and ``--release`` (readout: 29 passed). The top's
       ``--record`` failed the ``electrical`` check alone: a slew of 0.336 ns at ``_12798_/B`` against
       0.32 ns at SS, after the ECO stage's third electrical round had resized two cells. Fixed in
       b93526a: the top's ECO stage repeats its electrical rounds until one changes nothing, at most six.
   * - 05:45
     - b93526a
     - The top rebuilt from its ECO stage; the machine was stopped a few minutes later.

A new clean clone at b93526a (06:02 UTC) built the base again and reached the lane's detailed route,
with the same stitch figures as at f4ed3e7 (``hops: 4684 within a clock group, 24 across groups; flop to
flop 23355 um``); it was stopped at 07:07 for the port buffer change of run 031, and run 035 is the
closing run on that flow.

Figures of the base built at f4ed3e7
------------------------------------

From the runs and reports of the first invocation; the top's are from before the slew fix.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup SS / hold FF (ps)
     - placed cells
     - power TT (mW)
   * - ``vmac_lane``
     - SIGNOFF PASS, ``--release``
     - +22.7 / +5.8
     - 25,966
     - 32.58
   * - ``vmac_readout``
     - SIGNOFF PASS, ``--release`` (29 passed)
     - +57.8 / +5.2
     - 20,494
     - 16.52
   * - ``vmac``
     - ``--record`` failed ``electrical`` (one slew)
     - not judged
     - not kept
     - not kept

Flat timing of the first invocation's final layouts: setup +22.74 ps at SS (func), hold +2.55 ps (func)
and +0.36 ps (shift) at FF.

Not checked
-----------

- The top of this run was never signed off, and its placed cells and power were not kept.
- The ECO revisions were built on this base only in part (the top of the first ECO and part of the
  second) and never run through sign-off.
