module row_aligner (
  input          clk,
  input          reset,
  input          scan_en,
  input          slot_valid,
  input  [3:0]   slot_start,
  input  [359:0] row_data,
  output [239:0] span
);

  wire span_clock;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (slot_valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (span_clock)
  );

  // span from column slot_start
  wire [309:0] shift_8 = slot_start[3] ? {30'd0, row_data[359:80]} : row_data[309:0];
  wire [269:0] shift_4 = slot_start[2] ? shift_8[309:40] : shift_8[269:0];
  wire [249:0] shift_2 = slot_start[1] ? shift_4[269:20] : shift_4[249:0];
  wire [239:0] shift_1 = slot_start[0] ? shift_2[249:10] : shift_2[239:0];

  reg [239:0] aligned;

  always @(posedge span_clock)
    aligned <= shift_1;

  assign span = aligned;

endmodule
