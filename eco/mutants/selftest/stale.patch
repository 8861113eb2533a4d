deliberate test bug: written against the released counters, so it does not apply to the patched RTL

diff -u a/rtl/cu_sequencer.v b/rtl/cu_sequencer.v
--- a/rtl/cu_sequencer.v
+++ b/rtl/cu_sequencer.v
@@ -342,8 +342,8 @@
       steps <= diamond_step;
       cu_count <= cu_count + {31'd0, cu_finished} + {31'd0, cu_empty};
       step_count <= step_count + {31'd0, steps[0]} + {31'd0, steps[1]};
-      win_framing <= win_framing + {15'd0, win_framing_error};
+      win_framing <= win_framing + {15'd0, win_framing_error & ~&win_framing[15:1]};
       tpl_framing <= tpl_framing + {15'd0, tpl_framing_error};
       busy <= (queue_count != 3'd0) | presented | (lists_pending != 3'd0) | result_valid | (beat_count != 2'd0);
     end
