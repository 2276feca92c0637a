Run 047: first closing run of release 1.4
=========================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`` in a fresh clone of commit e745c6b with
``build/`` a link to an empty folder, 8 threads a level, two levels at a time, in one invocation from
02:15 UTC on 2026-12-28. The checkout was not moved. Run 046's trial builds of the fixes (channel buffers,
metal-only hold on the routed wires) ran beside it until 06:10, two or three jobs of 8 threads on 15
cores, so its stages took longer than run 044's. The ECO configurations' ``[frozen]`` except lists are
those written from run 046's ECO reports (commits 9cdfd27 and e745c6b).

Run 046 had found, on the same inputs and after this run had started, that the guard-overflow top and
the metal-only top built on it miss the slew limit at one pin (``_12798_/B``, 0.3221 ns against 0.32 ns
at SS). This run carries that miss; the fixes are in later commits (Runs, run 046).

Build
-----

- The partitions' final databases and GDS and the guard-overflow lane's final database are byte-equal
  to run 046's (md5).
- The top's sign-off figures equal those of run 046's first top (setup +16.253 ps, hold +9.56 ps), whose
  database had been replaced by the trial of the channel buffers before this run's top was done.

Base: sign-off
--------------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
     - power at TT (mW)
   * - ``vmac_lane``
     - PASS (28 passed)
     - PASS (29 passed)
     - +22.0 / +7.3
     - 32.631
   * - ``vmac_readout``
     - PASS (28 passed)
     - PASS (29 passed)
     - +38.6 / +5.0
     - 16.554
   * - ``vmac``
     - PASS (29 passed)
     - PASS (30 passed)
     - +16.3 / +9.6
     - 151.23 (the strip)

The base with spares is signed off at every level with the release bars (06:58 UTC). Its top has 249
spares beside 8,532 placed cells.

ECO revision: sign-off
----------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
   * - blanked samples, ``vmac``
     - PASS (30 passed)
     - PASS (31 passed)
     - +14.6 / +8.6 (strip power 151.26 mW)
   * - guard overflow, ``vmac_lane``
     - PASS (29 passed)
     - PASS (30 passed)
     - +21.9 / +7.3 (lane power 32.65 mW)

The blanked-samples top and the guard-overflow lane are signed off with the release bars on the base
with spares, and their ``frozen`` checks passed with the except lists written from run 046's reports. The
guard-overflow top's runs started at 08:34 UTC, after this record was written; run 046 found its one
slew miss on the same inputs, and the metal-only top carries it too.

Checks of the project's own
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - blanked samples
     - guard overflow
     - metal-only
   * - flat timing, setup at SS (func / shift)
     - PASS +13.07 / +449.79 ps
     - PASS +17.38 / +449.79 ps
     - FAIL +12.57 / +206.74 ps, one pin over its slew limit (``_12798_/B`` 322.10 ps)
     - FAIL +7.81 ps (func), the same pin
   * - flat timing, hold at TT / FF
     - +13.40 / +5.03 ps, both modes
     - +13.40 / +5.03 ps
     - +13.40 / +5.03 ps
     - +13.40 ps at TT (FF not yet read)
   * - scan shift
     - PASS: lane 2, readout 2, top 12 chains
     - PASS, 12 chains
     - PASS: lane 2, top 12 chains
     - (to come)
   * - four-state reset check
     - PASS, 19 outputs, on the RTL of every step
     -
     -
     -

Flat timing's setup at SS fell against release 1.3 (+25.14 ps) to +13.07 ps on the base, on the top's
worst path (``cmd_data[62]`` to ``command_token_op[1]``), 3.2 ps below the top's sign-off figure with the
partitions as views, whose port budgets count from the top registers' mean clock arrival (Design review,
R43). Its hold at FF, +5.03 ps (1.3: +5.58 ps), is the readout's own path from ``result_imag[22]`` into
the queue's register file, +5.0 ps in the readout's sign-off. The shift-mode figure rose from +389.24 to
+449.79 ps.

Not in this record: the guard-overflow top's and the metal-only revision's sign-off runs, the rest of
their flat timing, the correlation, the metal-only scan shift, the IR sums, the checkout check and
``make handoff``. The session ended with the run still going, and its build folder did not survive on
the next machine, so those results were never read. Run 048 is the closing run that followed.
