Run 043: release 1.3's closing run, begun and cut off
=====================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`` in a fresh clone of commit 526788c with
``build/`` a link to an empty folder, started at 14:01 UTC on 2026-12-27. A closing run takes about six
hours (run 041), so it could not end within the session, and the session's end stops it. It is not the
closing run of release 1.3, and no sign-off figure comes from it. It was run for the question of run
042 that needs the partitions built again: whether they come out byte-equal to run 041's after this
release's changes to the scripts that they read (``flow/load.tcl``, ``flow/electrical.tcl``,
``flow/global_route.tcl``, ``flow/floorplan.tcl``, ``flow/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - level
     - final database, GDS, netlist
     - extraction (SPEF)
   * - ``vmac_readout`` (14:34 UTC)
     - byte-equal to run 041's (``cmp``; md5 b5a373f4...)
     - equal but for its ``*DATE`` line
   * - ``vmac_lane``
     - byte-equal to run 041's (15:14 UTC; md5 f0c1d8bf...), and so are its placement, tree and routes
     - equal but for its ``*DATE`` line

The lane's electrical rounds now write their congestion reports under ``build/vmac_lane/``. The report
of round 2, which changed nothing, holds two horizontal-congestion entries on
``clknet_2_3_0_u_accum.g_context[8].gated_clk`` (usage 200 against a capacity of 5 and 3), the content
of the file that run 041 left under a garbled name in the checkout's root. So that file came from the
``global_route -end_incremental`` of round 2, which named no file then. The clone holds no file outside
``build/`` (``git status --ignored``) after the partitions were built.

What was not reached: the top, the ECO revision, every sign-off run and every check of the project's
own. The closing run of release 1.3 is still to come, from an empty ``build/``.
