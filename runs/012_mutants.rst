Run 012: tests for the surviving mutants
========================================

Commit 3b1f982. The mutation check of ``signoff run`` passed on every level
but named survivors. Each survivor of the default draw and of the draws with
``--seed`` 2, 3 and 4 was either given stimulus that shows it at the ports, or
shown to be equivalent at the ports. Each new stimulus was seen to fail on its
mutant, applied by hand to a scratch copy of the RTL; ``rtl/`` is unchanged.

Killed
------

.. list-table::
   :header-rows: 1

   * - draw, level, mutant
     - stimulus
     - failing line on the mutant
   * - default, readout 4 (imaginary rounding tree, level-2 group into the
       level-3 OR)
     - errors case: leading one of the sum at every place 0 to 86
     - ``ERROR result 94 ... got 00700000000af009600, expected 00744800000af009600``
   * - default, readout 19 (``ones[9]`` inverted)
     - the same sweep, small sums
     - ``ERROR result 81 ... got 0033e86bd9b00000000, expected 0033e86bd9ba9000000``
   * - default, readout 28 (``ones[85]`` select stuck at 0)
     - the sweep with random lower bits
     - ``ERROR result 210 ... got 0273c000000d2042b03, expected 0273c000000d2021581``
   * - default, readout 26 (fetch limit)
     - queue_fill drains 128 held results with ``res_ready`` high
     - ``ERROR 128 held results took 254 cycles to leave with res_ready high``
   * - seed 2, lane 19 (operand select, context 11)
     - shuffled sweep
     - ``ERROR result 107 ... got 00b34872ca3ca800000, expected 00b34872ca2ca800000``
   * - seed 2, top 21 (``bypass_hit`` bit 5, lane 2)
     - tokens case: a FILL in the slot of the next packet's first beat
     - ``ERROR result 186 ... got 017320031543235aaac, expected 01731bffde0327435ec``
   * - seed 3, lane 12 (``bypass[0]`` inverted)
     - the same, with subnormal operands
     - ``ERROR result 121 ... got 003308e4f2031273930, expected 003308e4f20317f6ba0``
   * - seed 3, top 97 (FILL-after-SPILL guard skipped on the direct path)
     - status case: SPILL and FILL of one word back to back
     - ``ERROR result 8 ... got 023cb615ad3c8672071, expected 0234362788ec2a1b80c``
   * - seed 4, lane 27 (``infinite[2]`` left out of ``special``)
     - registers: one beat per operand position with that operand infinite
     - ``ERROR ERRORS after a beat with operand 2 infinite: read 000000e0 at 00c, expected 000000f0``

The twelve runs took 283.8 us of simulated time against 272.8 us before
(``rtl_simulation_s`` 1.854 against 1.835). After the change the seed-4 lane
draw passes at 26 of 30, where it had failed at 24.

Equivalent at the ports
-----------------------

- Resets. A reset of at least 80 ns gives about 78 cycles of synchronous
  reset. Lane 92 (``beat_acc`` reset lost): ``mac_valid`` clears on the first
  edge, so the four-stage shift is zero four cycles later, and ``beat_acc``
  acts only through ``beat_write`` and ``operand_select``, which the same
  reset holds at 0. Readout 106 (``fetching`` reset lost): ``stored`` clears
  first, and the one stray ``fetching`` writes only ``buffer[0]``, which is
  written again before it is read. Top 28 (``result_event``), top 90
  (``token_valid``), readout 5 and 104 (``res_sop``), top 6 and 100 (register
  handshake resets) follow the same pattern: the value is cleared or never read
  before the reset ends, or it falls inside the 5-cycle reset window of the
  register port.
- Memories. Lane 110 (``held`` written on every pop): ``load_addr`` restarts
  at 0 on reset and on eop, so every odd pop follows the even pop that writes
  ``held`` again. Extra coefficient SRAM reads and an inverted spill address
  bit change only data that the select masks, or rename words consistently.
  ``command_bank`` inverted swaps two identical banks for both LOAD and MAC.
- Outputs that nothing reads: ``res_eop`` while ``res_valid`` is low, the
  ``queue_level`` guard that the 128 credits never reach, ``rd_data`` while
  ``rd_valid`` is low, and the clock gate's test enable, which only
  ``scan_en`` high shows.

Open
----

- Top 109 (direct token path always blocked) adds one cycle to a READ that
  reaches an idle hub, 19 instead of 18, within the 20-cycle limit, so no
  check written from the specification fails on it.
- Readout 5 of seed 2 (the ``ones[101:100]`` pair) shows only for sums of at
  least 2^100, which needs about 131,000 full-scale beats, more than the
  stream sources hold. It is not tested.
