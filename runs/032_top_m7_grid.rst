Run 032: the top's M7 straps on the M7 track grid
================================================

Review row R28 left the top's M7 straps off the M7 track grid: 0.16 um straps 0.072 um apart at a pitch
of 10.04 um from an offset of 0.592 um, which the M7 tracks (0.064 um from x = 0.016 um) do not divide.
Each strap then cut into a fourth track in part. ``flow/levels/vmac.tcl`` now sets a pitch of 157
tracks (10.048 um), a strap and its gap of 4 tracks (0.256 um, so a spacing of 0.096 um) and an offset
of 0.312 um from the core's edge (0.216 um), which puts the first VSS strap's centre on track 8
(0.528 um). Each strap covers three tracks whole and leaves the next free. The pairs' centres move by up
to 0.224 um from the partitions' centres (0.224, 0.048, -0.008, -0.040 and -0.216 um, west to east),
against 0.044 um before (Clevedon-VMAC design plan, Power grid; Design review, R28).

The figures are the top of run 035 (commit a03ad41) against release 1.0 (run 025).

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0
     - run 035
   * - M7 straps: width, spacing, pitch, offset (um)
     - 0.16, 0.072, 10.04, 0.592
     - 0.16, 0.096, 10.048, 0.312
   * - M7 routing resources after derating, global route
     - 349,725
     - 349,779
   * - detailed route violations at the end
     - 0
     - 0
   * - sign-off ``grid`` and ``drc``
     - pass
     - pass (drc ran 258 rules, no marker)
   * - static IR drop of the top, sign-off
     - 0.83% on VSS, 0.73% on VDD
     - 0.92% on VSS (6.43 mV at ``u_lane0``), 0.85% on VDD
   * - IR sum, top and worst partition, against 2.5%
     - 1.15%
     - 1.23% (top 0.92%, lane 0.32%)

The top's drop rose by 0.09 points on VSS and 0.12 on VDD and stays under half of the top's 2.0%
share. The straps' centres now stand up to 0.224 um from the partitions' centres, where the solver feeds
each partition; whether that is the cause of the rise was not traced, and the lanes and the readout
changed in the same run. The global route's lines for M7 in run 035::

    Layer     Direction    Original     Derated      Reduction
    M7         Vertical       396669        349779          11.82%
    M7 (final congestion)     349779            24            0.01%             0 /  0 /  0

Not checked
-----------

- The resources of release 1.0 come from run 025's global route log; the drop was not estimated again
  with ``make ir-top`` for the new straps, since sign-off's own ``ir`` check ran on the routed top.
