deliberate test bug: ID keeps the revision 0x01

diff -u a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -24,7 +24,7 @@
   input  [97:0]  stat_data
 );
 
-  localparam [31:0]  IDENTIFIER = 32'h544D5202;
+  localparam [31:0]  IDENTIFIER = 32'h544D5201;
   localparam [107:0] DIST_RESET = {12'd32, 12'd28, 12'd24, 12'd20, 12'd16, 12'd12, 12'd8, 12'd4, 12'd0};
 
   // word addresses
