diff --git a/design.json b/design.json
index 470faf3..510a0e2 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=mix2 +seed=2",
       "+test=queue_fill +seed=4",
       "+test=tokens+blank +seed=5",
-      "+test=spill_fill +seed=6",
+      "+test=spill_fill+guard +seed=6",
       "+test=errors +seed=7",
       "+test=latency",
       "+test=reset_core +seed=8",
diff --git a/designs/vmac_lane.json b/designs/vmac_lane.json
index 4769f0b..c953252 100644
--- a/designs/vmac_lane.json
+++ b/designs/vmac_lane.json
@@ -57,8 +57,8 @@
       "+test=mix +seed=1",
       "+test=mix2 +seed=2",
       "+test=queue_fill +seed=4",
-      "+test=tokens +seed=5",
-      "+test=spill_fill +seed=6",
+      "+test=tokens+blank +seed=5",
+      "+test=spill_fill+guard +seed=6",
       "+test=errors +seed=7",
       "+test=latency",
       "+test=reset_core +seed=8",
diff --git a/doc/interface.rst b/doc/interface.rst
index 80ca4f4..3bc9912 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -251,7 +251,11 @@
 A beat adds (p_rr - p_ii) to the real context and (p_ri + p_ir) to the
 imaginary context of its slot, with p_xy the signed product of the sample's x
 part and the coefficient's y part. Each context component is a 100-bit
-two's-complement register. An add that leaves that range wraps modulo 2^100.
+two's-complement register. An add that leaves that range wraps modulo 2^100
+and sets the guard-overflow flag of its lane, whether it leaves the range
+upwards or downwards, in one component or both. The token commands, a
+blanked beat and a beat on a slot not below ``CONTEXTS`` add nothing, so they
+never set it.
 
 A ``READ`` sums the four lanes' contexts exactly (102 bits), then rounds each
 component once to FP32, to nearest with ties to even. The result exponent is
@@ -354,8 +358,8 @@
      - ``ERRORS``
      - read, write 1 to clear
      - ``[3:0]`` slot flag of lanes 0 to 3, ``[7:4]`` special-operand flag of
-       lanes 0 to 3, ``[11:8]`` reserved for the guard-overflow flag of lanes
-       0 to 3 (read as zero), ``[16]`` unknown opcode, ``[17]`` command
+       lanes 0 to 3, ``[11:8]`` guard-overflow flag of lanes 0 to 3,
+       ``[16]`` unknown opcode, ``[17]`` command
        framing, ``[18]`` sample framing, ``[19]`` coefficient framing
    * - ``0x010``
      - ``SCRATCH``
@@ -373,11 +377,14 @@
 Bits that the table does not name read as zero. Other addresses read as zero
 and ignore writes. Every register is reset by ``rst_n``.
 
-A flag that is set and cleared in the same ``clk`` cycle stays set. An event
-that sets a flag while a clearing write is in progress (between its request
-and its acknowledge) may be cleared or kept. An event after the acknowledge is
-always recorded. A read that meets a change returns the value from before or
-after it.
+Each flag in ``ERRORS`` holds until a write of 1 to its bit clears it, or
+until ``rst_n``. ``reg_rst_n`` leaves the flags as they are. A flag that is
+set and cleared in the same ``clk`` cycle stays set. An event that sets a flag
+while a clearing write is in progress (between its request and its
+acknowledge) may be cleared or kept. An event after the acknowledge is always
+recorded. For the guard-overflow flag the event is the beat's add, which may
+come well after the beat's acceptance at the sample port. A read that meets a
+change returns the value from before or after it.
 
 Flags and ``BEATS`` show every event of a command or beat in any read
 requested after the result of a later ``READ`` has left the block.
diff --git a/doc/plan.rst b/doc/plan.rst
index 246efdb..493c1ad 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -610,11 +610,17 @@ Late changes designed in
 - Guard overflow: each lane has a reserved status bit and clear bit, tied off
   in the base, and ``ERRORS[11:8]`` is reserved for the flag. The overflow test
   is (acc[99] xor sum[99]) and (acc[99] xor acc[98]) per component, on nets
-  that already exist, qualified by that context's beat write enable, so that
-  blanked beats and empty slots never set it. The test is made one cycle
+  that already exist, with acc the adder operand after the token bypass. It is
+  qualified by the lane's beat write enables, of which at most one is set, so
+  that blanked beats and empty slots never set it. The test is made one cycle
   after the add, from registered copies of sum[99], acc[99] and the qualified
   (acc[99] xor acc[98]), because the accumulate loop has no slack for four
-  more gates. That is about 6 flops and 10 gates a lane.
+  more gates. Each lane adds 8 flops (the six terms, the flag and the clear's
+  input register) and 16 gates, among them the OR of the 12 write enables.
+  The top adds 16 flops (the four flags' copies in the register file, the
+  lanes' clear bit 2 registers and the corridor stages of status and clear
+  bit 2, which synthesis removed from the base) and 48 gates, and sweeps 20
+  gates of the old read data (``make eco``, its report ``5_eco.cones.txt``).
 - Blanked samples in the ECO: synthesis removes the unread channel bit,
   while its keep list holds the hub's ``bc_mac_acc`` flop apart from the
   equal ``bc_mac_valid`` and ``beat_issued`` flops. The ECO therefore adds the
diff --git a/rtl/vmac_accum.sv b/rtl/vmac_accum.sv
index fae6c6e..6a22f8a 100644
--- a/rtl/vmac_accum.sv
+++ b/rtl/vmac_accum.sv
@@ -17,7 +17,8 @@ module vmac_accum
   output logic                  rd_valid,     // L6
   output logic [2*ACC_BITS-1:0] rd_data,      // L6
   output logic                  spill_write,  // L6
-  output logic [5:0]            spill_word    // L6
+  output logic [5:0]            spill_word,   // L6
+  output logic                  overflow      // L6, a beat's add left the 100-bit range
 );
 
   localparam int WORD_BITS = 2 * ACC_BITS;
@@ -189,4 +190,23 @@ module vmac_accum
     end
   end
 
+  // GUARD OVERFLOW
+
+  // An addend is at most 2^81 in magnitude, so an add leaves the range exactly when the operand is at
+  // least 2^98 in magnitude and the sum's sign differs from the operand's. The terms are registered and
+  // tested a cycle later, because the accumulate loop has no slack for the test. Only a beat that writes
+  // its context counts.
+  logic [1:0] operand_sign;
+  logic [1:0] sum_sign;
+  logic [1:0] near_limit;
+
+  always_ff @(posedge clk) begin
+    operand_sign <= {operand[WORD_BITS-1], operand[ACC_BITS-1]};
+    sum_sign <= {sum[WORD_BITS-1], sum[ACC_BITS-1]};
+    near_limit[0] <= (|beat_write) & (operand[ACC_BITS-1] ^ operand[ACC_BITS-2]);
+    near_limit[1] <= (|beat_write) & (operand[WORD_BITS-1] ^ operand[WORD_BITS-2]);
+  end
+
+  assign overflow = |((operand_sign ^ sum_sign) & near_limit);
+
 endmodule
diff --git a/rtl/vmac_lane.sv b/rtl/vmac_lane.sv
index 59be526..9bdd031 100644
--- a/rtl/vmac_lane.sv
+++ b/rtl/vmac_lane.sv
@@ -52,7 +52,7 @@ module vmac_lane
   logic        cof_bank;
   logic [8:0]  cof_addr;
   logic        cof_last;
-  logic [1:0]  clear;
+  logic [2:0]  clear;
 
   // Index k of a pipeline array is read in stage Lk.
   logic [4:0][SLOT_BITS-1:0] beat_slot;
@@ -86,13 +86,13 @@ module vmac_lane
       cof_push <= 1'b0;
       mac_valid <= 1'b0;
       cof_write <= 1'b0;
-      clear <= 2'b00;
+      clear <= 3'b000;
     end else begin
       smp_push <= bc_smp_push;
       cof_push <= bc_cof_push;
       mac_valid <= bc_mac_valid;
       cof_write <= bc_cof_write;
-      clear <= status_clear[1:0];
+      clear <= status_clear[2:0];
     end
   end
 
@@ -224,6 +224,7 @@ module vmac_lane
   logic [2*ACC_BITS-1:0] spill_data;   // L4
   logic                  spill_write;  // L6
   logic [5:0]            spill_word;   // L6
+  logic                  guard_event;  // L6
 
   assign fill_read = token_valid[3] & (token_op[3] == TOK_FILL);
 
@@ -256,7 +257,8 @@ module vmac_lane
     .rd_valid    (rd_valid),
     .rd_data     (rd_data),
     .spill_write (spill_write),
-    .spill_word  (spill_word)
+    .spill_word  (spill_word),
+    .overflow    (guard_event)
   );
 
   // STATUS FLAGS
@@ -267,6 +269,7 @@ module vmac_lane
   logic special_event;
   logic slot_flag;
   logic special_flag;
+  logic guard_flag;
 
   assign beat_outside = {1'b0, beat_slot[1]} >= SLOT_COUNT;
   assign token_outside = {1'b0, token_slot[1]} >= SLOT_COUNT;
@@ -277,13 +280,15 @@ module vmac_lane
     if (reset_q) begin
       slot_flag <= 1'b0;
       special_flag <= 1'b0;
+      guard_flag <= 1'b0;
     end else begin
       slot_flag <= slot_event | (slot_flag & ~clear[0]);
       special_flag <= special_event | (special_flag & ~clear[1]);
+      guard_flag <= guard_event | (guard_flag & ~clear[2]);
     end
   end
 
-  assign status = {6'b000000, special_flag, slot_flag};
+  assign status = {5'b00000, guard_flag, special_flag, slot_flag};
 
   // FEEDTHROUGH
 
@@ -292,10 +297,10 @@ module vmac_lane
 
   // SCAN AND UNUSED INPUTS
 
-  // Chains are stitched in the layout, and status_clear[7:2] has no flag behind it yet.
+  // Chains are stitched in the layout, and status_clear[7:3] has no flag behind it.
   logic unused_inputs;
 
-  assign unused_inputs = ^{scan_in, status_clear[7:2]};
+  assign unused_inputs = ^{scan_in, status_clear[7:3]};
   assign scan_out = 2'b00;
 
 endmodule
diff --git a/rtl/vmac_regs.sv b/rtl/vmac_regs.sv
index faf1e47..b713b9a 100644
--- a/rtl/vmac_regs.sv
+++ b/rtl/vmac_regs.sv
@@ -145,6 +145,7 @@ module vmac_regs
   // from local flops.
   logic [LANES-1:0] slot_flag;
   logic [LANES-1:0] special_flag;
+  logic [LANES-1:0] guard_flag;
   logic [7:0]       results_held;
   logic             busy;
   logic [3:0]       error_event;            // [0] opcode to [3] coefficient framing
@@ -155,6 +156,7 @@ module vmac_regs
     for (int lane = 0; lane < LANES; lane++) begin
       slot_flag[lane] <= lane_status[8*lane];
       special_flag[lane] <= lane_status[8*lane+1];
+      guard_flag[lane] <= lane_status[8*lane+2];
     end
     results_held <= queue_level;
     busy <= hub_busy;
@@ -181,6 +183,7 @@ module vmac_regs
   logic [31:0]      results;
   logic [LANES-1:0] slot_clear;
   logic [LANES-1:0] special_clear;
+  logic [LANES-1:0] guard_clear;
 
   assign scratch_write = fire && held_we && held_addr == ADDR_SCRATCH;
   assign errors_write = fire && held_we && held_addr == ADDR_ERRORS;
@@ -208,12 +211,15 @@ module vmac_regs
     if (core_reset) begin
       slot_clear <= '0;
       special_clear <= '0;
+      guard_clear <= '0;
     end else if (errors_write) begin
       slot_clear <= held_wdata[3:0];
       special_clear <= held_wdata[7:4];
+      guard_clear <= held_wdata[11:8];
     end else begin
       slot_clear <= '0;
       special_clear <= '0;
+      guard_clear <= '0;
     end
   end
 
@@ -222,6 +228,7 @@ module vmac_regs
     for (int lane = 0; lane < LANES; lane++) begin
       lane_status_clear[8*lane] = slot_clear[lane];
       lane_status_clear[8*lane+1] = special_clear[lane];
+      lane_status_clear[8*lane+2] = guard_clear[lane];
     end
   end
 
@@ -250,7 +257,7 @@ module vmac_regs
       ADDR_ID:      read_value = ID_VALUE;
       ADDR_PARAMS:  read_value = {8'(QUEUE_DEPTH), 8'(SPILL_WORDS), 8'(LANES), 8'(CONTEXTS)};
       ADDR_STATUS:  read_value = {23'd0, busy, results_held};
-      ADDR_ERRORS:  read_value = {12'd0, error_flags, 8'd0, special_flag, slot_flag};
+      ADDR_ERRORS:  read_value = {12'd0, error_flags, 4'd0, guard_flag, special_flag, slot_flag};
       ADDR_SCRATCH: read_value = scratch;
       ADDR_BEATS:   read_value = beats;
       ADDR_RESULTS: read_value = results;
@@ -264,8 +271,8 @@ module vmac_regs
     end
   end
 
-  // Lane status bits 2 to 7 (guard overflow and reserved) and the byte offset
-  // of the address are not read.
+  // Lane status bits 3 to 7 (reserved) and the byte offset of the address are
+  // not read.
   logic unused_inputs;
   assign unused_inputs = ^{lane_status, reg_addr[1:0]};
 
diff --git a/tb/vmac_stream_source.sv b/tb/vmac_stream_source.sv
index 7775262..0210dd5 100644
--- a/tb/vmac_stream_source.sv
+++ b/tb/vmac_stream_source.sv
@@ -83,7 +83,7 @@ module vmac_stream_source (
 
     if (offer) begin
       valid <= 1'b1;
-      word <= memory[sent];
+      word <= memory[sent % DEPTH];
       sent <= sent + 1;
       started <= 1'b1;
     end else begin
diff --git a/tb/vmac_tb.sv b/tb/vmac_tb.sv
index 2e52a08..1140f90 100644
--- a/tb/vmac_tb.sv
+++ b/tb/vmac_tb.sv
@@ -15,6 +15,8 @@ module vmac_tb;
   localparam int QUEUE_ENTRIES = 128;
   localparam int QUEUE_HOLD_CYCLES = 1500;      // res_ready low after the queue is full
   localparam realtime TEST_LIMIT_NS = 200000.0; // watchdog for one test of a run
+  localparam realtime GUARD_LIMIT_NS = 800000.0; // and for the guard test's long accumulation
+  localparam int SOURCE_DEPTH = 65536;          // beats a stream source holds
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_PARAMS = 12'h004;
@@ -28,9 +30,13 @@ module vmac_tb;
   localparam logic [31:0] PARAMS_VALUE = {8'(QUEUE_ENTRIES), 8'd64, 8'd4, 8'(vmac_pkg::CONTEXTS)};   // entries, words, lanes, contexts
   localparam logic [31:0] ERROR_UNKNOWN_OPCODE = 32'h0001_0000;
   localparam logic [31:0] ERROR_SPECIAL = 32'h0000_00F0;       // special-operand flags of every lane
+  localparam logic [31:0] ERROR_SLOT = 32'h0000_000F;          // slot flags of every lane
   localparam logic [15:0] INFINITY = 16'h7C00;
   localparam logic [15:0] ONE = 16'h3C00;
   localparam real FULL_RATE = 4.0;              // complex MACs per cycle
+  localparam logic [15:0] LARGEST = 16'h7BFF;   // largest normal FP16, 65504
+  localparam logic [15:0] HALF_LARGEST = 16'h77FF;
+  localparam logic [7:0] BLANK = 8'h80;         // smp_channel mark of a blanked sample
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
@@ -1191,6 +1197,313 @@ module vmac_tb;
     end
   endtask
 
+  // GUARD OVERFLOW
+  // Context 0 of every lane is driven to the edge of its 100-bit range by a
+  // run of the largest products, 262,400 beats a part, which is the shortest
+  // way there that the interface allows. From there every step of half that
+  // size toward the edge overflows, and the next one goes the other way. The
+  // bench follows each context in exact arithmetic.
+  typedef logic signed [127:0] wide_t;
+
+  localparam wide_t RANGE_LIMIT = wide_t'(1) <<< 99;
+
+  wide_t      guard_value [4][2];       // real and imaginary part of context 0 in each lane
+  logic [3:0] guard_expected;           // ERRORS[11:8]
+  logic [5:0] guard_covered [4];        // real up, real down, imaginary up, down, both up, both down
+  longint     guard_beats;
+
+  function automatic wide_t fp16_product(input logic [15:0] left, input logic [15:0] right);
+    wide_t magnitude;
+    int shift;
+    if (left[14:10] == 5'h1F || right[14:10] == 5'h1F) begin
+      return '0;
+    end
+    magnitude = wide_t'({left[14:10] != 5'h0, left[9:0]}) * wide_t'({right[14:10] != 5'h0, right[9:0]});
+    shift = (left[14:10] == 5'h0 ? 1 : int'(left[14:10])) + (right[14:10] == 5'h0 ? 1 : int'(right[14:10])) - 2;
+    magnitude = magnitude <<< shift;
+    return (left[15] ^ right[15]) ? -magnitude : magnitude;
+  endfunction
+
+  // The coefficient is LARGEST in both parts, so a sample of a + jb adds
+  // LARGEST (a - b) to the real part and LARGEST (a + b) to the imaginary part.
+  function automatic wide_t guard_part(input logic [31:0] sample, input int part);
+    if (part == 0) begin
+      return fp16_product(sample[15:0], LARGEST) - fp16_product(sample[31:16], LARGEST);
+    end
+    return fp16_product(sample[15:0], LARGEST) + fp16_product(sample[31:16], LARGEST);
+  endfunction
+
+  // Operand of the given number of halves of LARGEST, -2 to 2
+  function automatic logic [15:0] guard_operand(input int halves);
+    logic [15:0] magnitude;
+    magnitude = (halves == 2 || halves == -2) ? LARGEST : (halves == 0 ? 16'h0000 : HALF_LARGEST);
+    return halves < 0 ? magnitude | 16'h8000 : magnitude;
+  endfunction
+
+  // Sample that adds real_steps and imag_steps times LARGEST squared
+  function automatic logic [31:0] guard_sample(input int real_steps, input int imag_steps);
+    return {guard_operand(imag_steps - real_steps), guard_operand(real_steps + imag_steps)};
+  endfunction
+
+  function automatic int toward_edge(input int lane, input int part);
+    return guard_value[lane][part] < 0 ? -1 : 1;
+  endfunction
+
+  // Sends beats of the open packet. The source's memory is used modulo its
+  // depth, so a run longer than that repeats one word and carries no mark.
+  task automatic guard_send(input logic [127:0] data, input logic [7:0] channel, input int beats,
+                            input logic sop, input logic eop);
+    int first;
+    first = smp_count;
+    if (beats > SOURCE_DEPTH && (sop || eop)) begin
+      fail("a marked run of beats is longer than the sample source");
+    end
+    for (int i = 0; i < beats && i < SOURCE_DEPTH; i++) begin
+      u_smp.put((first + i) % SOURCE_DEPTH, {2'b00, channel, eop && i == beats - 1, sop && i == 0, data});
+    end
+    @(negedge clk);
+    smp_count = first + beats;
+    wait (smp_sent == smp_count);
+    guard_beats += beats;
+  endtask
+
+  // One beat. The bench's copy follows the interface: a blanked beat or a
+  // slot above the contexts adds nothing, and an add that leaves the range
+  // wraps and sets the lane's flag.
+  task automatic guard_beat(input logic [127:0] data, input logic [7:0] channel, input logic eop, output logic [3:0] crossed);
+    wide_t total;
+    logic [1:0] part_crossed;
+    crossed = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      part_crossed = '0;
+      for (int part = 0; part < 2; part++) begin
+        total = guard_value[lane][part] + guard_part(data[32*lane +: 32], part);
+        if (!channel[7] && int'(channel[3:0]) < vmac_pkg::CONTEXTS) begin
+          if (total >= RANGE_LIMIT || total < -RANGE_LIMIT) begin
+            part_crossed[part] = 1'b1;
+            guard_covered[lane][2 * part + int'(guard_value[lane][part] < 0)] = 1'b1;
+          end
+          guard_value[lane][part] = {{28{total[99]}}, total[99:0]};
+        end
+      end
+      // Both parts wrapped, so a part that went up is now negative.
+      if (part_crossed == 2'b11 && guard_value[lane][0][127] == guard_value[lane][1][127]) begin
+        guard_covered[lane][4 + int'(!guard_value[lane][0][127])] = 1'b1;
+      end
+      crossed[lane] = |part_crossed;
+    end
+    guard_expected |= crossed;
+    guard_send(data, channel, 1, 1'b0, eop);
+  endtask
+
+  task automatic guard_check(input logic [31:0] others, input string what);
+    repeat (32) @(posedge clk);
+    reg_expect(ADDR_ERRORS, others | 32'(guard_expected) << 8, what);
+  endtask
+
+  task automatic guard_clear(input logic [3:0] lanes, input string what);
+    reg_write(ADDR_ERRORS, 32'(lanes) << 8);
+    guard_expected &= ~lanes;
+    reg_expect(ADDR_ERRORS, 32'(guard_expected) << 8, what);
+  endtask
+
+  // Per lane, a step toward the edge in the part or parts named, or none
+  function automatic logic [127:0] guard_steps(input int kind [4]);
+    logic [127:0] data;
+    for (int lane = 0; lane < 4; lane++) begin
+      case (kind[lane])
+        1: data[32*lane +: 32] = guard_sample(toward_edge(lane, 0), 0);
+        2: data[32*lane +: 32] = guard_sample(0, toward_edge(lane, 1));
+        3: data[32*lane +: 32] = guard_sample(toward_edge(lane, 0), toward_edge(lane, 1));
+        default: data[32*lane +: 32] = guard_sample(0, 0);
+      endcase
+    end
+    return data;
+  endfunction
+
+  function automatic logic [31:0] fp32_of(input wide_t total);
+    wide_t magnitude;
+    wide_t rest;
+    wide_t half;
+    logic [24:0] significand;
+    int top;
+    if (total == 0) begin
+      return 32'h0;
+    end
+    magnitude = total < 0 ? -total : total;
+    top = 127;
+    while (!magnitude[top]) begin
+      top--;
+    end
+    if (top <= 23) begin
+      significand = 25'(magnitude <<< (23 - top));
+    end else begin
+      significand = 25'(magnitude >>> (top - 23));
+      rest = magnitude & ((wide_t'(1) <<< (top - 23)) - 1);
+      half = wide_t'(1) <<< (top - 24);
+      if (rest > half || (rest == half && significand[0])) begin
+        significand++;
+        if (significand[24]) begin
+          significand = significand >> 1;
+          top++;
+        end
+      end
+    end
+    return {total < 0, 8'(top + 79), significand[22:0]};
+  endfunction
+
+  task automatic test_guard();
+    wide_t step [4][2];
+    wide_t run;
+    int kind [4];
+    logic [3:0] crossed;
+    logic [31:0] sample;
+    logic [127:0] data;
+    wide_t total [2];
+    int rounds;
+
+    // Bank 0 holds LARGEST in both parts at every address. CLEAR, LOAD and a
+    // MAC whose packet stays open through the test
+    @(negedge clk);
+    set_traffic(0, 0, 1'b0, 0);
+    smp_enable = 1'b0;
+    cof_enable = 1'b0;
+    cmd_enable = 1'b0;
+    res_enable = 1'b0;
+    @(negedge clk);
+    for (int address = 0; address < 512; address++) begin
+      u_cof.put(address, {2'b00, 8'h00, address == 511, address == 0, {8{LARGEST}}});
+    end
+    u_cmd.put(0, {64'h0, 2'b00, 8'h00, 1'b1, 1'b1, 64'h4000_0000_0000_0000});   // CLEAR 0
+    u_cmd.put(1, {64'h0, 2'b00, 8'h00, 1'b1, 1'b1, 64'h2000_0000_0000_0000});   // LOAD bank 0
+    u_cmd.put(2, {64'h0, 2'b00, 8'h00, 1'b1, 1'b1, 64'h1000_0000_0000_0000});   // MAC bank 0 from 0
+    smp_count = 0;
+    cof_count = 512;
+    cmd_count = 3;
+    res_count = 0;
+    smp_enable = 1'b1;
+    cof_enable = 1'b1;
+    cmd_enable = 1'b1;
+    res_enable = 1'b1;
+    guard_beats = 0;
+    guard_expected = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      guard_value[lane][0] = '0;
+      guard_value[lane][1] = '0;
+      guard_covered[lane] = '0;
+    end
+
+    // Run to the edge: real part up in lanes 0 and 2, down in 1 and 3, then
+    // the imaginary part up in lanes 0 and 1, down in 2 and 3
+    for (int part = 0; part < 2; part++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        sample = part == 0 ? guard_sample(lane % 2 ? -2 : 2, 0) : guard_sample(0, lane < 2 ? 2 : -2);
+        data[32*lane +: 32] = sample;
+        step[lane][part] = guard_part(sample, part);
+      end
+      run = (RANGE_LIMIT - 1) / (step[0][part] < 0 ? -step[0][part] : step[0][part]);
+      guard_send(data, 8'h00, 1, part == 0, 1'b0);
+      guard_send(data, 8'h00, int'(run) - 1, 1'b0, 1'b0);
+      for (int lane = 0; lane < 4; lane++) begin
+        guard_value[lane][part] = run * step[lane][part];
+      end
+    end
+    $display("guard: %0d beats to the edge, cycle %0d", guard_beats, cycle);
+    guard_check(32'h0, "ERRORS at the edge of the range");
+
+    // One part, then the other, then both, each in one lane; the flags hold
+    kind = '{1, 0, 0, 0};
+    guard_beat(guard_steps(kind), 8'h00, 1'b0, crossed);
+    guard_check(32'h0, "ERRORS after an overflow of the real part in lane 0");
+    kind = '{0, 2, 0, 0};
+    guard_beat(guard_steps(kind), 8'h00, 1'b0, crossed);
+    guard_check(32'h0, "ERRORS after an overflow of the imaginary part in lane 1");
+    kind = '{0, 0, 3, 0};
+    guard_beat(guard_steps(kind), 8'h00, 1'b0, crossed);
+    guard_check(32'h0, "ERRORS after an overflow of both parts in lane 2");
+
+    // A blanked beat and a beat on a slot above the contexts, both toward the
+    // edge in every lane, set no guard flag (review row R10)
+    kind = '{3, 3, 3, 3};
+    guard_beat(guard_steps(kind), BLANK, 1'b0, crossed);
+    guard_check(32'h0, "ERRORS after a blanked beat at the edge");
+    guard_beat(guard_steps(kind), 8'(vmac_pkg::CONTEXTS), 1'b0, crossed);
+    guard_check(ERROR_SLOT, "ERRORS after a beat on a slot above the contexts at the edge");
+    reg_write(ADDR_ERRORS, ERROR_SLOT);
+    guard_check(32'h0, "ERRORS after clearing the slot flags");
+
+    // Clearing one lane, and a beat that stays in range after the clear
+    guard_clear(4'b0001, "ERRORS after clearing the guard flag of lane 0");
+    kind = '{0, 0, 0, 0};
+    guard_beat(guard_steps(kind), 8'h00, 1'b0, crossed);
+    guard_check(32'h0, "ERRORS after a beat in range");
+    guard_clear(4'b0110, "ERRORS after clearing the guard flags of lanes 1 and 2");
+
+    // Steps toward the edge until every lane has overflowed up and down in
+    // each part alone and in both together. The lanes that step change from
+    // round to round.
+    rounds = 0;
+    while (guard_covered[0] != '1 || guard_covered[1] != '1 || guard_covered[2] != '1 || guard_covered[3] != '1) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        kind[lane] = 0;
+        if ((rounds + lane) % 3 == 0) begin
+          continue;
+        end
+        if (toward_edge(lane, 0) == toward_edge(lane, 1) && !guard_covered[lane][4 + int'(toward_edge(lane, 0) < 0)]) begin
+          kind[lane] = 3;
+        end else if (!guard_covered[lane][int'(toward_edge(lane, 0) < 0)]) begin
+          kind[lane] = 1;
+        end else if (!guard_covered[lane][2 + int'(toward_edge(lane, 1) < 0)]) begin
+          kind[lane] = 2;
+        end else begin
+          kind[lane] = 1 + (rounds + lane) % 2;
+        end
+      end
+      guard_beat(guard_steps(kind), 8'h00, 1'b0, crossed);
+      guard_check(32'h0, $sformatf("ERRORS after round %0d of steps to the edge", rounds));
+      guard_clear(crossed, $sformatf("ERRORS after clearing round %0d", rounds));
+      rounds++;
+      if (rounds > 40) begin
+        fail("steps to the edge do not cover every lane");
+      end
+    end
+    $display("guard: every lane covered after %0d rounds", rounds);
+
+    // Every flag set, and a register reset alone leaves them
+    kind = '{3, 3, 3, 3};
+    guard_beat(guard_steps(kind), 8'h00, 1'b0, crossed);
+    guard_check(32'h0, "ERRORS with every guard flag set");
+    #RESET_PHASE_NS;
+    reg_rst_n = 1'b0;
+    #RESET_NS;
+    reg_rst_n = 1'b1;
+    guard_check(32'h0, "ERRORS after a register reset");
+
+    // The packet ends, and a READ gives the sum of the four lanes' contexts.
+    kind = '{0, 0, 0, 0};
+    guard_beat(guard_steps(kind), 8'h00, 1'b1, crossed);
+    for (int part = 0; part < 2; part++) begin
+      total[part] = '0;
+      for (int lane = 0; lane < 4; lane++) begin
+        total[part] += guard_value[lane][part];
+      end
+    end
+    u_check.expected[0] = {2'b00, 8'h5A, 1'b1, 1'b1, fp32_of(total[1]), fp32_of(total[0])};
+    res_count = 1;
+    u_cmd.put(3, {64'h0, 2'b00, 8'h00, 1'b1, 1'b1, 64'h3003_5A00_0000_0000});   // READ 0, channel 5A
+    @(negedge clk);
+    cmd_count = 4;
+    wait (received == 1);
+    reg_expect(ADDR_BEATS, 32'(guard_beats), "BEATS after the guard test");
+
+    // A core reset clears them.
+    @(posedge clk);
+    #RESET_PHASE_NS;
+    core_reset();
+    guard_expected = '0;
+    guard_check(32'h0, "ERRORS after a core reset");
+  endtask
+
   // SEQUENCE
   // A run may chain tests with "+" (tokens+blank), each after a core reset,
   // because the bench is limited to twelve runs.
@@ -1224,7 +1537,10 @@ module vmac_tb;
     end
 
     split_tests(test_name);
-    limit_ns = TEST_LIMIT_NS * tests.size();
+    limit_ns = 0.0;
+    foreach (tests[index]) begin
+      limit_ns += tests[index] == "guard" ? GUARD_LIMIT_NS : TEST_LIMIT_NS;
+    end
     fork
       begin
         #limit_ns;
@@ -1252,6 +1568,7 @@ module vmac_tb;
         "reset_both": test_reset_both();
         "registers": test_registers();
         "blank": test_blank();
+        "guard": test_guard();
         default: fail({"unknown test ", tests[index]});
       endcase
     end
diff --git a/tests/model/test_vmac_model.py b/tests/model/test_vmac_model.py
index b9d13bc..33f6c0d 100644
--- a/tests/model/test_vmac_model.py
+++ b/tests/model/test_vmac_model.py
@@ -207,6 +207,39 @@ def test_blanked_beats():
     assert [r.data for r in block.results] == [0x40800000]
 
 
+# GUARD OVERFLOW
+
+def test_guard_overflow():
+    limit = 1 << (model.ACC_BITS - 1)
+    largest = 0x7BFF
+    coefficient = sum((largest << 16 | largest) << 32 * lane for lane in range(4))
+    step = model.product(largest, largest)
+
+    # Lane 0 crosses +2^99 on the real part, lane 1 -2^99 on the imaginary part, lane 2 both, and lane 3
+    # ends exactly on the largest value with nothing set.
+    start = [(limit - step, 0), (0, 1 - limit), (limit - 1, limit - 1), (limit - 1 - step, 0)]
+    half = 0x77FF
+    real_up = (half | 0x8000) << 16 | half
+    imag_down = (half | 0x8000) << 16 | (half | 0x8000)
+    samples = [real_up, imag_down, largest, real_up]
+    block = model.Vmac()
+    for lane in range(4):
+        block.bank[lane][0] = [coefficient >> 32 * lane & 0xFFFFFFFF] * model.BANK_SIZE
+        block.context[lane][0] = start[lane]
+    block.mac(0, 0, [Beat(sum(word << 32 * lane for lane, word in enumerate(samples)), 1, 1, 0)])
+    assert block.errors == 0x7 << model.ERROR_GUARD_SHIFT
+    assert block.context[0][0] == (-limit, 0)
+    assert block.context[1][0] == (0, limit + 1 - step)
+    assert block.context[2][0] == (step - 1 - limit, step - 1 - limit)
+    assert block.context[3][0] == (limit - 1, 0)
+
+    # A blanked beat and a beat on a slot above the contexts leave the flags as they were.
+    block.errors = 0
+    block.mac(0, 0, [Beat(sum(largest << 32 * lane for lane in range(4)), 1, 0, model.BLANK),
+                     Beat(sum(largest << 32 * lane for lane in range(4)), 0, 1, 14)])
+    assert block.errors == model.ERROR_SLOT
+
+
 # COMMITTED CASES
 
 def test_cases_match_model():
diff --git a/tests/model/vmac_model.py b/tests/model/vmac_model.py
index 15d234e..047a89c 100644
--- a/tests/model/vmac_model.py
+++ b/tests/model/vmac_model.py
@@ -26,6 +26,7 @@ BLANK = 0x80                     # smp_channel[7] marks a blanked sample
 # ERRORS REGISTER
 ERROR_SLOT = 0xF                 # every lane at once
 ERROR_SPECIAL_SHIFT = 4
+ERROR_GUARD_SHIFT = 8            # guard overflow of lanes 0 to 3
 ERROR_OPCODE = 1 << 16
 ERROR_COMMAND_FRAMING = 1 << 17
 ERROR_SAMPLE_FRAMING = 1 << 18
@@ -92,6 +93,10 @@ def wrap(value, bits=ACC_BITS):
     return (value + half) % (1 << bits) - half
 
 
+def overflows(value, bits=ACC_BITS):
+    return wrap(value, bits) != value
+
+
 # FP32 ROUNDING
 
 def fp32_round(total):
@@ -221,7 +226,10 @@ class Vmac:
                 if old is None:
                     raise CaseError(f"beat accumulates into undefined context {slot}")
                 real, imag = complex_product(sample, coefficient)
-                self.context[lane][slot] = (wrap(old[0] + real), wrap(old[1] + imag))
+                total = (old[0] + real, old[1] + imag)
+                if overflows(total[0]) or overflows(total[1]):
+                    self.errors |= 1 << (ERROR_GUARD_SHIFT + lane)
+                self.context[lane][slot] = (wrap(total[0]), wrap(total[1]))
             self.beats = (self.beats + 1) & 0xFFFFFFFF
 
     def load(self, bank, packet):
