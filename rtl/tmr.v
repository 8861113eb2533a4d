module tmr #(
  parameter ENGINES = 8
) (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,
  input  [127:0] win_tdata,
  input          win_tvalid,
  input          win_tlast,
  output         win_tready,
  input  [127:0] tpl_tdata,
  input          tpl_tvalid,
  input          tpl_tlast,
  output         tpl_tready,
  input  [63:0]  cmd_data,
  input          cmd_valid,
  output         cmd_ready,
  output [63:0]  res_data,
  output         res_valid,
  input          res_ready,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,
  input          scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0]   scan_out
);

  localparam GROUP = ENGINES / 2;

  // resets
  wire core_reset;
  wire core_reset_early;
  wire fabric_reset = !hresetn;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  // stream ingest
  wire         window_write_valid;
  wire         window_write_list;
  wire [5:0]   window_write_row;
  wire [359:0] window_write_data;
  wire         window_write_last;
  wire         window_framing_error;
  wire [1:0]   win_bank_free;
  wire [1:0]   win_wr_bank;
  wire         template_write_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         template_write_list;
  wire [5:0]   template_write_word;
  wire [359:0] template_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         template_write_last;
  wire         template_framing_error;
  wire         tpl_slot_free;
  wire [2:0]   tpl_wr_slot;
  wire         template_memory_ready;
  wire         template_write_ready = tpl_slot_free & template_memory_ready;

  stream_ingest #(
    .TEMPLATE (0)
  ) u_window_ingest (
    .clk           (clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .scan_en       (scan_en),
    .s_tdata       (win_tdata),
    .s_tvalid      (win_tvalid),
    .s_tlast       (win_tlast),
    .s_tready      (win_tready),
    .wr_valid      (window_write_valid),
    .wr_ready      (win_bank_free),
    .wr_list       (window_write_list),
    .wr_index      (window_write_row),
    .wr_data       (window_write_data),
    .wr_last       (window_write_last),
    .framing_error (window_framing_error)
  );

  stream_ingest #(
    .TEMPLATE (1)
  ) u_template_ingest (
    .clk           (clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .scan_en       (scan_en),
    .s_tdata       (tpl_tdata),
    .s_tvalid      (tpl_tvalid),
    .s_tlast       (tpl_tlast),
    .s_tready      (tpl_tready),
    .wr_valid      (template_write_valid),
    .wr_ready      ({2{template_write_ready}}),
    .wr_list       (template_write_list),
    .wr_index      (template_write_word),
    .wr_data       (template_write_data),
    .wr_last       (template_write_last),
    .framing_error (template_framing_error)
  );

  wire window_write = window_write_valid & win_bank_free[window_write_list];
  wire template_write = template_write_valid & template_write_ready;

  // configuration and status crossings
  wire         config_send_valid;
  wire [108:0] config_send_data;
  wire         config_send_busy;
  wire         config_valid;
  wire [108:0] config_data;
  wire         config_ready;
  wire         config_loaded;
  wire         core_needs_config;
  wire [97:0]  status_data;
  wire         status_busy;
  wire         status_valid;
  wire [97:0]  status_copy;

  cdc_handshake #(
    .WIDTH (109)
  ) u_config_crossing (
    .src_clk   (hclk),
    .src_reset (fabric_reset),
    .src_valid (config_send_valid),
    .src_data  (config_send_data),
    .src_busy  (config_send_busy),
    .dst_clk   (clk),
    .dst_reset (core_reset),
    .dst_ready (config_ready),
    .dst_valid (config_valid),
    .dst_data  (config_data)
  );

  cdc_handshake #(
    .WIDTH (98)
  ) u_status_crossing (
    .src_clk   (clk),
    .src_reset (core_reset),
    .src_valid (!status_busy),
    .src_data  (status_data),
    .src_busy  (status_busy),
    .dst_clk   (hclk),
    .dst_reset (fabric_reset),
    .dst_ready (1'b1),
    .dst_valid (status_valid),
    .dst_data  (status_copy)
  );

  sync_2ff u_needs_config_sync (
    .clk (hclk),
    .d   (!config_loaded),
    .q   (core_needs_config)
  );

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .cfg_valid      (config_send_valid),
    .cfg_data       (config_send_data),
    .cfg_busy       (config_send_busy),
    .core_needs_cfg (core_needs_config),
    .stat_valid     (status_valid),
    .stat_data      (status_copy)
  );

  // command queue, banks, templates and results
  wire         start_valid;
  wire         start_ready;
  wire [1:0]   start_size;
  wire [1:0]   start_mask;
  wire         start_ic;
  wire [1:0]   start_bank;
  wire [2:0]   start_tpl_slot;
  wire [107:0] dist_table;
  wire         et_enable;
  wire [1:0]   done_valid;
  wire [46:0]  done_data0;
  wire [46:0]  done_data1;
  wire [1:0]   bank_release;
  wire [1:0]   diamond_step;
  wire         tpl_release;
  wire         result_valid;
  wire         result_ready;
  wire [63:0]  result_data;
  wire         result_accepted;

  cu_sequencer #(
    .ENGINES (ENGINES)
  ) u_cu_sequencer (
    .clk               (clk),
    .reset             (core_reset),
    .reset_early       (core_reset_early),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .win_done          (window_write & window_write_last),
    .win_done_list     (window_write_list),
    .win_bank_free     (win_bank_free),
    .win_wr_bank       (win_wr_bank),
    .bank_release      (bank_release),
    .tpl_done          (template_write & template_write_last),
    .tpl_slot_free     (tpl_slot_free),
    .tpl_wr_slot       (tpl_wr_slot),
    .tpl_release       (tpl_release),
    .cfg_valid         (config_valid),
    .cfg_data          (config_data),
    .cfg_ready         (config_ready),
    .cfg_loaded        (config_loaded),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_size        (start_size),
    .start_mask        (start_mask),
    .start_ic          (start_ic),
    .start_bank        (start_bank),
    .start_tpl_slot    (start_tpl_slot),
    .dist_table        (dist_table),
    .et_enable         (et_enable),
    .done_valid        (done_valid),
    .done_data0        (done_data0),
    .done_data1        (done_data1),
    .diamond_step      (diamond_step),
    .win_framing_error (window_framing_error),
    .tpl_framing_error (template_framing_error),
    .res_in_valid      (result_valid),
    .res_in_ready      (result_ready),
    .res_in_data       (result_data),
    .res_accepted      (result_accepted),
    .status_data       (status_data)
  );

  result_port u_result_port (
    .clk         (clk),
    .reset       (core_reset),
    .reset_early (core_reset_early),
    .in_valid    (result_valid),
    .in_ready    (result_ready),
    .in_data     (result_data),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .accepted    (result_accepted)
  );

  // windows and templates
  wire         load_start;
  wire [2:0]   load_slot;
  wire [1:0]   read_valid;
  wire [11:0]  read_row;
  wire [1:0]   read_source;
  wire [1:0]   read_bank;
  wire [359:0] row_data0;
  wire [359:0] row_data1;

  window_store u_window_store (
    .clk         (clk),
    .write_valid (window_write),
    .write_list  (window_write_list),
    .write_bank  (win_wr_bank[window_write_list]),
    .write_row   (window_write_row),
    .write_data  (window_write_data),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_source (read_source),
    .read_bank   (read_bank),
    .row_data0   (row_data0),
    .row_data1   (row_data1)
  );

  wire [1:0]   slot_valid;
  wire [1:0]   slot_first;
  wire [1:0]   slot_last;
  wire [1:0]   slot_distance;
  wire [3:0]   slot_kind;
  wire [11:0]  slot_row;
  wire [3:0]   slot_phase;
  wire [1:0]   slot_single;
  wire [5:0]   slot_entry;
  wire [7:0]   slot_start;
  wire [399:0] taps0;
  wire [399:0] taps1;

  template_queue u_template_queue (
    .clk          (clk),
    .reset        (core_reset),
    .write_valid  (template_write),
    .write_slot   (tpl_wr_slot),
    .write_word   (template_write_word[2:0]),
    .write_data   (template_write_data[159:0]),
    .write_ready  (template_memory_ready),
    .load_start   (load_start),
    .load_slot    (load_slot),
    .load_release (tpl_release),
    .slot_valid   (slot_valid),
    .slot_kind    (slot_kind),
    .slot_row     (slot_row),
    .slot_phase   (slot_phase),
    .slot_single  (slot_single),
    .slot_entry   (slot_entry),
    .taps0        (taps0),
    .taps1        (taps1)
  );

  // row alignment, one per row stream
  wire [239:0] span0;
  wire [239:0] span1;

  row_aligner u_row_aligner0 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .slot_valid (slot_valid[0]),
    .slot_start (slot_start[3:0]),
    .row_data   (row_data0),
    .span       (span0)
  );

  row_aligner u_row_aligner1 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .slot_valid (slot_valid[1]),
    .slot_start (slot_start[7:4]),
    .row_data   (row_data1),
    .span       (span1)
  );

  // cost engines and step controller
  wire [ENGINES-1:0]   pass_active;
  wire [3*ENGINES-1:0] pass_dy;
  wire [3*ENGINES-1:0] pass_local;
  wire [1:0]           pass_list;
  wire [37:0]          pass_best;
  wire [1:0]           pass_early;
  wire [1:0]           cu_size;
  wire [ENGINES-1:0]   init_write;
  wire [25:0]          init_value;
  wire [19*ENGINES-1:0] engine_cost;
  wire [ENGINES-1:0]   engine_stopped;
  wire [ENGINES-1:0]   engine_stopping;
  wire                 comp_start;
  wire                 comp_group;
  wire [2:0]           comp_local;
  wire                 comp_done;
  wire [6:0]           comp_scale;
  wire [10:0]          comp_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [1:0]           step_cost_done;
  wire [ENGINES-1:0]   first_acc;
  wire [ENGINES-1:0]   acc_list;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar i;
  generate
    for (i = 0; i < ENGINES; i = i + 1) begin : gen_engine

      localparam G = i / GROUP;

      cost_engine u_cost_engine (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .slot_valid    (slot_valid[G]),
        .slot_first    (slot_first[G]),
        .slot_last     (slot_last[G]),
        .slot_distance (slot_distance[G]),
        .slot_kind     (slot_kind[2*G +: 2]),
        .slot_row      (slot_row[6*G +: 6]),
        .slot_phase    (slot_phase[2*G +: 2]),
        .pass_active   (pass_active[i]),
        .pass_dy       (pass_dy[3*i +: 3]),
        .pass_local    (pass_local[3*i +: 3]),
        .pass_list     (pass_list[G]),
        .pass_best     (pass_best[19*G +: 19]),
        .pass_early    (pass_early[G]),
        .cu_size       (cu_size),
        .init_write    (init_write[i]),
        .init_value    (init_value[13*G +: 13]),
        .span          (G == 0 ? span0 : span1),
        .taps          (G == 0 ? taps0 : taps1),
        .cost          (engine_cost[19*i +: 19]),
        .stopped       (engine_stopped[i]),
        .stopping      (engine_stopping[i]),
        .first_acc     (first_acc[i]),
        .acc_list      (acc_list[i])
      );

    end
  endgenerate

  step_controller #(
    .ENGINES (ENGINES)
  ) u_step_controller (
    .clk             (clk),
    .reset           (core_reset),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_size      (start_size),
    .start_mask      (start_mask),
    .start_ic        (start_ic),
    .start_bank      (start_bank),
    .start_tpl_slot  (start_tpl_slot),
    .dist_table      (dist_table),
    .et_enable       (et_enable),
    .load_start      (load_start),
    .load_slot       (load_slot),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_source     (read_source),
    .read_bank       (read_bank),
    .slot_valid      (slot_valid),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_distance   (slot_distance),
    .slot_kind       (slot_kind),
    .slot_row        (slot_row),
    .slot_phase      (slot_phase),
    .slot_single     (slot_single),
    .slot_entry      (slot_entry),
    .slot_start      (slot_start),
    .pass_active     (pass_active),
    .pass_dy         (pass_dy),
    .pass_local      (pass_local),
    .pass_list       (pass_list),
    .pass_best       (pass_best),
    .pass_early      (pass_early),
    .cu_size         (cu_size),
    .init_write      (init_write),
    .init_value      (init_value),
    .engine_cost     (engine_cost),
    .engine_stopped  (engine_stopped),
    .engine_stopping (engine_stopping),
    .comp_start      (comp_start),
    .comp_group      (comp_group),
    .comp_local      (comp_local),
    .comp_done       (comp_done),
    .comp_scale      (comp_scale),
    .comp_offset     (comp_offset),
    .done_valid      (done_valid),
    .done_data0      (done_data0),
    .done_data1      (done_data1),
    .bank_release    (bank_release),
    .diamond_step    (diamond_step),
    .step_cost_done  (step_cost_done)
  );

  // compensation
  compensation_unit u_compensation_unit (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .start       (comp_start),
    .start_group (comp_group),
    .start_local (comp_local),
    .cu_size     (cu_size),
    .slot_valid  (slot_valid),
    .slot_last   (slot_last),
    .slot_kind   (slot_kind),
    .slot_row    (slot_row),
    .slot_phase  (slot_phase),
    .span0       (span0),
    .span1       (span1),
    .tap0        (taps0[239:160]),
    .tap1        (taps1[239:160]),
    .done        (comp_done),
    .scale       (comp_scale),
    .offset      (comp_offset)
  );

  assign scan_out = 9'd0;

endmodule
