Run 024: the ECO revision on the stage-by-stage base, and the fixes that its sign-off runs asked for
===================================================================================================

``make eco`` and the revisions' sign-off runs in this checkout's ``build/``, on the base of runs 015
and 021 (the stage stamps of every base level matched the inputs of commit 9c97b90, so that base is
the one that a rebuild gives; run 025 confirms it). Commits 9c97b90 to the fixes named below.

Except lists
------------

Each ECO's report (``5_eco.cones.txt``) names the start cells that the patch rewires and the flops
that now follow a new flop in a scan chain. The ``except`` lists of ``signoff/eco/*/`` were taken from
these reports (commit 9c97b90):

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
     - 7
     - 0
   * - ECO 2, lane
     - 24 (8)
     - 1 (the output buffer of ``status[2]``)
     - 7
     - 0
   * - ECO 2, top
     - 64 (16)
     - 8 (the four lanes, ``held_rdata[8:11]``)
     - 12
     - 20 (gates of the old read data)

On this base the hub keeps ``bc_mac_acc`` apart from ``bc_mac_valid`` (the keep list of synthesis),
so ECO 1 rewires ``bc_mac_acc`` alone; the plan's paragraph on the late changes and review row R19
were corrected to say so.

What the sign-off runs found
----------------------------

.. list-table::
   :header-rows: 1

   * - revision, level
     - check
     - tool's line
     - cause and fix
   * - ECO 1, top
     - rtl
     - ``9 of 1547 registers' next states differ from the RTL: bc_mac_acc,
       u_hub.smp_blank_entry[0] ...``
     - The new column of blank marks is an unpacked array of one-bit elements, which the reader
       flattens with element 0 at the top, so each flop carried the mirrored element's name. ECO
       synthesis now renames it as the base's arrays are (``ECO_BIT_ARRAYS_vmac``, commit cfa1d84).
       Afterwards: rtl, equiv and frozen pass.
   * - ECO 2, lane
     - electrical
     - ``port_buffers: 1 ports meet logic with no buffer or pad between: status_clear[2]``
     - The base left ``status_clear[2]`` unread, so ``buffer_ports`` gave it no buffer. The ECO
       stage now gives a BUFx2 to each input port that the base left unread and the patch reads
       (commit 5f19365): the lane's ``status_clear[2]`` and the top's ``smp_channel[7]``.
       Afterwards the lane's run fails only ``record`` (no row yet, as expected without
       ``--record``): 29 checks pass.
   * - ECO 2, top
     - electrical
     - ``slew/func/SS: 13 pins over; worst guard_overflow_cell_105/A 0.4226 ns (at most 0.32),
       mac_slot[5]/SI 0.4056 ns``
     - New nets are timed without wires in the ECO stage, and the corridor stages of status and
       clear bit 2 are new flops (SDFHx1) with hops of about 150 um. The ECO stage now runs
       ``repair_design`` on the ECO's own nets before its route, on wires estimated from the
       placement, with a fifth of the limits kept back: every start net and every start cell but the
       rewired loads are dont_touch, and the delay cells are barred.

Four tries of that repair failed first, each on the top of ECO 2, with the repair on the extracted
routes after the first detailed route: with the rewired start loads dont_touch too, ``RSZ-3006 Failed
to insert buffer before loads``; with the delay cells still free from the hold repair, ``DRT-0073 No
access point for wire2561/A (HB1xp67_ASAP7_75t_L)``; with the repair's cells renamed before the second
route, ``DRT-0297 inst wire2557 not found in db``; and with the renaming moved after it, the router's
second run stopped with signal 11. The script as committed repairs on estimated wires before the only
route and renames the repair's cells after it; on the top of ECO 2 it added 14 buffers and resized 5 new
cells, and the final report listed no slew, capacitance or fanout violator (setup +29.4 ps, hold
+6.6 ps in the flow's final report).

Not run here: the ECO revisions' own checks and the top's runs after the last fix; those come from
run 025.
