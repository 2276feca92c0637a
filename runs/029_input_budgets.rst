Run 029: minimum input budgets of the readout's lane buses
==========================================================

Every partition input had a minimum input delay of 0 ps from the mean clock arrival, so the readout
had 805 delay cells on its 804 lane-bus pins (one pin took two). Those pins are driven only by the lanes' output
registers, which leave at least 30.0 ps after their own mean at FF, and the far lanes' buses cross a
near lane's feedthrough as well (run 026). The readout now gives its near buses (``lane1_*``,
``lane2_*``) 14 ps and its far buses (``lane0_*``, ``lane3_*``) 40 ps, each the earliest launch less
the derates on the top's unshared clock branches and 5 ps (Clevedon-VMAC design plan, Timing
budgets). The other partition inputs keep 0 ps. The figures are run 027 (commit f4ed3e7) against
release 1.0 (run 025).

Hold repair of the readout at the tree stage::

    release 1.0    [INFO RSZ-0032] Inserted 949 hold buffers.
    run 027        scan hops within a clock group: 3700 of 3702 SI pins
                   [INFO RSZ-0032] Inserted 417 hold buffers.       (10 ps, hops set aside)
                   [INFO RSZ-0032] Inserted 62 hold buffers.        (hops at 8 ps)

Hold cells of the final readout, by the source that each one delays:

.. list-table::
   :header-rows: 1

   * - source
     - release 1.0
     - run 027
   * - far buses (``lane0_*``, ``lane3_*``)
     - 402
     - 3
   * - near buses (``lane1_*``, ``lane2_*``)
     - 403
     - 402
   * - other input ports
     - 15
     - 15
   * - scan hops and other flops
     - 154
     - 78
   * - SRAM inputs
     - 21
     - 23
   * - placed cells of the readout
     - 20,984
     - 20,494

No cell came back in the top: its hold repair added 173 cells at the tree stage against 215 in
release 1.0, and none of them sits on a lane bus. Flat timing of the whole strip at FF
(``make flat-timing``, the final netlists and extractions of every level) times the buses with the
real launches:

.. list-table::
   :header-rows: 1

   * - flat hold at FF, worst slack
     - release 1.0
     - run 027
   * - lane buses, near lanes to readout
     - not listed
     - +62.32 ps
   * - feedthrough, far lanes to readout
     - +133.07 ps
     - +88.48 ps
   * - whole strip, func / shift
     - +5.05 / +2.05 ps
     - +2.55 / +0.36 ps (stream pins to lanes)

The far buses gave up 44.6 ps of the 133 ps that their delay cells had added, and keep 88.5 ps.
The near buses keep their delay cells, since 14 ps is short of what the readout's port registers
need at the 10 ps repair margin; in flat timing they have 62.3 ps. The strip's worst hold path is
elsewhere, on the stream pins into the lanes, whose budgets did not change.

Not checked
-----------

- The near buses' 62.3 ps in flat timing suggest a larger budget would hold, because the top clocks
  the lanes' flops 13 to 22 ps after the readout's at FF. That skew is not checked by the top's tree
  stage, so it is not counted.
- The stream pins into the lanes fell from +5.05 to +2.55 ps (func) and from +2.05 to +0.36 ps
  (shift) with the rebuilt lanes and top. Their budgets and the lanes' repair margin are unchanged.
