module template_queue (
  input          clk,
  input          reset,
  input          write_valid,
  input  [2:0]   write_slot,
  input  [2:0]   write_word,
  input  [159:0] write_data,
  output         write_ready,
  input          load_start,
  input  [2:0]   load_slot,
  output         load_release,
  input  [1:0]   slot_valid,
  input  [3:0]   slot_kind,
  input  [11:0]  slot_row,
  input  [3:0]   slot_phase,
  input  [1:0]   slot_single,
  input  [5:0]   slot_entry,
  output [399:0] taps0,
  output [399:0] taps1
);

  localparam [1:0] KIND_COMP = 2'd3;

  // reads of the eight words of a cu, writes wait meanwhile
  reg        reading;
  reg  [2:0] read_word;
  reg        capture;
  reg  [2:0] capture_word;
  reg        release_pulse;
  wire       write_fire = write_valid & !reading;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] memory_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_word <= 3'd0;
      capture <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      capture <= reading;
      release_pulse <= reading & (read_word == 3'd7);
      if (load_start) begin
        reading <= 1'b1;
        read_word <= 3'd0;
      end else if (reading) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7)
          reading <= 1'b0;
      end
    end
  end

  always @(posedge clk)
    capture_word <= read_word;

  sram_64x256 u_template_memory (
    .clk   (clk),
    .ce    (write_fire | reading),
    .we    (write_fire),
    .addr  (reading ? {load_slot, read_word} : {write_slot, write_word}),
    .wdata ({96'd0, write_data}),
    .rdata (memory_data)
  );

  // template register of the current cu
  reg [159:0] template_word [0:7];

  always @(posedge clk)
    if (capture)
      template_word[capture_word] <= memory_data[159:0];

  // five taps per group carry template rows t0+2 down to t0-2 for candidates dy = -2 to 2
  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : gen_taps

      wire [5:0] base_row = slot_row[6*g +: 6];
      wire [2:0] entry = slot_entry[3*g +: 3];
      wire [1:0] phase = slot_phase[2*g +: 2];
      wire       half = (slot_kind[2*g +: 2] == KIND_COMP) ? phase[1] : phase[0];
      wire [5:0] entry_row = base_row + 6'd2 - {3'd0, entry};
      wire       top = entry_row[5:2] == 4'b1111;

      wire [159:0] top_word = template_word[{1'b0, entry_row[1:0]}];
      wire [159:0] left_word = template_word[{1'b1, entry_row[3:2]}];
      wire [79:0]  top_part = half ? top_word[159:80] : top_word[79:0];
      wire [39:0]  left_part = left_word[40*entry_row[1:0] +: 40];
      wire [79:0]  entry_data = {top_part[79:40], top ? top_part[39:0] : left_part};

      // stage 2k is tap k. A row enters at the tap of the pass's lowest candidate, because the
      // taps before it are unused in that pass. Two-cycle rows move one stage a cycle, so the
      // odd stages hold their other half, and one-cycle rows move two stages a cycle.
      reg  [79:0] stage [0:8];
      reg         previous_single;
      wire        single = slot_single[g];
      wire        shift_two = single & previous_single;
      integer     j;

      always @(posedge clk) begin
        if (slot_valid[g])
          previous_single <= single;
        for (j = 0; j < 9; j = j + 1) begin
          if (j == 2 * entry)
            stage[j] <= entry_data;
          else if (j == 1)
            stage[j] <= stage[0];
          else if (j > 1)
            stage[j] <= shift_two ? stage[j-2] : stage[j-1];
        end
      end

      wire [399:0] taps = {stage[8], stage[6], stage[4], stage[2], stage[0]};

      if (g == 0) begin : gen_first
        assign taps0 = taps;
      end else begin : gen_second
        assign taps1 = taps;
      end

    end
  endgenerate

  assign write_ready = !reading;
  assign load_release = release_pulse;

endmodule
