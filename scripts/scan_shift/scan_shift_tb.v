`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 9;
  localparam LIMIT = 16384;
  localparam MARGIN = 64;

  reg               clk = 1'b0;
  reg               hclk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

  // functional inputs are held idle, since in shift mode every flop takes its scan input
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

  // both clocks at the 10 ns shift period
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  reg     [CHAINS-1:0] sent     [0:LIMIT-1];
  reg     [CHAINS-1:0] received [0:LIMIT-1];
  integer              length   [0:CHAINS-1];
  integer              seed;
  integer              flops;
  integer              cycles;
  integer              cycle;
  integer              chain;
  integer              longest;
  integer              unknown;
  integer              expected;
  integer              errors;
  integer              total;
  integer              failures;

  // Every flop and scan_in start unknown, and scan_out is sampled 1 ns before the rising edge.
  // A bit sent in cycle t then shows in cycle t + L on a chain of L flops, so the first known
  // bit at a scan output gives the length of its chain, and a chain without flops gives 0.
  initial begin
    failures = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("scan_shift: FAIL, no flop count given");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = -1;

    // shift until every chain is known, then unload twice the longest chain
    // A chain still unknown after as many cycles as the netlist has flops is broken. The
    // known chains give no tighter bound, since a faulty chain can share flops with another.
    cycles = flops + 1;
    cycle = 0;
    while (cycle < cycles && cycle < LIMIT) begin
      @(negedge clk);
      // each bit toggles in one cycle of four on average, which keeps the functional logic
      // quieter and the simulation about twice as fast as with fully random bits
      if (cycle == 0)
        sent[cycle] = $random(seed);
      else
        sent[cycle] = sent[cycle - 1] ^ ($random(seed) & $random(seed));
      scan_in = sent[cycle];
      #4;
      received[cycle] = scan_out;
      longest = 0;
      unknown = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 0 && scan_out[chain] !== 1'bx)
          length[chain] = cycle;
        if (length[chain] < 0)
          unknown = unknown + 1;
        if (length[chain] > longest)
          longest = length[chain];
      end
      if (unknown == 0)
        cycles = 2 * longest + MARGIN;
      cycle = cycle + 1;
    end
    if (cycles > LIMIT) begin
      $display("scan_shift: FAIL, %0d cycles needed, the testbench holds %0d", cycles, LIMIT);
      $finish;
    end

    // compare every chain bit by bit, each flop inverting
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] <= 0) begin
        $display("scan_shift: chain %0d on %0s, %0s", chain, chain < 8 ? "clk" : "hclk",
                 length[chain] < 0 ? "no known bit at scan_out" : "no flops");
        failures = failures + 1;
      end else begin
        errors = 0;
        for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
          expected = sent[cycle - length[chain]][chain] ^ length[chain][0];
          if (received[cycle][chain] !== expected[0])
            errors = errors + 1;
        end
        $display("scan_shift: chain %0d on %0s, %0d flops, %0d bits compared, %0d wrong", chain,
                 chain < 8 ? "clk" : "hclk", length[chain], cycles - length[chain], errors);
        if (errors > 0)
          failures = failures + 1;
        total = total + length[chain];
      end
    end

    if (total != flops) begin
      $display("scan_shift: the chains hold %0d flops, the netlist %0d", total, flops);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("scan_shift: PASS, %0d flops in %0d chains, %0d cycles", total, CHAINS, cycles);
    else
      $display("scan_shift: FAIL, %0d faults", failures);
    $finish;
  end

endmodule
