deliberate test bug: a comment reworded, so the design is unchanged

diff -u a/rtl/cu_sequencer.v b/rtl/cu_sequencer.v
--- a/rtl/cu_sequencer.v
+++ b/rtl/cu_sequencer.v
@@ -326,7 +326,7 @@
   end
 
   // counters and status, with the increments registered first
-  // the framing error counters stop at all ones, the other counters wrap
+  // the framing error counters saturate at all ones, the other counters wrap
   always @(posedge clk) begin
     if (reset) begin
       cu_finished <= 1'b0;
