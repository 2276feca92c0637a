Run 038: timing models at sign-off conditions
=============================================

Release 1.1's views came from OpenSTA's ``write_timing_model``. We read its source (OpenSTA,
``search/MakeTimingModel.cc``) and its output, and timed the same ports on the lane's netlist and
extraction in ``sta``, on run 037's layout (``/var/cache`` copy of its ``build/``), at commit a25097c
and the commits after it up to c766c1b. The writer that replaces it is ``flow/model.tcl`` with
``flow/model_lib.py`` (Clevedon-VMAC design plan, Timing models).

What ``write_timing_model`` leaves out
--------------------------------------

- It moves the SDC's derating factors aside (``Sdc::moveDeratingFactors``) before it times the level and
  puts them back after, so no arc carries the 5% derates or the SRAMs' 10%.
- Its delay calculation runs at the maximum analysis point only, and the clock-to-output and
  combinational arcs keep the late arrival, which the top then reads for hold too.
- Each check is one scalar, timed at the slews that the session happens to give: with the drivers left
  out (as the 1.1 flow did, since a driving cell on ``clk`` enters every arc), an ideal clock and data
  slew.
- The 1.1 top's own constraints derated the partitions' delay arcs again with the top's 5%, which came
  close to the late sense for setup and left hold at the partitions' outputs timed with late delays.

``smp_data[8]`` of the lane at FF
---------------------------------

The lane alone, with its constraints, times the stream input's hold through the capture clock
(``clkbuf_leaf_43_clk_regs``, 148.6 ps at 1.05) and two delay cells (62.6 ps at 0.95). In the fast
views:

.. list-table::
   :header-rows: 1

   * - view
     - hold arc, rise (ps)
     - at clock / data slew
     - correlation at FF func, hold (model - flat)
   * - 1.1, ``write_timing_model``
     - 70.73 (scalar)
     - none given
     - +11.08 ps (optimistic)
   * - 1.2, derated, table
     - 81.44 / 91.46 / 66.14
     - 5 / 5, 60 / 5, 5 / 80 ps
     - +0.20 ps

The clock slew at the pin moves the arc by 10 ps and the data slew by 15 ps over the tables' range, so
a scalar can't serve: at the strip's slews (about 4 ps of clock and 18 ps of data) the arc is 78.1 ps.
At SS the 1.1 view was 18.1 ps optimistic in hold and 17.8 ps in setup at this port; the 1.2 views are
within 0.35 ps.

Faults found on the way
-----------------------

- A load set with ``set_load`` after the first timing update left the output net without its
  parasitics (the report showed 23.04 fF and no wire delay where the extraction gives 23.10 fF and
  2.06 ps), so the first figures of ``rd_valid`` were 1.7 ps early. The writer now reads the extraction
  again after each load of its tables.
- The feedthrough inputs own no arc in the structure, so they first kept the constraints' input delays
  and no slew, and the feedthrough arcs carried the budget (534.5 ps late instead of 55.9 ps). They are
  now timed like every other input.
- The review of the plan's change (Design review, R39 to R44) found that the top's filter
  ``is_hierarchical == false`` matched no partition, so the top's 5% fell on the views' derated arcs;
  that one view per corner times hold at SS and setup at TT and FF with the wrong sense of delay; that
  slews of up to 447 ps reach partition pins at SS with no check on them; and that the resets' bound
  can't be a Liberty check. The first trial of the top (run 040) was stopped on the first of these.
- The other-sense bound first stood at 0.83. The writer failed the readout's SS view on it
  (``queue_level[4]`` at 0.829), so the bounds are 0.80 and 1.25.

Early against late
------------------

The early clock-to-output lies 14 to 17% below the late one in the partitions, more than the derates'
9.5%, since the early and late slews along the path differ too:

.. list-table::
   :header-rows: 1

   * - level, view
     - least early / late
     - most late / early
     - at
   * - lane, SS / TT / FF
     - 0.853 / 0.859 / 0.862
     - 1.173 / 1.164 / 1.160
     - ``rd_data[151]``
   * - readout, SS / TT / FF
     - 0.829 / 0.836 / 0.839
     - 1.207 / 1.197 / 1.192
     - ``queue_level[4]``

Figures from the 1.1 partitions' layouts (identical to run 040's partitions), written by
``flow/views.sh`` in 2 min 26 s (readout) and 3 min 11 s (lane) with six sessions side by side.
