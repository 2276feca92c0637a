Run 035: make signoff from a clean checkout, release 1.1
========================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` in a fresh clone with ``build/`` a link to an
empty folder, 8 threads a level, two levels at a time. Two tries were stopped when a partition's final
report showed a miss, each fixed by a commit; the third is the run whose figures the README, the
release note and ``runs/signoff.csv`` carry.

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-26)
     - commit
     - what ran, and what it found
   * - 07:09 to 08:14
     - 5f05e47
     - First try, with every port buffer behind a delay cell taken out (run 031). The final lane
       missed hold at FF by 2.46 ps at ``u_accum.addend_real[22]/SI``, behind ``scan_in[0]``: its
       delay cell drove the 85 um wire to the chain's first flop and was resized to a buffer at
       global route. Fixed in 9349c28: a port buffer goes only where its loads lie within 10 um of the
       delay cell.
   * - 08:15 to 09:05
     - 9349c28
     - Second try. The final lane missed setup at SS by 4.6 ps at ``rd_data[193]``: global route's
       setup repair stopped at its 10 ps margin (+10.8 ps) and the path lost 15.4 ps to extraction.
       Fixed in a03ad41: the partitions' global route repairs setup to the tree stage's 20 ps.
   * - @TIME3@
     - a03ad41
     - The closing run: every level of the base, the ECO revision on it, every sign-off run with
       ``--record`` and then ``--release``, and every check of the project's own.

@BODY@
