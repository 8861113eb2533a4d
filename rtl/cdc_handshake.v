module cdc_handshake #(
  parameter WIDTH = 8
) (
  input              src_clk,
  input              src_reset,
  input              src_valid,
  input  [WIDTH-1:0] src_data,
  output             src_busy,
  input              dst_clk,
  input              dst_reset,
  input              dst_ready,
  output             dst_valid,
  output [WIDTH-1:0] dst_data
);

  reg [WIDTH-1:0] held_data;
  reg             request;
  reg             busy;
  reg             acknowledge;
  reg             delivered;
  reg             fresh;
  reg [WIDTH-1:0] taken_data;
  wire            acknowledge_seen;
  wire            request_seen;

  // source side
  wire            capture = src_valid & !busy & !src_reset;

  sync_2ff u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // held_data has no reset so that a source reset cannot tear a snapshot in flight
  always @(posedge src_clk)
    if (capture)
      held_data <= src_data;

  // busy leaves reset set and clears only once the acknowledge is seen low
  always @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
      busy <= 1'b1;
    end else begin
      if (capture)
        request <= 1'b1;
      else if (acknowledge_seen)
        request <= 1'b0;
      if (capture)
        busy <= 1'b1;
      else if (!request && !acknowledge_seen)
        busy <= 1'b0;
    end
  end

  assign src_busy = busy;

  // destination side
  sync_2ff u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  // a request raised before the destination left reset is acknowledged without delivery,
  // because its data may predate whatever the destination asks for after the reset
  wire offered = request_seen & !acknowledge & !dst_reset;
  wire take = offered & fresh & dst_ready;
  wire drop = offered & !fresh;

  always @(posedge dst_clk)
    if (take)
      taken_data <= held_data;

  always @(posedge dst_clk) begin
    if (dst_reset) begin
      acknowledge <= 1'b0;
      delivered <= 1'b0;
      fresh <= 1'b0;
    end else begin
      delivered <= take;
      fresh <= fresh | !request_seen;
      if (take || drop)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  assign dst_valid = delivered;
  assign dst_data = taken_data;

endmodule
