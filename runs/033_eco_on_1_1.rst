Run 033: both ECOs on the release 1.1 base
==========================================

The ECO scripts of release 1.0 ran unchanged in method on run 035's base (commit a03ad41), inside run
035's ``make signoff``: synthesis of the patched RTL, the changed registers' fan-in cones copied into
the routed database (``flow/eco_cones.py``), new flops on the nearest clock leaf of their own clock
group and in the nearest chain, then legalization with every start cell locked, routing of the touched
nets and the base's final stage.

Except lists
------------

Each ECO's report (``5_eco.cones.txt``) names the start cells that the patch removes or rewires and the
flops that now follow a new flop in a scan chain. ``make eco-frozen`` wrote the ``[frozen]`` except lists
from this base's reports (``flow/eco_frozen.py``). The lane's list came out as that of run 027's base;
the top's lists changed, since the new flops' scan neighbours are other flops of the hub on this base
(commits 2b83f98 and 2c13c02).

.. list-table::
   :header-rows: 1

   * - level
     - new cells (flops)
     - start cells rewired
     - scan neighbours
     - start cells removed
   * - ECO 1, top
     - 41 (9)
     - 1 (``bc_mac_acc``)
     - 7 (``u_hub.token_entry[...]``)
     - 0
   * - ECO 2, lane
     - 24 (8)
     - 1 (the output buffer of ``status[2]``)
     - 7
     - 0
   * - ECO 2, top
     - 64 (16)
     - 8 (the four lanes, ``held_rdata[8:11]``)
     - 14
     - 20 (gates of the old read data)

Each ECO that reads a port its base left unread put a port buffer on it: ``smp_channel[7]`` in the top
(ECO 1) and ``status_clear[2]`` in the lane (ECO 2).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step, level
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
     - cells added, moved
     - placed cells
   * - blanked samples, vmac
     - FAIL (29 passed; levels)
     - FAIL (30 passed; levels)
     - +37.8 / +6.0
     - 49, 0
     - 8,404
   * - guard overflow, vmac_lane
     - OPEN (28 passed; clocks, a pending row)
     - FAIL (29 passed; clocks)
     - +9.6 / +6.0
     - 27, 0
     - 25,927
   * - guard overflow, vmac
     - FAIL (29 passed; levels)
     - FAIL (30 passed; levels)
     - +37.1 / +7.8
     - 92, 0
     - 8,476

Every ECO configuration passed ``frozen``, ``equiv``, ``rtl`` and its size goals (at most 300 cells
added and 1,000 moved). The tops failed ``levels`` only, on the partitions' misses; the lane of the ECO
revision failed ``clocks`` on the base's leaf (62.89 ps at TT against 60 ps, the same four pins).
Release 1.0's ECOs added 47 cells to the top (ECO 1), 28 to the lane and 88 to the top (ECO 2), and
moved none.

Not checked
-----------

- The lane of the ECO revision keeps the base lane's clock tree, so its clock-pin slew miss is the
  base's.
