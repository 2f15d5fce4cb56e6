ECO 5 (release 1.6): whole packets at a grant that meets the next codeword's write, the DMRS
reference sequence run on over the whole transmission, a closing sample for a symbol body that a
timer load cuts short, a retire walk that keeps off the shared read port, and REVISION 0x0106

Reason: three faults of release 1.5 give wrong data or a stalled partition in a system built as the
documents say, each shown by a run of the testbench that fails on release 1.5's RTL, and the review
of this change found a fourth on the read port that the Gold unit now holds at every DMRS symbol.

- A grant taken while the repetition combiner held an item for the slot of the packet at the head
  of the queue let that item write the slot, or its invalid and saturation flags, before the
  readout had read them, so the packet carried part of the next codeword and no drop was counted.
  The combiner now keeps an item for the slot being read out in DECIDE or WRITE from the cycle in
  which the queue takes the grant until the header has been formed and the slot's first word read,
  so every grant still gives the whole packet.
- The DMRS reference bit came from c(0) to c(15) of c_init = 35, indexed by slots_tx mod 16, where
  3GPP TS 36.211 runs c(n) on over the whole transmission, so every codeword of more than 16 slots
  from a standard UE lost its second half. The Gold unit now also walks the users on air at the
  DMRS symbol and gives each c(slots_tx), computed as z^(slots_tx + 1600) modulo each register's
  polynomial by square and multiply, one exponent bit a cycle.
- A TIMER_LOAD inside a symbol body stopped the timer and left the body short of sample 511, so the
  partition held that symbol open for good. The timer now sends one zero sample tagged invalid at
  the next body index when a load stops it inside a body, and the partition's sample buffer ends
  the symbol at any sample tagged invalid, closing that block as the symbol's last.
- A retire walk that started in the cycle in which the sequencer opened a symbol read the user's
  configuration through the shared read port after the Gold unit had taken it, and freed the wrong
  accumulator slots. The walk now pauses while the port is held.

REVISION_VALUE becomes 0x0106. In the layout, bits 0 and 1 move between their tie cells in metal,
and the symbol timer's change is a change of logic at the top. No register is added or removed at
either level.

diff --git a/rtl/carrier/carrier_rx.sv b/rtl/carrier/carrier_rx.sv
index 46892a9..f4a5736 100644
--- a/rtl/carrier/carrier_rx.sv
+++ b/rtl/carrier/carrier_rx.sv
@@ -440,6 +440,8 @@ module carrier_rx #(
       .user_unit     (gold_unit),
       .user_slot     (gold_slot),
       .user_mod      (gold_mod),
+      .user_repetition(view_repetition),
+      .user_units_code(view_units_code),
       .lookup_user   (engine_user),
       .lookup_bits   (engine_gold)
   );
@@ -558,6 +560,8 @@ module carrier_rx #(
   logic [4:0]  queue_user;
   logic        slot_write;
   logic [4:0]  slot_write_index;
+  logic        send_grant;
+  logic [4:0]  send_grant_slot;
   logic        send_start;
   logic [4:0]  send_slot;
   logic [21:0] send_header;
@@ -586,6 +590,8 @@ module carrier_rx #(
       .drop            (drop_event),
       .grant           (sym_grant_q),
       .request         (sym_req),
+      .send_grant      (send_grant),
+      .send_grant_slot (send_grant_slot),
       .send_start      (send_start),
       .send_slot       (send_slot),
       .send_header     (send_header),
@@ -612,6 +618,8 @@ module carrier_rx #(
       .item_first      (item_first),
       .slot_write      (slot_write),
       .slot_write_index(slot_write_index),
+      .send_grant      (send_grant),
+      .send_grant_slot (send_grant_slot),
       .send_start      (send_start),
       .send_slot       (send_slot),
       .send_header     (send_header),
diff --git a/rtl/carrier/gold_sequence.sv b/rtl/carrier/gold_sequence.sv
index 81ac142..b7fc4b8 100644
--- a/rtl/carrier/gold_sequence.sv
+++ b/rtl/carrier/gold_sequence.sv
@@ -15,6 +15,8 @@ module gold_sequence (
     input  logic [3:0]  user_unit,
     input  logic [3:0]  user_slot,
     input  logic        user_mod,
+    input  logic [6:0]  user_repetition,
+    input  logic [2:0]  user_units_code,
 
     input  logic [4:0]  lookup_user,
     output logic [1:0]  lookup_bits
@@ -22,6 +24,8 @@ module gold_sequence (
 
   localparam int STEP = 28;
   localparam logic [11:0] OFFSET = 12'd1600;
+  localparam logic [2:0] DMRS_SYMBOL = 3'd4;
+  localparam logic [11:0] EXPONENT_TOP = 12'd14;
 
   function automatic logic [4:0] lowest_user(input logic [31:0] mask);
     lowest_user = 5'd0;
@@ -55,6 +59,33 @@ module gold_sequence (
     return n;
   endfunction
 
+  function automatic logic [3:0] unit_count(input logic [2:0] code);
+    unique case (code)
+      3'd6: unit_count = 4'd8;
+      3'd7: unit_count = 4'd10;
+      default: unit_count = 4'(code) + 4'd1;
+    endcase
+  endfunction
+
+  // r * r * z^up modulo z^31 + taps, for the polynomial r of degree 30 or less
+  function automatic logic [30:0] square_step(input logic [30:0] r, input logic [3:0] taps, input logic up);
+    logic [62:0] wide;
+    wide = '0;
+    for (int i = 0; i < 31; i++) begin
+      wide[2 * i] = r[i];
+    end
+    if (up) begin
+      wide = wide << 1;
+    end
+    for (int k = 62; k >= 31; k--) begin
+      if (wide[k]) begin
+        wide[k] = 1'b0;
+        wide[k - 31 +: 4] = wide[k - 31 +: 4] ^ taps;
+      end
+    end
+    return wide[30:0];
+  endfunction
+
   typedef enum logic [2:0] {
     IDLE,
     FIND,
@@ -92,6 +123,24 @@ module gold_sequence (
   assign tap = distance[4:0];
   assign sequence_bits = {1'b0, x1 ^ x2};
 
+  // the DMRS reference bit c(n) of c_init = 35 at n = slots_tx, from z^(n + 1600) modulo each
+  // register's polynomial, one exponent bit a cycle from the top
+  logic        dmrs;
+  logic [10:0] units_sent;
+  logic [14:0] exponent;
+  logic        exponent_bit;
+  logic [30:0] x1_step;
+  logic [30:0] x2_step;
+  logic        dmrs_bit;
+
+  assign dmrs = symbol_in_slot == DMRS_SYMBOL;
+  assign units_sent = 11'(user_repetition) * 11'(unit_count(user_units_code)) + 11'(user_unit);
+  assign exponent = 15'({units_sent, user_slot}) + 15'(OFFSET);
+  assign exponent_bit = exponent[distance[3:0]];
+  assign x1_step = square_step(x1, 4'b1001, exponent_bit);
+  assign x2_step = square_step(x2, 4'b1111, exponent_bit);
+  assign dmrs_bit = x1_step[0] ^ x2_step[0] ^ x2_step[1] ^ x2_step[5];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
@@ -126,7 +175,12 @@ module gold_sequence (
           state <= STEP_BITS;
         end
         STEP_BITS: begin
-          if (distance <= 12'd29) begin
+          if (dmrs) begin
+            if (distance == '0) begin
+              bits[user] <= {1'b0, dmrs_bit};
+              state <= FIND;
+            end
+          end else if (distance <= 12'd29) begin
             bits[user] <= {sequence_bits[tap + 5'd1], sequence_bits[tap]};
             state <= FIND;
           end
@@ -149,8 +203,12 @@ module gold_sequence (
     end
     if (state == SEED) begin
       x1 <= 31'd1;
-      x2 <= {1'b0, seed_rnti, seed_frame_odd, 2'd0, seed_slot_pair, cell_id};
-      distance <= target;
+      x2 <= dmrs ? 31'd1 : {1'b0, seed_rnti, seed_frame_odd, 2'd0, seed_slot_pair, cell_id};
+      distance <= dmrs ? EXPONENT_TOP : target;
+    end else if (state == STEP_BITS && dmrs) begin
+      x1 <= x1_step;
+      x2 <= x2_step;
+      distance <= distance - 12'd1;
     end else if (state == STEP_BITS && distance > 12'd29) begin
       x1 <= advance_x1(x1);
       x2 <= advance_x2(x2);
diff --git a/rtl/carrier/loop_engine.sv b/rtl/carrier/loop_engine.sv
index 79fc7cc..97bce35 100644
--- a/rtl/carrier/loop_engine.sv
+++ b/rtl/carrier/loop_engine.sv
@@ -53,8 +53,6 @@ module loop_engine (
     input  logic        combiner_busy
 );
 
-  localparam logic [15:0] DMRS_GOLD = 16'h765D;
-
   function automatic logic [4:0] lowest_user(input logic [31:0] mask);
     lowest_user = 5'd0;
     for (int i = 31; i >= 0; i--) begin
@@ -150,7 +148,7 @@ module loop_engine (
   logic [23:0] theta_reference;
   logic        decision;
 
-  assign reference_bit = DMRS_GOLD[user_slot] ^ (^(cell_low & user_slot));
+  assign reference_bit = user_gold[0] ^ (^(cell_low & user_slot));
   assign decision = 1'((theta + 24'h200000) >> 23);
 
   always_comb begin
diff --git a/rtl/carrier/packet_queue.sv b/rtl/carrier/packet_queue.sv
index 5876c81..1ed4e97 100644
--- a/rtl/carrier/packet_queue.sv
+++ b/rtl/carrier/packet_queue.sv
@@ -21,6 +21,8 @@ module packet_queue (
 
     input  logic        grant,
     output logic        request,
+    output logic        send_grant,
+    output logic [4:0]  send_grant_slot,
     output logic        send_start,
     output logic [4:0]  send_slot,
     output logic [21:0] send_header,
@@ -88,10 +90,12 @@ module packet_queue (
   assign push_unit = user_reps == 3'd0 ? walk_index[3:0] : walk_index[4:1];
   assign push_rv = user_reps != 3'd0 && walk_index[0];
   assign push_combined = user_reps == 3'd0 ? 7'd1 : 7'd1 << (user_reps - 3'd1);
-  assign push = walk == WALK_PUSH && walk_finish && count != 6'd32;
+  assign push = walk == WALK_PUSH && !hold && walk_finish && count != 6'd32;
   assign head = entries[read_pointer];
   assign start_send = read == READ_REQUEST && grant && queued[head] && !(slot_write && slot_write_index == head);
   assign pop = (read == READ_IDLE && count != '0 && !queued[head]) || start_send;
+  assign send_grant = start_send;
+  assign send_grant_slot = head;
 
   // retire walk
   always_ff @(posedge clk or negedge rst_n) begin
@@ -118,21 +122,27 @@ module packet_queue (
             walk <= WALK_LOAD;
           end
         end
+        // the walk reads the user's configuration on the shared read port, so it pauses while the
+        // Gold unit, the engine or the scheduler holds that port
         WALK_LOAD: begin
-          walk_finish <= pending_finish[user];
-          pending_finish[user] <= finish_mask[user];
-          pending_stop[user] <= stop_mask[user];
-          walk_index <= '0;
-          walk_count <= user_reps == 3'd0 ? {1'b0, unit_count(user_units_code)} : {unit_count(user_units_code), 1'b0};
-          walk <= WALK_PUSH;
+          if (!hold) begin
+            walk_finish <= pending_finish[user];
+            pending_finish[user] <= finish_mask[user];
+            pending_stop[user] <= stop_mask[user];
+            walk_index <= '0;
+            walk_count <= user_reps == 3'd0 ? {1'b0, unit_count(user_units_code)} : {unit_count(user_units_code), 1'b0};
+            walk <= WALK_PUSH;
+          end
         end
         WALK_PUSH: begin
-          release_slot <= 1'b1;
-          release_index <= push_slot;
-          walk_index <= walk_index + 1'b1;
-          if (walk_index == walk_count - 5'd1) begin
-            done <= walk_finish;
-            walk <= WALK_IDLE;
+          if (!hold) begin
+            release_slot <= 1'b1;
+            release_index <= push_slot;
+            walk_index <= walk_index + 1'b1;
+            if (walk_index == walk_count - 5'd1) begin
+              done <= walk_finish;
+              walk <= WALK_IDLE;
+            end
           end
         end
         default: begin
diff --git a/rtl/carrier/pass_sequencer.sv b/rtl/carrier/pass_sequencer.sv
index ec5319f..aeacef8 100644
--- a/rtl/carrier/pass_sequencer.sv
+++ b/rtl/carrier/pass_sequencer.sv
@@ -155,7 +155,7 @@ module pass_sequencer (
   end
 
   // the on-air list is read a cycle after the symbol start, once the scheduler has made it
-  assign gold_mask = symbol == 3'd4 ? '0 : onair_mask;
+  assign gold_mask = onair_mask;
 
   assign busy = state != IDLE || symbol_start || symbol_end || lane_start || gold_start ||
                 engine_start || block_release;
diff --git a/rtl/carrier/rep_combiner.sv b/rtl/carrier/rep_combiner.sv
index 8843ccb..b3043b4 100644
--- a/rtl/carrier/rep_combiner.sv
+++ b/rtl/carrier/rep_combiner.sv
@@ -18,6 +18,8 @@ module rep_combiner (
     output logic        slot_write,
     output logic [4:0]  slot_write_index,
 
+    input  logic        send_grant,
+    input  logic [4:0]  send_grant_slot,
     input  logic        send_start,
     input  logic [4:0]  send_slot,
     input  logic [21:0] send_header,
@@ -114,6 +116,13 @@ module rep_combiner (
   assign send_read = send_active && !send_count[0] && send_count <= 7'd94;
   assign port_free = !send_read;
 
+  // an item for the slot whose packet is being read waits until the header has been formed and the
+  // slot's first word read, because the next codeword's first write is data symbol 0 of the slot
+  logic slot_reading;
+
+  assign slot_reading = (send_grant && send_grant_slot == slot) || (send_start && send_slot == slot) ||
+                        (send_active && send_count < 7'd3 && send_slot_q == slot);
+
   // repetition memories
   logic [2:0]  mem_en;
   logic        mem_we;
@@ -138,7 +147,7 @@ module rep_combiner (
   logic combine_write;
 
   assign combine_read = state == READ && port_free;
-  assign combine_write = state == WRITE && port_free;
+  assign combine_write = state == WRITE && port_free && !slot_reading;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -226,7 +235,9 @@ module rep_combiner (
           end
         end
         DECIDE: begin
-          if (first_use) begin
+          if (slot_reading) begin
+            state <= DECIDE;
+          end else if (first_use) begin
             if (leading) begin
               inv_seen[slot] <= invalid;
               sat_seen[slot] <= clamped;
@@ -265,7 +276,7 @@ module rep_combiner (
           state <= WRITE;
         end
         WRITE: begin
-          if (port_free) begin
+          if (combine_write) begin
             slot_write <= 1'b1;
             slot_write_index <= slot;
             state <= IDLE;
diff --git a/rtl/carrier/sample_buffer.sv b/rtl/carrier/sample_buffer.sv
index 97db941..efc5afe 100644
--- a/rtl/carrier/sample_buffer.sv
+++ b/rtl/carrier/sample_buffer.sv
@@ -56,7 +56,8 @@ module sample_buffer #(
   assign accept = enable && smp_valid && (synced || smp_index == 9'd0);
   assign write_half = smp_index[IW];
   assign write_index = smp_index[IW-1:0];
-  assign closes = accept && (write_index == IW'(BLOCK_LEN - 1));
+  // a sample tagged invalid ends the symbol, at sample 511 or where the top cut the body short
+  assign closes = accept && (write_index == IW'(BLOCK_LEN - 1) || smp_invalid);
 
   // sample storage
   for (genvar h = 0; h < 2; h++) begin : g_half
@@ -118,11 +119,11 @@ module sample_buffer #(
           overrun <= 1'b1;
         end
         full[write_half] <= 1'b1;
-        block[write_half] <= smp_index[8:IW];
+        block[write_half] <= smp_invalid ? '1 : smp_index[8:IW];
         symbol[write_half] <= smp_symbol;
         slot[write_half] <= smp_slot;
         frame[write_half] <= smp_frame;
-        invalid[write_half] <= smp_invalid && (smp_index == 9'd511);
+        invalid[write_half] <= smp_invalid;
         age[write_half] <= '0;
       end
 
diff --git a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
index 61acd37..973a430 100644
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -44,7 +44,7 @@ module reg_block (
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4E4C5258;
-  localparam logic [15:0] REVISION_VALUE = 16'h0105;
+  localparam logic [15:0] REVISION_VALUE = 16'h0106;
 
   typedef enum logic [2:0] {
     IDLE,
diff --git a/rtl/top/symbol_timer.sv b/rtl/top/symbol_timer.sv
index 8e1c759..f529811 100644
--- a/rtl/top/symbol_timer.sv
+++ b/rtl/top/symbol_timer.sv
@@ -175,7 +175,8 @@ module symbol_timer (
     end
   end
 
-  // zero padding after an early strobe
+  // zero padding after an early strobe, and one closing sample for a body that a load cuts short,
+  // because the partition holds a symbol open until a sample tagged invalid or sample 511 ends it
   always_ff @(posedge timer_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       pad_count <= '0;
@@ -189,6 +190,12 @@ module symbol_timer (
       pad_symbol <= position_symbol;
       pad_slot <= position_slot;
       pad_frame <= position_frame;
+    end else if (running && load && in_body && (offset > 10'd16)) begin
+      pad_count <= 3'd1;
+      pad_index <= body_index;
+      pad_symbol <= position_symbol;
+      pad_slot <= position_slot;
+      pad_frame <= position_frame;
     end else if (pad_count != 3'd0) begin
       pad_count <= pad_count - 3'd1;
       pad_index <= pad_index + 9'd1;
@@ -225,7 +232,7 @@ module symbol_timer (
         smp_symbol <= pad_symbol;
         smp_slot <= pad_slot;
         smp_frame <= pad_frame;
-        smp_invalid <= pad_index == 9'd511;
+        smp_invalid <= pad_count == 3'd1;
       end else if (body_take) begin
         smp_i <= event_inserted ? 12'd0 : sample_i;
         smp_q <= event_inserted ? 12'd0 : sample_q;
