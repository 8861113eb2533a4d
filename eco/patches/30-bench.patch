diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=reset_fabric +seed=7",
       "+test=reset_both +seed=8",
       "+test=commit +seed=9",
-      "+test=et_off +seed=10"
+      "+test=et_off +seed=10",
+      "+test=saturation +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -8,7 +8,7 @@
   -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY -j $(TB_THREADS)
 
 # run names and their plusargs, as design.json lists them
-TB_RUNS := workload sizes ic edges stalls regs reset_core reset_fabric reset_both commit et_off
+TB_RUNS := workload sizes ic edges stalls regs reset_core reset_fabric reset_both commit et_off saturation
 TB_ARGS_workload := +test=workload
 TB_ARGS_sizes := +test=sizes +seed=1
 TB_ARGS_ic := +test=ic +seed=2
@@ -20,6 +20,7 @@
 TB_ARGS_reset_both := +test=reset_both +seed=8
 TB_ARGS_commit := +test=commit +seed=9
 TB_ARGS_et_off := +test=et_off +seed=10
+TB_ARGS_saturation := +test=saturation +seed=11
 
 TB_BIN := $(TB_BUILD)/obj/tmr_tb
 TB_LATENCY_BIN := $(TB_BUILD)/latency/obj/latency_tb
diff -ru a/tb/tmr_tb.v b/tb/tmr_tb.v
--- a/tb/tmr_tb.v
+++ b/tb/tmr_tb.v
@@ -11,6 +11,9 @@
   // clk edges that rst_n needs to reach the port flops (two synchronizer stages, then the flop)
   localparam RESET_REACH = 3;
   localparam SWEEP_CYCLES = 32;
+  localparam FLOOD_PASSES = 3;
+  localparam FLOOD_EMPTY_COMMANDS = 6000;
+  localparam FLOOD_CASE_COMMANDS = 16;
 
   localparam ID = 12'h000;
   localparam CTRL = 12'h004;
@@ -24,7 +27,7 @@
   localparam DIST8 = 12'h030;
   localparam CU_COUNT = 12'h040;
   localparam STEP_COUNT = 12'h044;
-  localparam ID_VALUE = 32'h544d5201;
+  localparam ID_VALUE = 32'h544d5202;
 
   // clocks
   reg clk = 1'b0;
@@ -152,6 +155,7 @@
 
   // run settings
   string test_name = "";
+  string case_name = "";
   string case_root = "tests/cases";
   integer seed = 1;
   reg quiet = 1'b0;
@@ -202,11 +206,24 @@
   reg expect_alternative = 1'b0;
   reg alternative_free = 1'b0;
 
-  wire [31:0] result_slot = received < RESULT_DEPTH ? received : RESULT_DEPTH - 1;
-
-  assign window_beat = window_index < WINDOW_DEPTH ? window_beats[window_index] ^ {window_slip(window_index), 128'd0} : 129'd0;
-  assign template_beat = template_index < TEMPLATE_DEPTH ? template_beats[template_index] ^ {template_slip(template_index), 128'd0} : 129'd0;
-  assign command_beat = command_index < COMMAND_DEPTH ? {65'd0, commands[command_index]} : 129'd0;
+  // the saturation run repeats the case or its first commands without gaps, after a lead of commands
+  // with no active list, and sends every window and template beat with its tlast inverted
+  reg flooding = 1'b0;
+  integer case_commands = 0;
+  integer case_steps = 0;
+  integer pass_windows = 1;
+  integer pass_templates = 1;
+  integer pass_commands = 1;
+  integer pass_results = 1;
+  integer lead = 0;
+
+  wire [31:0] result_slot = flooding ? received % pass_results : received < RESULT_DEPTH ? received : RESULT_DEPTH - 1;
+
+  assign window_beat = flooding ? flood_window(window_index)
+                       : window_index < WINDOW_DEPTH ? window_beats[window_index] ^ {window_slip(window_index), 128'd0} : 129'd0;
+  assign template_beat = flooding ? flood_template(template_index)
+                         : template_index < TEMPLATE_DEPTH ? template_beats[template_index] ^ {template_slip(template_index), 128'd0} : 129'd0;
+  assign command_beat = flooding ? flood_command(command_index) : command_index < COMMAND_DEPTH ? {65'd0, commands[command_index]} : 129'd0;
   assign template_ignored = !ignored_bits ? 128'd0 : template_index % 11 == 10 ? {{48{1'b1}}, 80'd0} : {8'hff, 120'd0};
   assign command_ignored = ignored_bits ? {64'd0, {43{1'b1}}, 21'd0} : 128'd0;
 
@@ -468,6 +485,80 @@
     end
   endtask
 
+  // every beat with its tlast inverted, and a lead of commands with no active list before the case
+  function [128:0] flood_window(input [31:0] beat);
+    begin
+      flood_window = window_beats[beat % pass_windows];
+      flood_window[128] = !flood_window[128];
+    end
+  endfunction
+
+  function [128:0] flood_template(input [31:0] beat);
+    begin
+      if (beat < 11 * lead)
+        flood_template = template_beats[beat % 11];
+      else
+        flood_template = template_beats[(beat - 11 * lead) % pass_templates];
+      flood_template[128] = !flood_template[128];
+    end
+  endfunction
+
+  function [128:0] flood_command(input [31:0] index);
+    begin
+      if (index < lead)
+        flood_command = {108'd0, index[2], 2'b00, index[1:0], index[15:0]};
+      else
+        flood_command = {65'd0, commands[(index - lead) % pass_commands]};
+    end
+  endfunction
+
+  // the counts that a flood sends, and the FRAMING that it leaves
+  task flood_setup(input integer repeats, input integer empties, input integer used);
+    integer i;
+    integer lists;
+    integer second;
+    begin
+      lists = 0;
+      second = 0;
+      for (i = 0; i < used; i = i + 1) begin
+        lists = lists + commands[i][18] + commands[i][19];
+        second = second + commands[i][19];
+      end
+      for (i = 0; i < lists; i = i + 1)
+        second = second - window_beats[108 * i][120];
+      if (second != 0) begin
+        $display("error: the first %0d windows of case %0s are not those of its first %0d commands", lists, case_name, used);
+        errors = errors + 1;
+        finish;
+      end
+      pass_windows = 108 * lists;
+      pass_templates = 11 * used;
+      pass_commands = used;
+      pass_results = lists;
+      lead = empties;
+      command_count = empties + repeats * used;
+      template_count = 11 * command_count;
+      window_count = repeats * pass_windows;
+      result_count = repeats * lists;
+      model_steps[0] = repeats * case_steps;
+      check_steps = used == case_commands;
+      window_framing = window_count > 65535 ? 16'hffff : window_count[15:0];
+      template_framing = template_count > 65535 ? 16'hffff : template_count[15:0];
+      watchdog_limit = cycle + 200000 + 20 * (window_count + template_count);
+    end
+  endtask
+
+  task flood_report(input string counter);
+    reg [31:0] framing_value;
+    reg [31:0] cu_value;
+    begin
+      u_ahb.read(FRAMING, framing_value);
+      u_ahb.read(CU_COUNT, cu_value);
+      $display("saturation: %0s counter, %0d window and %0d template beats sent with tlast inverted, %0d commands (%0d with no list), FRAMING 0x%08h, CU_COUNT %0d, at %0d clk cycles",
+               counter, window_count, template_count, command_count, lead, framing_value, cu_value, cycle);
+    end
+  endtask
+
   // case files
   task load_case;
     integer i;
@@ -476,7 +567,7 @@
     reg [1:0] lists;
     string folder;
     begin
-      folder = {case_root, "/", test_name};
+      folder = {case_root, "/", case_name};
       for (i = 0; i < 8; i = i + 1)
         counts[i] = 32'd0;
       $readmemh({folder, "/count.hex"}, counts);
@@ -615,6 +706,11 @@
       end else if (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_both") begin
         polling = 1'b0;
         framing_slips = test_name == "reset_core";
+      end else if (test_name == "saturation") begin
+        quiet = 1'b1;
+        flooding = 1'b1;
+        case_commands = command_count;
+        case_steps = model_steps[0];
       end else begin
         $display("error: unknown run '%0s'", test_name);
         errors = errors + 1;
@@ -863,6 +959,7 @@
 
   longint last_cu_count = 0;
   longint last_step_count = 0;
+  reg [31:0] last_framing = 32'd0;
   longint reset_cycle = 0;
 
   // the status copy may be up to 32 hclk cycles old, and the core reloads its table after rst_n
@@ -903,6 +1000,17 @@
           $display("error: STEP_COUNT reads %0d after %0d", value, last_step_count);
       end
       last_step_count = value;
+      if (flooding) begin
+        u_ahb.read(FRAMING, value);
+        if (value[15:0] < last_framing[15:0] || value[31:16] < last_framing[31:16] || value[15:0] > window_sent
+            || value[31:16] > template_sent) begin
+          complain;
+          if (reported <= 20)
+            $display("error: FRAMING reads 0x%08h after 0x%08h, with %0d window and %0d template beats sent, each a framing error",
+                     value, last_framing, window_sent, template_sent);
+        end
+        last_framing = value;
+      end
     end
   endtask
 
@@ -911,6 +1019,7 @@
       reset_cycle = cycle;
       last_cu_count = 0;
       last_step_count = 0;
+      last_framing = 32'd0;
     end
   endtask
 
@@ -1377,6 +1486,45 @@
     end
   endtask
 
+  // each framing counter passes 65,535 errors and holds at all ones, while the other one and CU_COUNT go on
+  task run_saturation;
+    integer polls;
+    reg [31:0] value;
+    begin
+      power_on;
+      program_table(0);
+
+      // window counter, over repeated passes of the case
+      flood_setup(FLOOD_PASSES, 0, case_commands);
+      start_traffic;
+      wait_traffic;
+      final_checks;
+      flood_report("window");
+
+      // template counter, with the windows held back until it reads all ones
+      core_reset(1'b0);
+      wait_configured;
+      flood_setup(1, FLOOD_EMPTY_COMMANDS, FLOOD_CASE_COMMANDS);
+      window_delay = 32'h7fffffff;
+      start_traffic;
+      while (template_sent < 11 * lead) begin
+        poll_status;
+        repeat (16) @(negedge hclk);
+      end
+      value = 32'd0;
+      for (polls = 0; polls < 64 && value[31:16] != 16'hffff; polls = polls + 1)
+        u_ahb.read(FRAMING, value);
+      if (value != 32'hffff0000) begin
+        complain;
+        $display("error: FRAMING reads 0x%08h after %0d template beats, expected 0xffff0000 before any window", value, template_sent);
+      end
+      window_delay = 0;
+      wait_traffic;
+      final_checks;
+      flood_report("template");
+    end
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1384,6 +1532,7 @@
       seed = 1;
     if (!$value$plusargs("cases=%s", case_root))
       case_root = "tests/cases";
+    case_name = test_name == "saturation" ? "workload" : test_name;
     pause_random = seed * 32'h2545f491 + 32'h55;
     load_case;
     settings;
@@ -1403,6 +1552,8 @@
       run_commit;
     else if (test_name == "et_off")
       run_et_off;
+    else if (test_name == "saturation")
+      run_saturation;
     else
       run_plain;
     $display("tmr_tb: %0d core resets, %0d fabric resets, %0d clk cycles", core_resets, fabric_resets, cycle);
