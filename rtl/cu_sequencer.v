module cu_sequencer #(
  // the sequencer serves any engine count, the compute units split the engines
  /* verilator lint_off UNUSEDPARAM */
  parameter ENGINES = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input          clk,
  input          reset,
  input          reset_early,
  // reserved command bits 63:21 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input          cmd_valid,
  output         cmd_ready,
  input          win_done,
  input          win_done_list,
  output [1:0]   win_bank_free,
  output [1:0]   win_wr_bank,
  input  [1:0]   bank_release,
  input          tpl_done,
  output         tpl_slot_free,
  output [2:0]   tpl_wr_slot,
  input          tpl_release,
  input          cfg_valid,
  input  [108:0] cfg_data,
  output         cfg_ready,
  output         cfg_loaded,
  output         start_valid,
  input          start_ready,
  output [1:0]   start_size,
  output [1:0]   start_mask,
  output         start_ic,
  output [1:0]   start_bank,
  output [2:0]   start_tpl_slot,
  output [107:0] dist_table,
  output         et_enable,
  input  [1:0]   done_valid,
  input  [46:0]  done_data0,
  input  [46:0]  done_data1,
  input  [1:0]   diamond_step,
  input          win_framing_error,
  input          tpl_framing_error,
  output         res_in_valid,
  input          res_in_ready,
  output [63:0]  res_in_data,
  input          res_accepted,
  output [97:0]  status_data
);

  // command queue, four entries of {ic, l1, l0, size, tag}
  reg  [20:0] queue [0:3];
  reg  [1:0]  queue_write;
  reg  [1:0]  queue_read;
  reg  [2:0]  queue_count;
  reg         command_ready;

  // window banks, index {list, bank}
  reg  [3:0]  bank_full;
  reg  [1:0]  write_bank;
  reg  [1:0]  read_bank;
  reg  [1:0]  release_bank;

  // template slots
  reg  [3:0]  templates_stored;
  reg  [3:0]  templates_waiting;
  reg  [2:0]  template_write;
  reg  [2:0]  template_read;

  // configuration
  reg         ready_for_config;
  reg         loaded;
  reg         applied_et;

  // start of a CU
  reg         presented;
  reg  [1:0]  size;
  reg  [1:0]  mask;
  reg         ic;
  reg  [1:0]  bank;
  reg  [2:0]  slot;
  reg  [2:0]  lists_pending;

  // result slot of the CU in compute or in the output
  reg         result_valid;
  reg         result_need0;
  reg         result_need1;
  reg         result_got0;
  reg         result_got1;
  reg  [15:0] result_tag;
  reg  [46:0] result_data0;
  reg  [46:0] result_data1;

  // last-beat flags of the beats inside result_port
  reg  [1:0]  beat_last;
  reg  [1:0]  beat_count;

  // counters
  reg         cu_finished;
  reg         cu_empty;
  reg  [1:0]  steps;
  reg  [31:0] cu_count;
  reg  [31:0] step_count;
  reg  [15:0] win_framing;
  reg  [15:0] tpl_framing;
  reg         busy;

  // head of the queue and the start decision
  wire [20:0] head = queue[queue_read];
  wire [1:0]  head_mask = head[19:18];
  wire        list0_present = !head_mask[0] | bank_full[{1'b0, read_bank[0]}];
  wire        list1_present = !head_mask[1] | bank_full[{1'b1, read_bank[1]}];
  wire        result_room = (head_mask == 2'b00) | !result_valid;
  wire        want_start = (queue_count != 3'd0) & (templates_waiting != 4'd0) & list0_present & list1_present
                           & result_room & (lists_pending == 3'd0) & !presented & loaded;

  // a snapshot may arrive in the cycle after ready_for_config, so no CU is offered then
  wire        present = want_start & !ready_for_config;
  wire        start_take = presented & start_ready;
  wire        presented_next = presented ? !start_ready : present;

  // commands
  wire        command_take = cmd_valid & cmd_ready;
  wire [2:0]  queue_count_next = queue_count + {2'd0, command_take} - {2'd0, present};

  always @(posedge clk)
    if (command_take)
      queue[queue_write] <= cmd_data[20:0];

  always @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (command_take)
        queue_write <= queue_write + 2'd1;
      if (present)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  // the port flop clears on the early reset, so it is low from the edge on which reset rises
  always @(posedge clk) begin
    if (reset_early)
      command_ready <= 1'b0;
    else
      command_ready <= (loaded | cfg_valid) & (queue_count_next != 3'd4);
  end

  assign cmd_ready = command_ready;

  // window banks
  wire [1:0] list_done = {win_done & win_done_list, win_done & !win_done_list};

  always @(posedge clk) begin
    if (reset) begin
      bank_full <= 4'd0;
      write_bank <= 2'd0;
      read_bank <= 2'd0;
      release_bank <= 2'd0;
    end else begin
      if (list_done[0])
        bank_full[{1'b0, write_bank[0]}] <= 1'b1;
      if (list_done[1])
        bank_full[{1'b1, write_bank[1]}] <= 1'b1;
      if (bank_release[0])
        bank_full[{1'b0, release_bank[0]}] <= 1'b0;
      if (bank_release[1])
        bank_full[{1'b1, release_bank[1]}] <= 1'b0;
      write_bank <= write_bank ^ list_done;
      release_bank <= release_bank ^ bank_release;
      if (present)
        read_bank <= read_bank ^ head_mask;
    end
  end

  assign win_bank_free[0] = !bank_full[{1'b0, write_bank[0]}];
  assign win_bank_free[1] = !bank_full[{1'b1, write_bank[1]}];
  assign win_wr_bank = write_bank;

  // templates
  always @(posedge clk) begin
    if (reset) begin
      templates_stored <= 4'd0;
      templates_waiting <= 4'd0;
      template_write <= 3'd0;
      template_read <= 3'd0;
    end else begin
      templates_stored <= templates_stored + {3'd0, tpl_done} - {3'd0, tpl_release};
      templates_waiting <= templates_waiting + {3'd0, tpl_done} - {3'd0, present};
      if (tpl_done)
        template_write <= template_write + 3'd1;
      if (present)
        template_read <= template_read + 3'd1;
    end
  end

  assign tpl_slot_free = !templates_stored[3];
  assign tpl_wr_slot = template_write;

  // configuration, applied only while no CU is offered or searched
  wire [1:0] lists_started = present ? head_mask : 2'b00;
  wire [2:0] lists_pending_next = lists_pending + {2'd0, lists_started[0]} + {2'd0, lists_started[1]}
                                  - {2'd0, done_valid[0]} - {2'd0, done_valid[1]};

  always @(posedge clk) begin
    if (reset) begin
      ready_for_config <= 1'b0;
      loaded <= 1'b0;
      applied_et <= 1'b1;
    end else begin
      ready_for_config <= (lists_pending_next == 3'd0) & !presented_next & !want_start;
      if (cfg_valid) begin
        loaded <= 1'b1;
        applied_et <= cfg_data[108];
      end
    end
  end

  // the handshake holds cfg_data from its capture, which falls in the same window
  assign cfg_ready = ready_for_config;
  assign cfg_loaded = loaded;
  assign dist_table = cfg_data[107:0];
  assign et_enable = applied_et;

  // start of a CU
  always @(posedge clk) begin
    if (reset) begin
      presented <= 1'b0;
      size <= 2'd0;
      mask <= 2'd0;
      ic <= 1'b0;
      bank <= 2'd0;
      slot <= 3'd0;
      lists_pending <= 3'd0;
    end else begin
      presented <= presented_next;
      if (present) begin
        size <= head[17:16];
        mask <= head_mask;
        ic <= head[20];
        bank <= read_bank;
        slot <= template_read;
      end
      lists_pending <= lists_pending_next;
    end
  end

  assign start_valid = presented;
  assign start_size = size;
  assign start_mask = mask;
  assign start_ic = ic;
  assign start_bank = bank;
  assign start_tpl_slot = slot;

  // results in command order, L0 before L1
  wire        allocate = present & (head_mask != 2'b00);
  wire        emit_list = !result_need0;
  wire        emit_ready = emit_list ? result_got1 : result_got0;
  wire        emit = res_in_valid & res_in_ready;
  wire        emit_last = emit_list | !result_need1;
  wire [46:0] emit_data = emit_list ? result_data1 : result_data0;

  assign res_in_valid = result_valid & emit_ready;
  assign res_in_data = {emit_data, emit_list, result_tag};

  always @(posedge clk) begin
    if (allocate)
      result_tag <= head[15:0];
    if (done_valid[0])
      result_data0 <= done_data0;
    if (done_valid[1])
      result_data1 <= done_data1;
  end

  always @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_need0 <= 1'b0;
      result_need1 <= 1'b0;
      result_got0 <= 1'b0;
      result_got1 <= 1'b0;
    end else if (allocate) begin
      result_valid <= 1'b1;
      result_need0 <= head_mask[0];
      result_need1 <= head_mask[1];
      result_got0 <= 1'b0;
      result_got1 <= 1'b0;
    end else begin
      if (done_valid[0])
        result_got0 <= 1'b1;
      if (done_valid[1])
        result_got1 <= 1'b1;
      if (emit && !emit_list)
        result_need0 <= 1'b0;
      if (emit && emit_list)
        result_need1 <= 1'b0;
      if (emit && emit_last)
        result_valid <= 1'b0;
    end
  end

  // result_port holds at most two beats
  always @(posedge clk) begin
    if (reset) begin
      beat_count <= 2'd0;
    end else begin
      if (emit && !res_accepted)
        beat_count <= beat_count + 2'd1;
      if (!emit && res_accepted)
        beat_count <= beat_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (res_accepted && emit && beat_count == 2'd1)
      beat_last[0] <= emit_last;
    else if (res_accepted)
      beat_last[0] <= beat_last[1];
    else if (emit && beat_count == 2'd0)
      beat_last[0] <= emit_last;
    if (emit && (beat_count == 2'd2 || (beat_count == 2'd1 && !res_accepted)))
      beat_last[1] <= emit_last;
  end

  // counters and status, with the increments registered first
  always @(posedge clk) begin
    if (reset) begin
      cu_finished <= 1'b0;
      cu_empty <= 1'b0;
      steps <= 2'd0;
      cu_count <= 32'd0;
      step_count <= 32'd0;
      win_framing <= 16'd0;
      tpl_framing <= 16'd0;
      busy <= 1'b0;
    end else begin
      cu_finished <= res_accepted & beat_last[0];
      cu_empty <= start_take & (mask == 2'b00);
      steps <= diamond_step;
      cu_count <= cu_count + {31'd0, cu_finished} + {31'd0, cu_empty};
      step_count <= step_count + {31'd0, steps[0]} + {31'd0, steps[1]};
      win_framing <= win_framing + {15'd0, win_framing_error};
      tpl_framing <= tpl_framing + {15'd0, tpl_framing_error};
      busy <= (queue_count != 3'd0) | presented | (lists_pending != 3'd0) | result_valid | (beat_count != 2'd0);
    end
  end

  assign status_data = {loaded, busy, tpl_framing, win_framing, cu_count, step_count};

endmodule
