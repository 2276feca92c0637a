Clevedon-VMAC interface
=======================

Clevedon-VMAC is the complex multiply-accumulate array of one vector signal
processor. It takes complex FP16 samples and coefficients on two 128-bit
streams and commands on a 64-bit stream, accumulates exact products in four
lanes, and returns complex FP32 sums on a 64-bit result stream. This note
gives everything that is visible at the ports and registers. It is written so
that a testbench can be built from it alone.

Ports
-----

All stream and scan ports are timed on ``clk``. The register port is timed on
``reg_clk``. ``rst_n`` and ``reg_rst_n`` are asynchronous at the pins.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 983.04 MHz (1017.25 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - sample stream handshake
   * - ``smp_data``
     - in
     - 128
     - one complex FP16 sample for each lane; lane l takes ``[32l+31:32l]``
   * - ``smp_sop``, ``smp_eop``
     - in
     - 1, 1
     - packet marks
   * - ``smp_channel``
     - in
     - 8
     - ``[3:0]`` context slot, ``[6:4]`` ignored, ``[7]`` reserved (ignored)
   * - ``cof_valid``, ``cof_ready``
     - in, out
     - 1, 1
     - coefficient load stream handshake
   * - ``cof_data``
     - in
     - 128
     - one complex FP16 coefficient for each lane; lane l takes ``[32l+31:32l]``
   * - ``cof_sop``, ``cof_eop``, ``cof_channel``
     - in
     - 1, 1, 8
     - packet marks; the channel is ignored
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command stream handshake
   * - ``cmd_data``
     - in
     - 64
     - one command a beat
   * - ``cmd_sop``, ``cmd_eop``, ``cmd_channel``
     - in
     - 1, 1, 8
     - packet marks; the channel is ignored
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - result stream handshake
   * - ``res_data``
     - out
     - 64
     - ``[31:0]`` real part, ``[63:32]`` imaginary part, both FP32
   * - ``res_sop``, ``res_eop``, ``res_channel``
     - out
     - 1, 1, 8
     - copied from the ``READ`` command that made the result
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - register request and write select
   * - ``reg_addr``
     - in
     - 12
     - byte address; bits ``[1:0]`` are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, high for one ``reg_clk`` cycle per access
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - twelve scan chains, timed with 2 ns input and output delays in shift
       mode

A complex FP16 word holds the real part in bits ``[15:0]`` and the imaginary
part in bits ``[31:16]``.

Streams
-------

Every stream uses a valid/ready handshake with a ready latency of two cycles.
A source may assert valid in cycle t only if ready was high in cycle t-2, and
every beat with valid high is a transfer. The sink therefore takes every beat
that arrives, including the two that may follow the cycle in which it drops
ready. The block keeps this rule on ``res_valid`` and relies on it for
``smp_valid``, ``cof_valid`` and ``cmd_valid``. Data, marks and channel are
only read in a cycle with valid high.

A packet runs from the first beat after an end-of-packet beat (or after reset)
up to and including the next beat with eop. The sop mark is checked but does
not delimit packets. A first beat without sop, or a beat with sop inside a
packet, sets the framing flag of its stream in ``ERRORS`` and has no other
effect.

Beats are not lost, repeated or reordered. A stream stops only by dropping its
own ready. The sample and coefficient sinks each take up to eight beats ahead
of the command that consumes them, and hold the next beat at its port
(``smp_ready`` or ``cof_ready`` low).

Commands
--------

Every command beat holds one command. ``cmd_data[63:60]`` is the opcode. Bits
that a command does not name are ignored and should be zero.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - fields
     - action
   * - 1
     - ``MAC``
     - ``[8]`` bank, ``[24:16]`` start address
     - consume the next sample packet; beat i is multiplied by the coefficient
       at address (start + i) mod 512 of the bank, in every lane, and added
       into the context that the beat's ``smp_channel[3:0]`` names
   * - 2
     - ``LOAD``
     - ``[8]`` bank
     - consume the next coefficient packet into the bank of every lane, beat i
       to address i mod 512
   * - 3
     - ``READ``
     - ``[3:0]`` slot, ``[4]`` clear, ``[47:40]`` result channel, ``[48]``
       result sop, ``[49]`` result eop
     - sum the slot's context over the four lanes and queue one result; with
       clear set, the context is then zero
   * - 4
     - ``CLEAR``
     - ``[3:0]`` slot
     - set the context to zero in every lane
   * - 5
     - ``SPILL``
     - ``[3:0]`` slot, ``[37:32]`` spill word
     - copy the context of every lane into the spill word; the context is kept
   * - 6
     - ``FILL``
     - ``[3:0]`` slot, ``[37:32]`` spill word
     - copy the spill word into the context of every lane
   * - other
     - unknown
     -
     - dropped; sets the unknown-opcode flag in ``ERRORS``

A ``LOAD`` packet with an odd number of beats writes zero to the coefficient
that would pair with its last beat (address (2k+1) mod 512 for a last beat at
address 2k). A
packet of more than 512 beats wraps to address 0 and overwrites. Coefficient
packets are used only by ``LOAD`` commands, and sample packets only by
``MAC`` commands.

Ordering
--------

Results are a function of the stream contents alone, never of their timing.
Commands act in command order, with one relaxation that is invisible to the
results:

- The beats of a ``MAC`` packet add in beat order.
- A command that follows ``MAC`` k acts after every beat of packet k, and
  before every beat of later packets on the same context.
- A ``LOAD`` into bank b acts after every coefficient read of earlier
  ``MAC`` commands on bank b, and a later ``MAC`` on bank b reads only after
  the load's last write. ``MAC`` commands on the other bank are not held,
  unless five ``LOAD`` commands ahead of them have not written their last
  coefficient; the hub decodes nothing past the fifth until the oldest has.
- ``READ``, ``CLEAR``, ``SPILL`` and ``FILL`` act in command order, also on
  different contexts and spill words.
- Results leave in the order of their ``READ`` commands.

Numbers
-------

FP16 is decoded as value = m x 2^(e-25), with m the 11-bit significand
(hidden bit set for e from 1 to 30) and e the biased exponent. A subnormal
(e = 0) has m equal to its fraction and is weighted as e = 1. An operand with
e = 31 (infinity or NaN) contributes zero to every product that it enters.
Every beat that holds such an operand, in its sample or in its coefficient,
sets the special-operand flag of its lane, whatever its slot.

The product of two operands is the 22-bit integer m_a x m_b placed at bit
e_a + e_b - 2 of a fixed-point word whose least significant bit weighs 2^-48.
A beat adds (p_rr - p_ii) to the real context and (p_ri + p_ir) to the
imaginary context of its slot, with p_xy the signed product of the sample's x
part and the coefficient's y part. Each context component is a 100-bit
two's-complement register. An add that leaves that range wraps modulo 2^100.

A ``READ`` sums the four lanes' contexts exactly (102 bits), then rounds each
component once to FP32, to nearest with ties to even. The result exponent is
p + 79 for a leading one at bit p of the magnitude, so every non-zero result
is normal. A zero sum gives +0 (``0x00000000``).

A beat whose slot is not below ``CONTEXTS`` (12 in this design; the ``PARAMS``
register gives it) adds nothing and sets the slot flag of every lane. A token
command (``READ``, ``CLEAR``, ``SPILL``, ``FILL``) on such a slot acts on a
context that reads as zero and discards writes. Its ``READ`` still gives a
result (+0 in both parts), its ``SPILL`` writes zero, and it sets the slot
flag of every lane.

Contexts, coefficient banks and spill words are not reset. Their contents
after power-up or ``rst_n`` are undefined, and a context must be cleared
(``CLEAR``, or ``READ`` with clear) or filled before it accumulates.

Throughput and latency
----------------------

With every stream offered at full rate and ``res_ready`` high, the block
takes one sample beat per cycle, which is 4 complex MACs per cycle, as long
as the token commands between two ``MAC`` packets name each context at most
once, in the order in which the next packet's beats first use them, no
``FILL`` follows a ``SPILL`` within three token commands, and there is on
average at most one command per sample beat. ``READ`` commands give one result per cycle, and
results waiting in the queue leave one per cycle while ``res_ready`` is high.

The readout latency of a ``READ`` counts from its reference cycle to the
cycle in which its result has ``res_valid`` high. It is at most 20 cycles
when the result queue has room and ``res_ready`` is high from the last cycle
in which no ``READ`` was outstanding until the result.

The reference cycle follows from the cycle in which the block can issue each
command and beat, which the ports determine. Below, c is the cycle in which a
command, sample beat or coefficient beat was accepted at its port; "after" an
event means in a later cycle, and "not before" in the same cycle or later.
Each command is decoded, and each beat and token command issued, in the first
cycle that the rules allow. Commands that the ingest drops take no cycle.

- Commands are decoded in command order, at most one a cycle, from cycle
  c + 2. A ``MAC`` is decoded after the ``MAC`` four places before it has
  issued its last beat, a ``LOAD`` after the ``LOAD`` four places before it
  has written its last coefficient, and a token command (``READ``,
  ``CLEAR``, ``SPILL``, ``FILL``) after the token command ``CONTEXTS`` places
  before it has issued.
- A sample beat issues in cycle c + 1 or later, after the previous sample
  beat, not before its ``MAC`` is decoded, and not before any earlier token
  command on its slot has issued. The first beat of a ``MAC`` on bank b also
  issues after the last coefficient write of every earlier ``LOAD`` on
  bank b.
- A coefficient beat is written in cycle c + 1 or later, after the previous
  coefficient beat, and not before its ``LOAD`` is decoded. The first beat of
  a ``LOAD`` on bank b is also written after the last beat of every earlier
  ``MAC`` on bank b.
- A token command issues not before it is decoded, after the previous token
  command and after the last beat of the ``MAC`` before it; a ``FILL`` issues
  at least four cycles after a ``SPILL``.

A ``READ``'s reference cycle is two cycles before the cycle in which it
issues. For a ``READ`` right behind a packet, with nothing waiting, that is
the cycle in which the packet's last beat was accepted.

Registers
---------

Register accesses are made on ``reg_clk``. The master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four steady until
the cycle in which ``reg_ack`` is high. ``reg_ack`` is high for exactly one
cycle per access, and ``reg_rdata`` holds the read data in that cycle (zero
for a write). A request that is still high in the cycle after ``reg_ack``
starts the next access, with the new fields steady from that cycle on.

The access is carried out in the ``clk`` domain. A write has taken effect
before its ``reg_ack``, and the read data was sampled between the request and
the acknowledge. Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0x564D4143``
   * - ``0x004``
     - ``PARAMS``
     - read
     - ``[7:0]`` ``CONTEXTS``, ``[15:8]`` lanes (4), ``[23:16]`` spill words
       (64), ``[31:24]`` result queue entries (128)
   * - ``0x008``
     - ``STATUS``
     - read
     - ``[7:0]`` results held in the readout, at most 128, ``[8]`` a command,
       beat, token or result on its way to the readout is pending in the block
   * - ``0x00C``
     - ``ERRORS``
     - read, write 1 to clear
     - ``[3:0]`` slot flag of lanes 0 to 3, ``[7:4]`` special-operand flag of
       lanes 0 to 3, ``[11:8]`` reserved for the guard-overflow flag of lanes
       0 to 3 (read as zero), ``[16]`` unknown opcode, ``[17]`` command
       framing, ``[18]`` sample framing, ``[19]`` coefficient framing
   * - ``0x010``
     - ``SCRATCH``
     - read, write
     - 32 bits, reset to zero
   * - ``0x014``
     - ``BEATS``
     - read
     - sample beats issued to the lanes since reset, on any slot, modulo 2^32
   * - ``0x018``
     - ``RESULTS``
     - read
     - results delivered at the result port since reset, modulo 2^32

Bits that the table does not name read as zero. Other addresses read as zero
and ignore writes. Every register is reset by ``rst_n``.

A flag that is set and cleared in the same ``clk`` cycle stays set. An event
that sets a flag while a clearing write is in progress (between its request
and its acknowledge) may be cleared or kept. An event after the acknowledge is
always recorded. A read that meets a change returns the value from before or
after it.

Flags and ``BEATS`` show every event of a command or beat in any read
requested after the result of a later ``READ`` has left the block.

Resets
------

``rst_n`` resets the core domain: streams, command state, lanes, readout and
registers. ``reg_rst_n`` resets the register port. Each reset is synchronized
in its own domain, and each must be held low for at least 80 ns (eight
``reg_clk`` cycles). The two may overlap in any way.

A reset reaches the register port's acknowledge through two synchronizer
stages, a distribution register and the acknowledge register, and a
metastable first stage can add one cycle. The register port therefore has a
window of 5 ``reg_clk`` cycles after either reset falls (cycle 0 being the
one in which the pin falls) in which an access may still be acknowledged.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - ``smp_ready``, ``cof_ready`` and ``cmd_ready`` are low and
       ``res_valid`` is low from at most 8 ``clk`` cycles after ``rst_n``
       falls until after reset ends. Beats, commands, tokens and results in
       flight are dropped. Registers return to their reset values.
   * - ``rst_n`` rises
     - the readies rise within 16 ``clk`` cycles; a beat offered at the first
       opportunity is taken
   * - ``reg_rst_n`` low
     - From 5 ``reg_clk`` cycles after ``reg_rst_n`` falls, ``reg_ack`` is
       low and requests are ignored. An access that is still open then is
       dropped and never acknowledged, and a write that had reached the core
       domain may have taken effect. An access acknowledged in those 5 cycles
       is complete. The core keeps working. ``reg_rst_n`` changes no
       register.
   * - ``reg_rst_n`` rises
     - a request raised in the first ``reg_clk`` cycle after reset is served,
       and so is a request that was kept high through the reset
   * - ``rst_n`` low during an access
     - the access stays open. It is carried out once the core has left reset,
       and acknowledged exactly once, with read data from after the reset. A
       write that the core had already carried out is repeated after the
       reset, and the reset clears its earlier effect. An access acknowledged
       within 5 ``reg_clk`` cycles after ``rst_n`` falls may instead complete
       before the reset, with its effect then cleared by the reset.
   * - request while the core is in reset
     - held without acknowledge until the core has left reset, then served

Clock and reset inputs other than the two resets have no effect on the state
of the other domain.
