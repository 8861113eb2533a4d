`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 9;
  localparam LIMIT = 4096;
  localparam WINDOW = 512;

  reg              clk = 1'b0;
  reg              hclk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

  // functional inputs are held idle; in shift mode every flop takes its scan input
  tmr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .win_tdata     (128'd0),
    .win_tvalid    (1'b0),
    .win_tlast     (1'b0),
    .win_tready    (),
    .tpl_tdata     (128'd0),
    .tpl_tvalid    (1'b0),
    .tpl_tlast     (1'b0),
    .tpl_tready    (),
    .cmd_data      (64'd0),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift period of 10 ns
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  reg     [CHAINS-1:0] sent     [0:LIMIT-1];
  reg     [CHAINS-1:0] received [0:LIMIT-1];
  integer              first_known [0:CHAINS-1];
  integer              cycles;
  integer              seed;
  integer              flops;
  integer              cycle;
  integer              chain;
  integer              length;
  integer              inverted;
  integer              errors;
  integer              total;
  integer              failures;

  // scan_out is read before each falling edge changes scan_in, so a bit sent in cycle t is
  // seen in cycle t + L on a chain of L flops. Every flop and scan_in start unknown, so the
  // first known bit at a scan output gives the chain's length.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("flops=%d", flops))
      flops = -1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      first_known[chain] = -1;
    cycles = LIMIT;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      received[cycle] = scan_out;
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      length = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (first_known[chain] < 0 && scan_out[chain] !== 1'bx)
          first_known[chain] = cycle;
        if (first_known[chain] < 0)
          length = -1;
        else if (length >= 0 && first_known[chain] > length)
          length = first_known[chain];
      end
      if (length > 0 && length + WINDOW < cycles)
        cycles = length + WINDOW;
    end

    total = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = first_known[chain];
      if (length <= 0) begin
        $display("scan_shift: chain %0d never shifts a known bit out", chain);
        failures = failures + 1;
      end else begin
        inverted = received[length][chain] ^ sent[0][chain];
        errors = 0;
        for (cycle = length; cycle < cycles; cycle = cycle + 1)
          if (received[cycle][chain] !== (sent[cycle - length][chain] ^ inverted[0]))
            errors = errors + 1;
        $display("scan_shift: chain %0d, %0d flops, %0s, %0d of %0d bits wrong", chain, length,
                 inverted ? "inverted" : "upright", errors, cycles - length);
        if (errors > 0)
          failures = failures + 1;
        total = total + length;
      end
    end

    if (flops >= 0 && total != flops) begin
      $display("scan_shift: the chains hold %0d flops, the netlist %0d", total, flops);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("scan_shift: PASS, %0d flops in %0d chains", total, CHAINS);
    else
      $display("scan_shift: FAIL, %0d faults", failures);
    $finish;
  end

endmodule
