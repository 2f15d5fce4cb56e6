ECO 3 (release 1.4): REVISION reads 0x0104

Reason: release 1.4 resizes buffers of the partition's core_clk tree to lower its power, and
REVISION must name the release that a part carries. The partition's function and RTL are those
of release 1.3, so the register's value is the only change to the RTL.

Change: REVISION_VALUE becomes 0x0104. In the layout this is a metal-only change on the top's
tie pairs: bits 0 and 1 move from their tiehi to their tielo cell and bit 2 from its tielo to
its tiehi cell. No cell or register is added or removed.

--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -44,7 +44,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4E4C5258;
-  localparam logic [15:0] REVISION_VALUE = 16'h0103;
+  localparam logic [15:0] REVISION_VALUE = 16'h0104;
 
   typedef enum logic [2:0] {
     IDLE,
