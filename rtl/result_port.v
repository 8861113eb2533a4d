module result_port (
  input         clk,
  input         reset,
  input         reset_early,
  input         in_valid,
  output        in_ready,
  input  [63:0] in_data,
  output [63:0] res_data,
  output        res_valid,
  input         res_ready,
  output        accepted
);

  // output register and skid register
  reg [63:0] head_data;
  reg        head_valid;
  reg [63:0] skid_data;
  reg        skid_valid;
  reg        ready;

  wire take = in_valid & in_ready;
  wire give = res_valid & res_ready;
  wire head_free = !head_valid | give;
  wire skid_valid_next = head_free ? 1'b0 : (skid_valid | take);

  always @(posedge clk) begin
    if (head_free && skid_valid)
      head_data <= skid_data;
    else if (head_free)
      head_data <= in_data;
    if (!skid_valid)
      skid_data <= in_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next;
    end
  end

  // the port flop clears on the early reset, so it is low from the edge on which reset rises
  always @(posedge clk) begin
    if (reset_early)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= skid_valid | take;
  end

  assign in_ready = ready;
  assign res_data = head_data;
  assign res_valid = head_valid;
  assign accepted = give;

endmodule
