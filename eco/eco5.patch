ECO 5 (release 1.6): whole packets at a grant that meets the next codeword's write, the DMRS
reference sequence run on over the whole transmission, whole symbol bodies after a timer load, a
retire walk that keeps off the shared read port, and REVISION 0x0106

Reason: three faults of release 1.5 give wrong data or a stalled partition in a system built as the
documents say, each shown by a run of the testbench that fails on release 1.5's RTL, and the review
of this change found a fourth on the read port that the Gold unit now holds at every DMRS symbol.

- A grant taken while the repetition combiner held an item for the slot of the packet at the head
  of the queue let that item write the slot, or its invalid and saturation flags, before the
  readout had read them, so the packet carried part of the next codeword and no drop was counted.
  The combiner now keeps an item for the slot being read out in DECIDE or WRITE from the cycle in
  which the queue takes the grant until the header has been formed and the slot's first word read,
  and a first write sets the slot's flags in the cycle of its data write, so every grant gives the
  whole packet.
- The DMRS reference bit came from c(0) to c(15) of c_init = 35, indexed by slots_tx mod 16, where
  3GPP TS 36.211 runs c(n) on over the whole transmission, so every codeword of more than 16 slots
  from a standard UE lost its second half. The Gold unit now also walks the users on air at the
  DMRS symbol and gives each c(slots_tx), computed as z^(slots_tx + 1600) modulo each register's
  polynomial by square and multiply, one exponent bit a cycle.
- A TIMER_LOAD inside a symbol body stopped the timer and left the body short of sample 511, so the
  partition held that symbol open for good. A load still stops the timer at once, but the body
  under way is now sent to sample 511, with the carrier's samples or, while the carrier is
  disabled, with the watchdog's zero samples; a stopped, armed timer starts at a strobe only after
  that body, or in its last four samples after padding them. The partition is unchanged.
- A retire walk that started in the cycle in which the sequencer opened a symbol read the user's
  configuration through the shared read port after the Gold unit had taken it, and freed the wrong
  accumulator slots. The sequencer now starts the symbol's Gold walk only once the retire walk
  has ended.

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
index 5876c81..1073a55 100644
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
@@ -92,6 +94,8 @@ module packet_queue (
   assign head = entries[read_pointer];
   assign start_send = read == READ_REQUEST && grant && queued[head] && !(slot_write && slot_write_index == head);
   assign pop = (read == READ_IDLE && count != '0 && !queued[head]) || start_send;
+  assign send_grant = start_send;
+  assign send_grant_slot = head;
 
   // retire walk
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/carrier/pass_sequencer.sv b/rtl/carrier/pass_sequencer.sv
index ec5319f..dc6e256 100644
--- a/rtl/carrier/pass_sequencer.sv
+++ b/rtl/carrier/pass_sequencer.sv
@@ -96,10 +96,14 @@ module pass_sequencer (
             end
           end
         end
+        // a stop applied as the symbol opened starts the queue's walk over the read port that the
+        // Gold unit shares, so the Gold walk waits for it
         LIST: begin
-          gold_start <= 1'b1;
-          lane_slot_first <= symbol == 3'd0;
-          state <= START;
+          if (!retire_busy) begin
+            gold_start <= 1'b1;
+            lane_slot_first <= symbol == 3'd0;
+            state <= START;
+          end
         end
         START: begin
           if (onair_mask == '0) begin
@@ -155,7 +159,7 @@ module pass_sequencer (
   end
 
   // the on-air list is read a cycle after the symbol start, once the scheduler has made it
-  assign gold_mask = symbol == 3'd4 ? '0 : onair_mask;
+  assign gold_mask = onair_mask;
 
   assign busy = state != IDLE || symbol_start || symbol_end || lane_start || gold_start ||
                 engine_start || block_release;
diff --git a/rtl/carrier/rep_combiner.sv b/rtl/carrier/rep_combiner.sv
index 8843ccb..20157f9 100644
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
@@ -226,14 +235,9 @@ module rep_combiner (
           end
         end
         DECIDE: begin
-          if (first_use) begin
-            if (leading) begin
-              inv_seen[slot] <= invalid;
-              sat_seen[slot] <= clamped;
-            end else begin
-              inv_seen[slot] <= inv_seen[slot] | invalid;
-              sat_seen[slot] <= sat_seen[slot] | clamped;
-            end
+          if (slot_reading) begin
+            state <= DECIDE;
+          end else if (first_use) begin
             state <= WRITE;
           end else if (invalid) begin
             inv_seen[slot] <= 1'b1;
@@ -265,7 +269,15 @@ module rep_combiner (
           state <= WRITE;
         end
         WRITE: begin
-          if (port_free) begin
+          // a first write takes the slot's flags with its data, so a packet being read keeps its own
+          if (combine_write) begin
+            if (first_use && leading) begin
+              inv_seen[slot] <= invalid;
+              sat_seen[slot] <= clamped;
+            end else if (first_use) begin
+              inv_seen[slot] <= inv_seen[slot] | invalid;
+              sat_seen[slot] <= sat_seen[slot] | clamped;
+            end
             slot_write <= 1'b1;
             slot_write_index <= slot;
             state <= IDLE;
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
index 8e1c759..2d7b4f1 100644
--- a/rtl/top/symbol_timer.sv
+++ b/rtl/top/symbol_timer.sv
@@ -58,14 +58,24 @@ module symbol_timer (
   logic [9:0] pad_frame;
   logic       body_take;
   logic       timer_clk;
+  logic       sample_taken;
+  logic       moving;
+  logic       restart;
+  logic       pad_start;
+
+  // a load stops the timer at once, but the symbol body under way is still sent whole, with inserted
+  // zero samples while the carrier is disabled, because the partition holds a symbol open until its
+  // body sample 511
+  assign sample_taken = sample_valid && enable;
+  assign moving = running || in_body;
 
   // watchdog
-  assign watchdog_fire = running && enable && !sample_valid && (quiet_cycles == 7'd89);
+  assign watchdog_fire = moving && (enable || in_body) && !sample_taken && (quiet_cycles == 7'd89);
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       quiet_cycles <= '0;
-    end else if (!running || !enable || sample_valid) begin
+    end else if (!moving || !(enable || in_body) || sample_taken) begin
       quiet_cycles <= '0;
     end else if (watchdog_fire) begin
       quiet_cycles <= 7'd30;
@@ -75,9 +85,9 @@ module symbol_timer (
   end
 
   // sample events
-  assign event_valid = (sample_valid && enable) || watchdog_fire;
-  assign event_strobe = sample_valid && enable && sample_start;
-  assign event_inserted = !sample_valid;
+  assign event_valid = sample_taken || watchdog_fire;
+  assign event_strobe = sample_taken && sample_start;
+  assign event_inserted = !sample_taken;
 
   // position of this event
   assign in_symbol = position_symbol != GUARD;
@@ -93,6 +103,11 @@ module symbol_timer (
 
   assign invalid_now = symbol_invalid || (event_inserted && in_body) || (strobe_bad && in_symbol);
 
+  // a stopped timer that is armed starts at a strobe, but inside a body still being sent only in its
+  // last four samples, which are then padded as after an early strobe
+  assign restart = !running && !load && armed && event_strobe && !(in_body && (offset < 10'd524));
+  assign pad_start = event_strobe && !load && ((running && strobe_early_body) || (restart && in_body));
+
   // next position for a plain advance
   always_comb begin
     next_symbol = position_symbol;
@@ -134,32 +149,36 @@ module symbol_timer (
     if (!core_rst_n) begin
       armed <= 1'b0;
       running <= 1'b0;
+    end else if (load) begin
+      armed <= load_arm;
+      running <= 1'b0;
+    end else if (restart) begin
+      running <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge timer_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       position_symbol <= '0;
       offset <= '0;
       position_slot <= '0;
       position_frame <= '0;
       symbol_invalid <= 1'b0;
-    end else if (load) begin
-      armed <= load_arm;
-      running <= 1'b0;
-    end else if (!running) begin
-      if (armed && event_strobe) begin
-        running <= 1'b1;
-        position_symbol <= '0;
-        offset <= 10'd1;
-        position_slot <= start_slot;
-        position_frame <= start_frame;
-        symbol_invalid <= 1'b0;
-      end
-    end else if (event_valid) begin
-      if (event_strobe && strobe_late) begin
+    end else if (restart) begin
+      position_symbol <= '0;
+      offset <= 10'd1;
+      position_slot <= start_slot;
+      position_frame <= start_frame;
+      symbol_invalid <= 1'b0;
+    end else if (event_valid && (in_body || (running && !load))) begin
+      if (running && !load && event_strobe && strobe_late) begin
         offset <= 10'd1;
         symbol_invalid <= 1'b0;
-      end else if (event_strobe && strobe_early_body) begin
+      end else if (running && !load && event_strobe && strobe_early_body) begin
         position_symbol <= position_symbol + 3'd1;
         offset <= 10'd1;
         symbol_invalid <= 1'b0;
-      end else if (event_strobe && strobe_early_guard) begin
+      end else if (running && !load && event_strobe && strobe_early_guard) begin
         position_symbol <= '0;
         offset <= 10'd1;
         position_slot <= (position_slot == 3'd4) ? 3'd0 : position_slot + 3'd1;
@@ -183,7 +202,7 @@ module symbol_timer (
       pad_symbol <= '0;
       pad_slot <= '0;
       pad_frame <= '0;
-    end else if (running && event_valid && event_strobe && strobe_early_body && !load) begin
+    end else if (pad_start) begin
       pad_count <= 3'(10'd528 - offset);
       pad_index <= body_index;
       pad_symbol <= position_symbol;
@@ -196,7 +215,7 @@ module symbol_timer (
   end
 
   // body samples to the partition
-  assign body_take = running && !load && event_valid && in_body && !(event_strobe && strobe_early_body);
+  assign body_take = event_valid && in_body && !pad_start;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
