module sram_64x256 (
  input          clk,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  // clock gate beside the macro's clock pin
  // the macro does nothing on an edge without ce, so the gate changes no result; it spares the
  // clock-pin energy that the macro's power model charges on every edge. SE is tied low: the macro
  // is in no scan chain, so in scan shift the gate follows ce as it does in function.
  wire gated_clk;

  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (ce),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
