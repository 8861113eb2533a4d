`timescale 1ns/1ps

module sram_clock_tb;

  localparam MACROS = 9;
  localparam WINDOWS = 4;
  localparam WINDOW_BEATS = 108;
  localparam TEMPLATES = 8;
  localparam TEMPLATE_BEATS = 11;
  localparam CHECK_CYCLES = 1500;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg ahb_hready = 1'b1;

  // stream traffic after reset, with every sample unknown
  reg traffic = 1'b0;
  integer window_beats = 0;
  integer template_beats = 0;
  wire win_tvalid = traffic && window_beats < WINDOWS * WINDOW_BEATS;
  wire win_tlast = window_beats % WINDOW_BEATS == WINDOW_BEATS - 1;
  wire window_list = (window_beats / WINDOW_BEATS) % 2;
  wire tpl_tvalid = traffic && template_beats < TEMPLATES * TEMPLATE_BEATS;
  wire tpl_tlast = template_beats % TEMPLATE_BEATS == TEMPLATE_BEATS - 1;

  // the list bit is the one bit of a beat that steers the block, the rest is data or ignored
  wire [127:0] win_tdata = {{7{1'bx}}, window_list, {120{1'bx}}};
  wire [127:0] tpl_tdata = {128{1'bx}};
  wire [63:0] cmd_data = {64{1'bx}};
  wire [11:0] ahb_haddr = {12{1'bx}};
  wire [31:0] ahb_hwdata = {32{1'bx}};
  wire [2:0] ahb_hsize = 3'bxxx;
  wire ahb_hwrite = 1'bx;
  wire [8:0] scan_in = {9{1'bx}};

  wire win_tready;
  wire tpl_tready;
  wire cmd_ready;
  wire [63:0] res_data;
  wire res_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [8:0] scan_out;

  tmr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .win_tdata(win_tdata),
    .win_tvalid(win_tvalid),
    .win_tlast(win_tlast),
    .win_tready(win_tready),
    .tpl_tdata(tpl_tdata),
    .tpl_tvalid(tpl_tvalid),
    .tpl_tlast(tpl_tlast),
    .tpl_tready(tpl_tready),
    .cmd_data(cmd_data),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(2'b00),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.4705 clk = ~clk;

  initial begin
    #0.3137;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) begin
    if (win_tvalid && win_tready)
      window_beats <= window_beats + 1;
    if (tpl_tvalid && tpl_tready)
      template_beats <= template_beats + 1;
  end

  // probes of each SRAM: window SRAM m is list m / 4, bank (m / 2) % 2, half m % 2, and the last is the template SRAM
  wire [MACROS-1:0] ce;
  wire [MACROS-1:0] enable;
  wire [MACROS-1:0] macro_clock;
  wire [MACROS-1:0] macro_ce;
  wire [MACROS-1:0] macro_we;
  string names [0:MACROS-1];

  genvar m;
  generate
    for (m = 0; m < MACROS - 1; m = m + 1) begin : gen_window
      assign ce[m] = dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.ce;
      assign enable[m] = dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.u_clock_gate.ENA;
      assign macro_clock[m] = dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.u_macro.clk;
      assign macro_ce[m] = dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.u_macro.ce_in;
      assign macro_we[m] = dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.u_macro.we_in;

      initial
        names[m] = $sformatf("u_window_store.gen_list[%0d].gen_bank[%0d].gen_half[%0d].u_sram", m / 4, (m / 2) % 2, m % 2);
    end
  endgenerate

  assign ce[MACROS-1] = dut.u_template_queue.u_template_memory.ce;
  assign enable[MACROS-1] = dut.u_template_queue.u_template_memory.u_clock_gate.ENA;
  assign macro_clock[MACROS-1] = dut.u_template_queue.u_template_memory.u_macro.clk;
  assign macro_ce[MACROS-1] = dut.u_template_queue.u_template_memory.u_macro.ce_in;
  assign macro_we[MACROS-1] = dut.u_template_queue.u_template_memory.u_macro.we_in;

  initial
    names[MACROS-1] = "u_template_queue.u_template_memory";

  // the reset edge is the first rising clk edge at which the core's synchronized reset
  // (u_reset_sync.reset) is 1 as the registers sample it, just before the edge. On that edge every
  // register with a synchronous reset takes its reset value, so the checks start after it.
  integer edges = 0;
  integer reset_edge = 0;
  realtime reset_time = 0.0;
  reg reset_seen = 1'b0;
  integer checked = 0;
  integer failures = 0;
  integer last_unknown_ce [0:MACROS-1];
  integer last_unknown_enable [0:MACROS-1];
  integer last_unknown_clock [0:MACROS-1];
  integer unknown_after [0:MACROS-1];
  integer unknown_writes [0:MACROS-1];
  integer early_writes [0:MACROS-1];
  integer writes [0:MACROS-1];
  integer reads [0:MACROS-1];

  initial begin : clear
    integer i;
    for (i = 0; i < MACROS; i = i + 1) begin
      last_unknown_ce[i] = 0;
      last_unknown_enable[i] = 0;
      last_unknown_clock[i] = 0;
      unknown_after[i] = 0;
      unknown_writes[i] = 0;
      early_writes[i] = 0;
      writes[i] = 0;
      reads[i] = 0;
    end
  end

  function bit after_reset();
    after_reset = reset_seen && $realtime > reset_time;
  endfunction

  task fail(input integer index, input string what);
    begin
      failures = failures + 1;
      unknown_after[index] = unknown_after[index] + 1;
      if (unknown_after[index] <= 3)
        $display("sramclock: %0s at %0.3f ns (after rising clk edge %0d): %0s", names[index], $realtime, edges, what);
    end
  endtask

  // ce and the gate's enable are sampled just before every clk edge. The macro's clock pin is
  // sampled just before every falling edge, where it shows the pulse that the rising edge before
  // it passed, so the pulse of the reset edge itself is counted with that edge.
  always @(clk) begin : sample
    integer i;
    if (clk === 1'b1) begin
      edges = edges + 1;
      if (!reset_seen && dut.u_reset_sync.reset === 1'b1) begin
        reset_seen = 1'b1;
        reset_edge = edges;
        reset_time = $realtime;
      end
    end
    for (i = 0; i < MACROS; i = i + 1) begin
      if (ce[i] !== 1'b0 && ce[i] !== 1'b1) begin
        last_unknown_ce[i] = edges;
        if (after_reset())
          fail(i, "ce unknown after the reset edge");
      end
      if (enable[i] !== 1'b0 && enable[i] !== 1'b1) begin
        last_unknown_enable[i] = edges;
        if (after_reset())
          fail(i, "clock gate enable unknown after the reset edge");
      end
      if (clk === 1'b0 && macro_clock[i] !== 1'b0 && macro_clock[i] !== 1'b1) begin
        last_unknown_clock[i] = edges;
        if (reset_seen && edges > reset_edge)
          fail(i, "macro clock unknown after the reset edge");
      end
    end
    if (after_reset())
      checked = checked + 1;
  end

  // every change of a macro's clock pin on which it may rise, with the write condition that the
  // macro sees there
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : gen_edge
      reg previous = 1'bx;
      wire write = macro_ce[m] & macro_we[m];

      always @(macro_clock[m]) begin
        if (previous !== 1'b1 && macro_clock[m] !== 1'b0) begin
          if (previous !== 1'b0 || macro_clock[m] !== 1'b1) begin
            if (write !== 1'b0 && after_reset()) begin
              unknown_writes[m] = unknown_writes[m] + 1;
              fail(m, "unknown edge of the macro clock with a write possible");
            end else if (write !== 1'b0) begin
              early_writes[m] = early_writes[m] + 1;
            end
          end else if (after_reset()) begin
            if (write !== 1'b0 && write !== 1'b1)
              fail(m, "write condition unknown on a rising macro clock edge");
            if (write === 1'b1)
              writes[m] = writes[m] + 1;
            if (macro_ce[m] === 1'b1 && macro_we[m] === 1'b0)
              reads[m] = reads[m] + 1;
          end
        end
        previous = macro_clock[m];
      end
    end
  endgenerate

  function string known_after(input integer last);
    if (last >= edges)
      known_after = "still unknown at the end of the run";
    else
      known_after = $sformatf("known after rising edge %0d", last);
  endfunction

  // both resets at their minimum length from an uninitialised start, then the streams
  initial begin : run
    integer i;
    integer missing;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (200) @(negedge clk);
    traffic = 1'b1;
    repeat (CHECK_CYCLES - 200) @(negedge clk);

    $display("sramclock: %0d SRAMs monitored", MACROS);
    $display("sramclock: reset edge is rising clk edge %0d at %0.3f ns, %0d clk edges checked after it up to rising edge %0d",
             reset_edge, reset_time, checked, edges);
    $display("sramclock: %0d of %0d window beats and %0d of %0d template beats accepted", window_beats, WINDOWS * WINDOW_BEATS,
             template_beats, TEMPLATES * TEMPLATE_BEATS);
    missing = 0;
    for (i = 0; i < MACROS; i = i + 1) begin
      $display("sramclock: %0s: ce %0s, gate enable %0s, macro clock %0s; after the reset edge %0d unknown samples, %0d unknown clock edges with a write possible, %0d writes and %0d reads on a known clock; %0d unknown clock edges with a write possible up to the reset edge",
               names[i], known_after(last_unknown_ce[i]), known_after(last_unknown_enable[i]), known_after(last_unknown_clock[i]),
               unknown_after[i], unknown_writes[i], writes[i], reads[i], early_writes[i]);
      if (writes[i] == 0)
        missing = missing + 1;
    end
    if (!reset_seen || checked == 0)
      $display("SRAMCLOCK FAIL the core reset never reached the registers");
    else if (failures != 0)
      $display("SRAMCLOCK FAIL %0d unknown ce, enable, macro clock or write condition after the reset edge (rising clk edge %0d)",
               failures, reset_edge);
    else if (missing != 0)
      $display("SRAMCLOCK FAIL %0d SRAMs saw no write, so their clock gates were not exercised", missing);
    else
      $display("SRAMCLOCK PASS %0d SRAMs: ce, gate enable and macro clock known at every clk edge after the reset edge (rising clk edge %0d), no write on an unknown clock, %0d clk edges checked",
               MACROS, reset_edge, checked);
    $finish;
  end

endmodule
