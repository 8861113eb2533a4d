deliberate test bug: the window counter's all-ones detect leaves out bit 7, so it stops at 0xFF7F

diff -u a/rtl/cu_sequencer.v b/rtl/cu_sequencer.v
--- a/rtl/cu_sequencer.v
+++ b/rtl/cu_sequencer.v
@@ -343,7 +343,7 @@
       steps <= diamond_step;
       cu_count <= cu_count + {31'd0, cu_finished} + {31'd0, cu_empty};
       step_count <= step_count + {31'd0, steps[0]} + {31'd0, steps[1]};
-      win_framing <= win_framing + {15'd0, win_framing_error & ~&win_framing};
+      win_framing <= win_framing + {15'd0, win_framing_error & ~&{win_framing[15:8], win_framing[6:0]}};
       tpl_framing <= tpl_framing + {15'd0, tpl_framing_error & ~&tpl_framing};
       busy <= (queue_count != 3'd0) | presented | (lists_pending != 3'd0) | result_valid | (beat_count != 2'd0);
     end
