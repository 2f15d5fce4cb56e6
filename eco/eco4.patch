ECO 4 (release 1.5): REVISION reads 0x0105

Reason: release 1.5 resizes buffers of the partition's core_clk tree again, under split port
windows, to complete the clock power recovery of release 1.4, and REVISION must name the release
that a part carries. The partition's function and RTL are those of release 1.4, so the register's
value is the only change to the RTL.

Change: REVISION_VALUE becomes 0x0105. In the layout this is a metal-only change on the top's
tie pairs: bit 0 moves from its tielo back to its tiehi cell. No cell or register is added or
removed.

--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -44,7 +44,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4E4C5258;
-  localparam logic [15:0] REVISION_VALUE = 16'h0104;
+  localparam logic [15:0] REVISION_VALUE = 16'h0105;
 
   typedef enum logic [2:0] {
     IDLE,
