module clock_gate (
  input  clk,
  input  enable,
  input  reset,
  input  scan_en,
  output gclk
);

  // reset opens the gate so that gated flops see every reset edge
  wire gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
