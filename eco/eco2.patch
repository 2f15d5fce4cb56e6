ECO 2 (release 1.3): a read-only revision register in metal

Reason: releases differ in behaviour that software can see (the interface specification,
section Partition registers, gives when a stopped user's slots are free by release), and no
register tells software which release it runs on. REVISION at 0x0020 reads the release as
[15:8] major and [7:0] minor, 0x0103 for release 1.3; in releases 1.0 to 1.2 the address is
unmapped.

Change: the wrapper metal_revision gives each of the 16 bits one tiehi and one tielo cell,
both kept, with the bit's net on the one that its value names, so that a later release can
move a bit to the other cell in Metal1 and Metal2 alone. The kept net stops synthesis from
folding the value into the read multiplexer. The register block decodes word 0x08 as a
read-only register, so that a write to it is ignored with OKAY as for the other read-only
top registers. No register is added or removed.

--- /dev/null
+++ b/rtl/lib/metal_revision.sv
@@ -0,0 +1,25 @@
+module metal_revision #(
+  parameter logic [15:0] VALUE = 16'h0000
+) (
+  output logic [15:0] value
+);
+
+  // every bit has both tie cells, so that a metal-only change moves the bit to the other one
+  for (genvar i = 0; i < 16; i++) begin : g_bit
+    logic high;
+    logic low;
+    (* keep *) logic level;
+
+    (* keep *) sg13g2_tiehi u_high (
+      .L_HI(high)
+    );
+
+    (* keep *) sg13g2_tielo u_low (
+      .L_LO(low)
+    );
+
+    assign level = VALUE[i] ? high : low;
+    assign value[i] = level;
+  end
+
+endmodule
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -44,6 +44,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4E4C5258;
+  localparam logic [15:0] REVISION_VALUE = 16'h0103;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -86,6 +87,14 @@
   logic [3:0]  write_timer_load;
   logic        access_clk;
   logic        write_clk;
+  logic [15:0] revision;
+
+  // release number, held in the tie cells' wiring
+  metal_revision #(
+    .VALUE(REVISION_VALUE)
+  ) u_revision (
+    .value(revision)
+  );
 
   // address decode
   assign in_partition = (access_addr[15:14] == 2'b10) && aligned;
@@ -131,6 +140,10 @@
           local_hit = 1'b1;
           local_rdata = timer_errors;
         end
+        8'h08: begin
+          local_hit = 1'b1;
+          local_rdata = {16'd0, revision};
+        end
         default: begin
           if (local_word[7:5] == 3'b010) begin
             local_hit = 1'b1;
