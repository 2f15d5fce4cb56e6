ECO 5 (release 1.6): whole packets at a grant that meets the next codeword's write, the DMRS
reference sequence run on across the transmission, a disarm or load inside a symbol body that
leaves no symbol open, and REVISION 0x0106

Reason: three faults of release 1.5 give wrong data or a stalled partition in a system built as the
documents say, each shown by a run of the testbench that fails on release 1.5's RTL.

- A grant taken while the repetition combiner held an item for the slot of the packet at the head
  of the queue let that item write the slot before the readout's first read, so the packet carried
  symbol 0 of the next codeword and no drop was counted. The packet queue now does not take a grant
  while the combiner holds an item for the head's slot; the item's write then drops the packet.
- The DMRS reference bit came from c(0) to c(15) of c_init = 35, indexed by slots_tx mod 16, where
  3GPP TS 36.211 runs c(n) on over the whole transmission, so every codeword of more than 16 slots
  from a standard UE lost its second half. The Gold unit now walks the users on air at the DMRS
  symbol too and gives each c(slots_tx), computed as z^(slots_tx + 1600) modulo each register's
  polynomial by square and multiply, one exponent bit a cycle, with no register added.
- A TIMER_LOAD inside a symbol body cut the body short, and the partition held that symbol open for
  good. A disarm inside a body now stops the timer only after body sample 511. A load with [31] = 1
  still cuts the body, and the partition ends a symbol whose body was cut when the next symbol's
  first block arrives, as an invalid symbol, serving the halves of the sample buffer in order again.

REVISION_VALUE becomes 0x0106; in the layout bits 0 and 1 move between their tie cells in metal.
No register is added or removed at either level.

diff --git a/rtl/carrier/carrier_rx.sv b/rtl/carrier/carrier_rx.sv
index 46892a9..b721773 100644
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
+  logic        slot_pending;
+  logic [4:0]  slot_pending_index;
   logic        send_start;
   logic [4:0]  send_slot;
   logic [21:0] send_header;
@@ -583,6 +587,8 @@ module carrier_rx #(
       .done            (done_event),
       .slot_write      (slot_write),
       .slot_write_index(slot_write_index),
+      .slot_pending    (slot_pending),
+      .slot_pending_index(slot_pending_index),
       .drop            (drop_event),
       .grant           (sym_grant_q),
       .request         (sym_req),
@@ -612,6 +618,8 @@ module carrier_rx #(
       .item_first      (item_first),
       .slot_write      (slot_write),
       .slot_write_index(slot_write_index),
+      .slot_pending    (slot_pending),
+      .slot_pending_index(slot_pending_index),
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
index 5876c81..665f703 100644
--- a/rtl/carrier/packet_queue.sv
+++ b/rtl/carrier/packet_queue.sv
@@ -17,6 +17,8 @@ module packet_queue (
 
     input  logic        slot_write,
     input  logic [4:0]  slot_write_index,
+    input  logic        slot_pending,
+    input  logic [4:0]  slot_pending_index,
     output logic        drop,
 
     input  logic        grant,
@@ -82,6 +84,8 @@ module packet_queue (
   logic        pop;
   logic [4:0]  head;
   logic        start_send;
+  logic        head_written;
+  logic        head_pending;
 
   assign pending = pending_finish | pending_stop;
   assign push_slot = user_first + walk_index;
@@ -90,7 +94,9 @@ module packet_queue (
   assign push_combined = user_reps == 3'd0 ? 7'd1 : 7'd1 << (user_reps - 3'd1);
   assign push = walk == WALK_PUSH && walk_finish && count != 6'd32;
   assign head = entries[read_pointer];
-  assign start_send = read == READ_REQUEST && grant && queued[head] && !(slot_write && slot_write_index == head);
+  assign head_written = slot_write && slot_write_index == head;
+  assign head_pending = slot_pending && slot_pending_index == head;
+  assign start_send = read == READ_REQUEST && grant && queued[head] && !head_written && !head_pending;
   assign pop = (read == READ_IDLE && count != '0 && !queued[head]) || start_send;
 
   // retire walk
@@ -183,10 +189,12 @@ module packet_queue (
           end
         end
         READ_REQUEST: begin
-          if (!queued[head] || (slot_write && slot_write_index == head)) begin
+          // a combiner item for the head's slot writes it before the readout's first read, so a grant
+          // in that window is not taken and the write drops the packet
+          if (!queued[head] || head_written) begin
             request <= 1'b0;
             read <= READ_IDLE;
-          end else if (grant) begin
+          end else if (grant && !head_pending) begin
             request <= 1'b0;
             queued[head] <= 1'b0;
             send_start <= 1'b1;
diff --git a/rtl/carrier/pass_sequencer.sv b/rtl/carrier/pass_sequencer.sv
index ec5319f..2681339 100644
--- a/rtl/carrier/pass_sequencer.sv
+++ b/rtl/carrier/pass_sequencer.sv
@@ -88,6 +88,12 @@ module pass_sequencer (
                 symbol_open <= 1'b1;
                 symbol_start <= 1'b1;
                 state <= LIST;
+              end else if (symbol_open) begin
+                // the open symbol's body was cut short, so it ends here as an invalid symbol
+                // and the new symbol's first block waits until it is retired
+                engine_symbol <= symbol;
+                engine_invalid <= 1'b1;
+                state <= LANE_END;
               end
             end else if (symbol_open) begin
               state <= START;
@@ -155,7 +161,7 @@ module pass_sequencer (
   end
 
   // the on-air list is read a cycle after the symbol start, once the scheduler has made it
-  assign gold_mask = symbol == 3'd4 ? '0 : onair_mask;
+  assign gold_mask = onair_mask;
 
   assign busy = state != IDLE || symbol_start || symbol_end || lane_start || gold_start ||
                 engine_start || block_release;
diff --git a/rtl/carrier/rep_combiner.sv b/rtl/carrier/rep_combiner.sv
index 8843ccb..8889b8f 100644
--- a/rtl/carrier/rep_combiner.sv
+++ b/rtl/carrier/rep_combiner.sv
@@ -17,6 +17,8 @@ module rep_combiner (
     input  logic [4:0]  item_first,
     output logic        slot_write,
     output logic [4:0]  slot_write_index,
+    output logic        slot_pending,
+    output logic [4:0]  slot_pending_index,
 
     input  logic        send_start,
     input  logic [4:0]  send_slot,
@@ -279,6 +281,8 @@ module rep_combiner (
   end
 
   assign item_ready = state == IDLE;
+  assign slot_pending = state != IDLE;
+  assign slot_pending_index = slot;
 
   // packet output
   logic [31:0] held;
diff --git a/rtl/carrier/sample_buffer.sv b/rtl/carrier/sample_buffer.sv
index 97db941..57413d7 100644
--- a/rtl/carrier/sample_buffer.sv
+++ b/rtl/carrier/sample_buffer.sv
@@ -98,9 +98,12 @@ module sample_buffer #(
         synced <= 1'b1;
       end
 
+      // a cut symbol leaves its last block unfilled, so the next full half is served next
       if (block_release) begin
         full[served] <= 1'b0;
         served <= ~served;
+      end else if (!full[served] && full[~served]) begin
+        served <= ~served;
       end
 
       if (!enable && !full[0] && !full[1]) begin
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
index 8e1c759..2a2260e 100644
--- a/rtl/top/symbol_timer.sv
+++ b/rtl/top/symbol_timer.sv
@@ -58,6 +58,9 @@ module symbol_timer (
   logic [9:0] pad_frame;
   logic       body_take;
   logic       timer_clk;
+  logic       disarm_late;
+  logic       load_now;
+  logic       body_end;
 
   // watchdog
   assign watchdog_fire = running && enable && !sample_valid && (quiet_cycles == 7'd89);
@@ -93,6 +96,12 @@ module symbol_timer (
 
   assign invalid_now = symbol_invalid || (event_inserted && in_body) || (strobe_bad && in_symbol);
 
+  // a disarm inside a symbol body stops the timer only after body sample 511, because the partition
+  // holds a symbol open until its last sample; the sample of the load's cycle is still taken
+  assign disarm_late = load && !load_arm && running && in_body;
+  assign load_now = load && !disarm_late;
+  assign body_end = (in_symbol && (offset == 10'd527)) || (event_strobe && strobe_early_body);
+
   // next position for a plain advance
   always_comb begin
     next_symbol = position_symbol;
@@ -139,7 +148,7 @@ module symbol_timer (
       position_slot <= '0;
       position_frame <= '0;
       symbol_invalid <= 1'b0;
-    end else if (load) begin
+    end else if (load_now) begin
       armed <= load_arm;
       running <= 1'b0;
     end else if (!running) begin
@@ -151,26 +160,34 @@ module symbol_timer (
         position_frame <= start_frame;
         symbol_invalid <= 1'b0;
       end
-    end else if (event_valid) begin
-      if (event_strobe && strobe_late) begin
-        offset <= 10'd1;
-        symbol_invalid <= 1'b0;
-      end else if (event_strobe && strobe_early_body) begin
-        position_symbol <= position_symbol + 3'd1;
-        offset <= 10'd1;
-        symbol_invalid <= 1'b0;
-      end else if (event_strobe && strobe_early_guard) begin
-        position_symbol <= '0;
-        offset <= 10'd1;
-        position_slot <= (position_slot == 3'd4) ? 3'd0 : position_slot + 3'd1;
-        position_frame <= (position_slot == 3'd4) ? position_frame + 10'd1 : position_frame;
-        symbol_invalid <= 1'b0;
-      end else begin
-        position_symbol <= next_symbol;
-        offset <= next_offset;
-        position_slot <= next_slot;
-        position_frame <= next_frame;
-        symbol_invalid <= strobe_start ? 1'b0 : invalid_now;
+    end else begin
+      if (disarm_late) begin
+        armed <= 1'b0;
+      end
+      if (event_valid) begin
+        if ((disarm_late || !armed) && body_end) begin
+          running <= 1'b0;
+        end
+        if (event_strobe && strobe_late) begin
+          offset <= 10'd1;
+          symbol_invalid <= 1'b0;
+        end else if (event_strobe && strobe_early_body) begin
+          position_symbol <= position_symbol + 3'd1;
+          offset <= 10'd1;
+          symbol_invalid <= 1'b0;
+        end else if (event_strobe && strobe_early_guard) begin
+          position_symbol <= '0;
+          offset <= 10'd1;
+          position_slot <= (position_slot == 3'd4) ? 3'd0 : position_slot + 3'd1;
+          position_frame <= (position_slot == 3'd4) ? position_frame + 10'd1 : position_frame;
+          symbol_invalid <= 1'b0;
+        end else begin
+          position_symbol <= next_symbol;
+          offset <= next_offset;
+          position_slot <= next_slot;
+          position_frame <= next_frame;
+          symbol_invalid <= strobe_start ? 1'b0 : invalid_now;
+        end
       end
     end
   end
@@ -183,7 +200,7 @@ module symbol_timer (
       pad_symbol <= '0;
       pad_slot <= '0;
       pad_frame <= '0;
-    end else if (running && event_valid && event_strobe && strobe_early_body && !load) begin
+    end else if (running && event_valid && event_strobe && strobe_early_body && !load_now) begin
       pad_count <= 3'(10'd528 - offset);
       pad_index <= body_index;
       pad_symbol <= position_symbol;
@@ -196,14 +213,14 @@ module symbol_timer (
   end
 
   // body samples to the partition
-  assign body_take = running && !load && event_valid && in_body && !(event_strobe && strobe_early_body);
+  assign body_take = running && !load_now && event_valid && in_body && !(event_strobe && strobe_early_body);
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       smp_valid <= 1'b0;
       strobe_error <= 1'b0;
     end else begin
-      strobe_error <= running && !load && strobe_bad;
+      strobe_error <= running && !load_now && strobe_bad;
       smp_valid <= (pad_count != 3'd0) || body_take;
     end
   end
