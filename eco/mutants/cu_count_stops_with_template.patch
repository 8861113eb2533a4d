deliberate test bug: CU_COUNT stops when the template counter is full

diff -u a/rtl/cu_sequencer.v b/rtl/cu_sequencer.v
--- a/rtl/cu_sequencer.v
+++ b/rtl/cu_sequencer.v
@@ -341,7 +341,7 @@
       cu_finished <= res_accepted & beat_last[0];
       cu_empty <= start_take & (mask == 2'b00);
       steps <= diamond_step;
-      cu_count <= cu_count + {31'd0, cu_finished} + {31'd0, cu_empty};
+      cu_count <= cu_count + {31'd0, cu_finished & ~&tpl_framing} + {31'd0, cu_empty & ~&tpl_framing};
       step_count <= step_count + {31'd0, steps[0]} + {31'd0, steps[1]};
       win_framing <= win_framing + {15'd0, win_framing_error & ~&win_framing};
       tpl_framing <= tpl_framing + {15'd0, tpl_framing_error & ~&tpl_framing};
