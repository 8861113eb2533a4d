module reset_sync (
  input  clk,
  input  rst_n,
  output reset_early,
  output reset
);

  // the first stage may go metastable, so it feeds nothing but the second
  reg first_stage;
  reg second_stage;
  reg third_stage;

  always @(posedge clk) begin
    first_stage <= !rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // the second stage also leaves one edge ahead of reset for the port flops
  assign reset_early = second_stage;
  assign reset = third_stage;

endmodule
