module stream_ingest #(
  parameter TEMPLATE = 0
) (
  input          clk,
  input          reset,
  input          reset_early,
  input          scan_en,
  // sideband bits 127:121 are ignored, and templates ignore the list bit and wr_ready[1]
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] s_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input          s_tvalid,
  input          s_tlast,
  output         s_tready,
  output         wr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]   wr_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output         wr_list,
  output [5:0]   wr_index,
  output [359:0] wr_data,
  output         wr_last,
  output         framing_error
);

  // input skid buffer
  /* verilator lint_off UNUSEDSIGNAL */
  reg [120:0] head_data;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         head_last;
  reg         head_valid;
  reg [120:0] skid_data;
  reg         skid_last;
  reg         skid_valid;
  reg         ready;
  reg         error;
  wire        pop;
  wire        beat_last;

  wire take = s_tvalid & s_tready;
  wire head_free = !head_valid | pop;
  wire skid_valid_next = head_free ? 1'b0 : (skid_valid | take);

  always @(posedge clk) begin
    if (head_free && skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else if (head_free) begin
      head_data <= s_tdata[120:0];
      head_last <= s_tlast;
    end
    if (!skid_valid) begin
      skid_data <= s_tdata[120:0];
      skid_last <= s_tlast;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      error <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= skid_valid | take;
      skid_valid <= skid_valid_next;
      error <= pop & (head_last != beat_last);
    end
  end

  // the port flop clears on the early reset, so it is low from the edge on which reset rises
  always @(posedge clk) begin
    if (reset_early)
      ready <= 1'b0;
    else
      ready <= !skid_valid_next;
  end

  assign s_tready = ready;
  assign framing_error = error;

  generate
    if (TEMPLATE == 0) begin : gen_window

      // row assembly, three beats a row, 36 rows a window
      reg  [1:0]   beat;
      reg  [5:0]   row;
      reg          list;
      reg  [119:0] first_part;
      reg  [119:0] second_part;
      wire         assembly_clock;

      wire window_start = (row == 6'd0) & (beat == 2'd0);
      wire row_end = beat == 2'd2;
      wire beat_list = window_start ? head_data[120] : list;
      wire list_ready = wr_ready[beat_list];

      // a window starts only into a free bank of its list
      assign pop = head_valid & ((row_end | window_start) ? list_ready : 1'b1);
      assign beat_last = (row == 6'd35) & row_end;

      always @(posedge clk) begin
        if (reset) begin
          beat <= 2'd0;
          row <= 6'd0;
        end else if (pop) begin
          beat <= row_end ? 2'd0 : beat + 2'd1;
          if (row_end)
            row <= (row == 6'd35) ? 6'd0 : row + 6'd1;
        end
      end

      always @(posedge clk)
        if (pop && window_start)
          list <= head_data[120];

      clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (pop & !row_end),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (assembly_clock)
      );

      always @(posedge assembly_clock) begin
        first_part <= second_part;
        second_part <= head_data[119:0];
      end

      assign wr_valid = head_valid & row_end;
      assign wr_list = list;
      assign wr_index = row;
      assign wr_data = {head_data[119:0], second_part, first_part};
      assign wr_last = row == 6'd35;

    end else begin : gen_template

      // repacking, eleven beats of twelve samples into eight words of sixteen
      reg  [3:0]   beat;
      reg  [2:0]   word;
      reg  [119:0] hold;
      reg  [159:0] packed_word;
      wire         assembly_clock;

      wire [1:0] phase = beat[1:0];
      wire       writes = phase != 2'd0;

      // a template starts only into a free slot
      assign pop = head_valid & ((writes | (beat == 4'd0)) ? wr_ready[0] : 1'b1);
      assign beat_last = beat == 4'd10;

      always @(posedge clk) begin
        if (reset) begin
          beat <= 4'd0;
          word <= 3'd0;
        end else if (pop) begin
          beat <= beat_last ? 4'd0 : beat + 4'd1;
          if (writes)
            word <= word + 3'd1;
        end
      end

      clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (pop & (phase != 2'd3) & !beat_last),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (assembly_clock)
      );

      // samples left over from the beat, at the bottom of hold
      always @(posedge assembly_clock)
        case (phase)
          2'd0:    hold <= head_data[119:0];
          2'd1:    hold <= {40'd0, head_data[119:40]};
          default: hold <= {80'd0, head_data[119:80]};
        endcase

      always @(*)
        case (phase)
          2'd1:    packed_word = {head_data[39:0], hold[119:0]};
          2'd2:    packed_word = {head_data[79:0], hold[79:0]};
          default: packed_word = {head_data[119:0], hold[39:0]};
        endcase

      assign wr_valid = head_valid & writes;
      assign wr_list = 1'b0;
      assign wr_index = {3'd0, word};
      assign wr_data = {200'd0, packed_word};
      assign wr_last = word == 3'd7;

    end
  endgenerate

endmodule
