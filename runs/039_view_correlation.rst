Run 039: correlation of the timing views with flat timing
=========================================================

``make correlate-REVISION`` (``tests/correlation``) times every port of every level's model in a
wrapper that holds the model alone, with the level's clocks, port budgets, drivers and loads, and the
same ports on the flat layout, as ``make flat-timing`` reads it: a partition's own netlist and
extraction, or every level's for the top. Both sides read the level's constraints with the port budgets
anchored at the same offset from the clock's source edge, the mean clock arrival that the flat session
measures, so a difference comes from the model alone. It runs at SS, TT and FF in both modes, for setup
and hold, and fails where a model's slack is more than 2 ps above flat's, or where flat timing times a
port that the model leaves untimed. The top's two resets are listed apart: their only bound is a
``set_max_delay`` to the synchronizers, which the views leave to the constraints (Design review, R42).

Both runs below time run 037's layouts (release 1.1, its ``build/`` kept in ``/var/cache``), so the two
sets of views stand for the same silicon. Commit c766c1b's script; the 1.2 views from commits cfa6e4c
(partitions) and edec10a (top).

The 1.1 views fail
------------------

With the 1.1 views (``write_timing_model``, no derates inside, one view a corner) and the level's
constraints derating the model's delay arcs, as the 1.1 top did, the check fails at every level,
corner and mode (``make correlate-base CORRELATE_CONVENTION=bare``, 16 min at three sessions side by
side). Worst optimism, model slack less flat slack, in func mode (shift gives the same at the
partitions):

.. list-table::
   :header-rows: 1

   * - level
     - analysis
     - SS
     - TT
     - FF
   * - ``vmac_lane``
     - setup
     - +17.79 (``smp_data[8]``)
     - +13.18
     - +10.55
   * - ``vmac_lane``
     - hold
     - +19.44 (``bc_mac_valid``)
     - +13.94
     - +11.08 (``smp_data[8]``)
   * - ``vmac_readout``
     - setup
     - +17.58 (``tag_valid``)
     - +12.79
     - +10.02
   * - ``vmac_readout``
     - hold
     - +25.20 (``queue_level[4]``)
     - +16.63
     - +12.31
   * - ``vmac``
     - setup
     - +132.68 (``scan_in[5]``)
     - +110.89
     - +92.75
   * - ``vmac``
     - hold
     - +47.22 (``cof_valid``)
     - +34.27
     - +27.19

The partitions miss by the derates' share of their clock and data paths. The top's model, written
through the partitions' views, adds their misses to its own, and its scalar checks miss the 151 ps slew
that ``scan_in[5]`` reaches at a lane's pin at SS. In shift mode the 1.1 top view also carried a setup
check of 8,011 to 8,039 ps on ``reg_rst_n``, the period less the slack of a ``set_max_delay``.

The 1.2 views pass at the partitions
------------------------------------

Same layouts, the partitions' 1.2 views (late and early per corner and mode, read with ``-max`` and
``-min``, instance derate 1.0):

.. list-table::
   :header-rows: 1

   * - level
     - analysis
     - worst optimism SS / TT / FF (ps)
     - worst pessimism SS / TT / FF (ps)
   * - ``vmac_lane``
     - setup
     - 0.73 / 0.48 / 0.26
     - 18.20 / 13.90 / 11.04 (``ft_in_data[128]``)
   * - ``vmac_lane``
     - hold
     - 1.19 / 0.91 / 0.62 (``rd_data[60]``, ``rd_data[56]``)
     - 33.62 / 20.70 / 13.76 (``ft_in_data[197]``)
   * - ``vmac_readout``
     - setup
     - 0.69 / 0.61 / 0.34
     - 0.86 / 0.61 / 0.38
   * - ``vmac_readout``
     - hold
     - 1.08 / 0.77 / 0.53
     - 5.08 / 3.52 / 2.46 (``lane3_data[116]``)

``smp_data[8]`` now reads 0.06 to 0.35 ps above flat timing at every corner (0.20 ps in hold at FF,
against 11.08 ps with the 1.1 view).

Every port whose pessimism exceeds 10 ps is a lane feedthrough bit (``ft_in_*`` with its ``ft_out_*``,
670 port checks). Each ``ft_in`` bit runs about 120 um inside the lane to an output buffer at the far
edge. A Liberty pin has one lumped capacitance: the late view's whole net (wire and pins) slows the
wrapper's driver more than the shielded net does in flat timing, and the early view's pins alone speed
it, so the model is pessimistic on both sides. We keep both, since either one shared would be optimistic
on the other side.

The top's model
---------------

The top's first 1.2 model (commit c766c1b, the clock pin at the net's whole 7.39 fF) missed by 0.13 ps:
hold at ``res_data[40]`` at SS was 2.13 ps above flat timing (1.93 at TT, 1.78 at FF), and setup at
``scan_in[1]`` 1.70 ps. Both point to a clock 2 ps late in the wrapper. The strip's ``clk`` pin has 65 um
of wire (5.1 fF) before the first trunk buffer, which the sign-off driver (``BUFx4``) sees partly
shielded, where the wrapper hangs the whole 7.39 fF on it. Lower lumped values only moved the miss to the
inputs (at 6.0 fF, hold on ``cof_sop`` read 2.44 ps optimistic), so the value is not a matter of choice:
commit edec10a writes the clock pin's effective capacitance, the load at which the driver's own table
gives the slew that the extracted net gives it. The partitions' clock pins change by under 0.15 fF.

The top's worst pessimism is ``scan_in[2]`` (15.25 ps setup, 19.62 ps hold at SS), whose pin has
121 um of wire before its first buffer, the lumped-capacitance case of the feedthrough again.

On run 040's layouts, with the trunk's first stage at the ``clk`` pin (commit 956e3a0), every level
passes (``make correlate-base``, 31 min with the top's views, at four sessions side by side). Worst over
corners and modes, model slack less flat slack:

.. list-table::
   :header-rows: 1

   * - level
     - optimism, setup / hold (ps)
     - pessimism, setup / hold (ps)
     - worst pessimism by group (ps)
   * - ``vmac_lane``
     - 0.65 / 1.12
     - 18.20 / 33.62
     - ft 33.62, lane buses (``rd_*``) 0.90, scan 0.62, other 0.18, smp, cof and bc under 0.01
   * - ``vmac_readout``
     - 0.60 / 0.99
     - 0.76 / 4.98
     - lane buses 4.98, res 0.76, other 0.56, scan 0.13
   * - ``vmac``
     - 1.42 / 1.39
     - 15.06 / 14.63
     - scan 15.06, reg 1.00, res 0.29, smp, cof and cmd none

1,348 port checks lie more than 10 ps on the pessimistic side: the lane's 670 feedthrough input and
output checks, and 8 of the top's ``scan_in[2]``, both long wires behind a lumped pin as above.
