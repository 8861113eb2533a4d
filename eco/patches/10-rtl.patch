diff -ru a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -24,7 +24,7 @@
   input  [97:0]  stat_data
 );
 
-  localparam [31:0]  IDENTIFIER = 32'h544D5201;
+  localparam [31:0]  IDENTIFIER = 32'h544D5202;
   localparam [107:0] DIST_RESET = {12'd32, 12'd28, 12'd24, 12'd20, 12'd16, 12'd12, 12'd8, 12'd4, 12'd0};
 
   // word addresses
diff -ru a/rtl/cu_sequencer.v b/rtl/cu_sequencer.v
--- a/rtl/cu_sequencer.v
+++ b/rtl/cu_sequencer.v
@@ -326,6 +326,7 @@
   end
 
   // counters and status, with the increments registered first
+  // the framing error counters stop at all ones, the other counters wrap
   always @(posedge clk) begin
     if (reset) begin
       cu_finished <= 1'b0;
@@ -342,8 +343,8 @@
       steps <= diamond_step;
       cu_count <= cu_count + {31'd0, cu_finished} + {31'd0, cu_empty};
       step_count <= step_count + {31'd0, steps[0]} + {31'd0, steps[1]};
-      win_framing <= win_framing + {15'd0, win_framing_error};
-      tpl_framing <= tpl_framing + {15'd0, tpl_framing_error};
+      win_framing <= win_framing + {15'd0, win_framing_error & ~&win_framing};
+      tpl_framing <= tpl_framing + {15'd0, tpl_framing_error & ~&tpl_framing};
       busy <= (queue_count != 3'd0) | presented | (lists_pending != 3'd0) | result_valid | (beat_count != 2'd0);
     end
   end
