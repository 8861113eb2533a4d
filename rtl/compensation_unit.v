module compensation_unit (
  input          clk,
  input          reset,
  input          scan_en,
  input          start,
  input          start_group,
  input  [2:0]   start_local,
  input  [1:0]   cu_size,
  input  [1:0]   slot_valid,
  input  [1:0]   slot_last,
  input  [3:0]   slot_kind,
  input  [11:0]  slot_row,
  input  [3:0]   slot_phase,
  input  [239:0] span0,
  input  [239:0] span1,
  input  [79:0]  tap0,
  input  [79:0]  tap1,
  output         done,
  output [6:0]   scale,
  output [10:0]  offset
);

  localparam [1:0] KIND_COMP = 2'd3;
  localparam [4:0] LAST_STEP = 5'd21;

  // control
  reg        busy;
  reg        group;
  reg  [2:0] column;
  reg        select_valid;
  reg        select_last;
  reg        lane_valid;
  reg        lane_last;
  reg        product_valid;
  reg        product_last;
  reg        total_valid;
  reg        total_last;
  reg        final_busy;
  reg  [4:0] final_step;
  reg        done_pulse;

  wire       slot_here = busy & slot_valid[group] & (slot_kind[2*group +: 2] == KIND_COMP);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] template_row = slot_row[6*group +: 6];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0] phase = slot_phase[2*group +: 2];
  wire       top = template_row[5:2] == 4'b1111;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      total_valid <= 1'b0;
      total_last <= 1'b0;
      final_busy <= 1'b0;
      final_step <= 5'd0;
      done_pulse <= 1'b0;
    end else begin
      select_valid <= slot_here;
      select_last <= slot_here & slot_last[group];
      lane_valid <= select_valid;
      lane_last <= select_last;
      product_valid <= lane_valid;
      product_last <= lane_last;
      total_valid <= product_valid;
      total_last <= product_last;
      done_pulse <= 1'b0;
      if (start)
        busy <= 1'b1;
      if (total_last) begin
        final_busy <= 1'b1;
        final_step <= 5'd0;
      end else if (final_busy) begin
        final_step <= final_step + 5'd1;
        if (final_step == LAST_STEP) begin
          final_busy <= 1'b0;
          busy <= 1'b0;
          done_pulse <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk)
    if (start) begin
      group <= start_group;
      column <= start_local;
    end

  wire datapath_clock;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy | start),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (datapath_clock)
  );

  // four samples a cycle
  reg  [4:0] select_offset;
  reg        select_high;

  always @(posedge datapath_clock) begin
    select_offset <= top ? ({2'b00, column} + 5'd4 + {1'b0, phase, 2'b00}) : {2'b00, column};
    select_high <= top & phase[0];
  end

  wire [239:0] span = group ? span1 : span0;
  wire [79:0]  tap = group ? tap1 : tap0;
  wire [189:0] shift_16 = select_offset[4] ? {110'd0, span[239:160]} : span[189:0];
  wire [109:0] shift_8 = select_offset[3] ? shift_16[189:80] : shift_16[109:0];
  wire [69:0]  shift_4 = select_offset[2] ? shift_8[109:40] : shift_8[69:0];
  wire [49:0]  shift_2 = select_offset[1] ? shift_4[69:20] : shift_4[49:0];
  wire [39:0]  reference = select_offset[0] ? shift_2[49:10] : shift_2[39:0];
  wire [39:0]  target = select_high ? tap[79:40] : tap[39:0];

  reg [39:0] lane_reference;
  reg [39:0] lane_target;

  always @(posedge datapath_clock) begin
    lane_reference <= reference;
    lane_target <= target;
  end

  // lane products in halves
  reg  [59:0] square_low;
  reg  [59:0] square_high;
  reg  [59:0] cross_low;
  reg  [59:0] cross_high;
  integer     lane;

  always @(*) begin
    square_low = 60'd0;
    square_high = 60'd0;
    cross_low = 60'd0;
    cross_high = 60'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      square_low[15*lane +: 15] = {5'd0, lane_reference[10*lane +: 10]} * {10'd0, lane_reference[10*lane +: 5]};
      square_high[15*lane +: 15] = {5'd0, lane_reference[10*lane +: 10]} * {10'd0, lane_reference[10*lane + 5 +: 5]};
      cross_low[15*lane +: 15] = {5'd0, lane_reference[10*lane +: 10]} * {10'd0, lane_target[10*lane +: 5]};
      cross_high[15*lane +: 15] = {5'd0, lane_reference[10*lane +: 10]} * {10'd0, lane_target[10*lane + 5 +: 5]};
    end
  end

  reg [59:0] product_square_low;
  reg [59:0] product_square_high;
  reg [59:0] product_cross_low;
  reg [59:0] product_cross_high;
  reg [11:0] product_sum_x;
  reg [11:0] product_sum_y;

  always @(posedge datapath_clock) begin
    product_square_low <= square_low;
    product_square_high <= square_high;
    product_cross_low <= cross_low;
    product_cross_high <= cross_high;
    product_sum_x <= {2'b00, lane_reference[9:0]} + {2'b00, lane_reference[19:10]}
                   + {2'b00, lane_reference[29:20]} + {2'b00, lane_reference[39:30]};
    product_sum_y <= {2'b00, lane_target[9:0]} + {2'b00, lane_target[19:10]}
                   + {2'b00, lane_target[29:20]} + {2'b00, lane_target[39:30]};
  end

  // carry-save sum of the halves
  function automatic [43:0] carry_save;
    input [21:0] a;
    input [21:0] b;
    input [21:0] c;
    reg   [21:0] sum;
    reg   [20:0] carry;
    begin
      sum = a ^ b ^ c;
      carry = (a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]);
      carry_save = {carry, 1'b0, sum};
    end
  endfunction

  function automatic [21:0] half_sum;
    input [59:0] low;
    input [59:0] high;
    reg   [43:0] level1_a;
    reg   [43:0] level1_b;
    reg   [43:0] level2_a;
    reg   [43:0] level2_b;
    reg   [43:0] level3;
    reg   [43:0] level4;
    begin
      level1_a = carry_save({7'd0, low[14:0]}, {7'd0, low[29:15]}, {7'd0, low[44:30]});
      level1_b = carry_save({7'd0, low[59:45]}, {2'd0, high[14:0], 5'd0}, {2'd0, high[29:15], 5'd0});
      level2_a = carry_save(level1_a[21:0], level1_a[43:22], level1_b[21:0]);
      level2_b = carry_save(level1_b[43:22], {2'd0, high[44:30], 5'd0}, {2'd0, high[59:45], 5'd0});
      level3 = carry_save(level2_a[21:0], level2_a[43:22], level2_b[21:0]);
      level4 = carry_save(level3[21:0], level3[43:22], level2_b[43:22]);
      half_sum = level4[21:0] + level4[43:22];
    end
  endfunction

  reg [21:0] total_squares;
  reg [21:0] total_crosses;
  reg [11:0] total_x;
  reg [11:0] total_y;

  always @(posedge datapath_clock) begin
    total_squares <= half_sum(product_square_low, product_square_high);
    total_crosses <= half_sum(product_cross_low, product_cross_high);
    total_x <= product_sum_x;
    total_y <= product_sum_y;
  end

  // sums over the template
  reg [16:0] sum_x;
  reg [16:0] sum_y;
  reg [26:0] sum_xx;
  reg [26:0] sum_xy;

  always @(posedge datapath_clock) begin
    if (start) begin
      sum_x <= 17'd0;
      sum_y <= 17'd0;
      sum_xx <= 27'd0;
      sum_xy <= 27'd0;
    end else if (total_valid) begin
      sum_x <= sum_x + {5'd0, total_x};
      sum_y <= sum_y + {5'd0, total_y};
      sum_xx <= sum_xx + {5'd0, total_squares};
      sum_xy <= sum_xy + {5'd0, total_crosses};
    end
  end

  // scale and offset steps
  function automatic [16:0] reciprocal;
    input [5:0] divisor;
    reg [16:0] dividend;
    begin
      dividend = 17'd65536 + {12'd0, divisor[5:1]};
      reciprocal = dividend / {11'd0, divisor};
    end
  endfunction

  reg  [17:0] factor_a;
  reg  [8:0]  factor_b;
  reg  [20:0] partial_low;
  reg  [20:0] partial_middle;
  reg  [20:0] partial_high;
  reg  [26:0] product;
  reg  [35:0] product_sum;
  reg  [35:0] cross_sum;
  reg  [35:0] scaled_xy;
  reg  [35:0] scaled_xx;
  reg  [35:0] numerator;
  reg  [35:0] denominator;
  reg  [5:0]  shift;
  reg  [5:0]  short_denominator;
  reg  [8:0]  short_numerator;
  reg  [16:0] divisor_reciprocal;
  reg         negative;
  reg         zero;
  reg  [6:0]  scale_value;
  reg  [24:0] centered;
  reg  [35:0] weighted_high;
  reg  [35:0] weighted_low;
  reg  [35:0] weighted;
  reg  [10:0] offset_value;
  reg  [16:0] table_value;
  reg  [5:0]  length;
  integer     d;
  integer     b;

  always @(*) begin
    table_value = 17'd0;
    for (d = 1; d < 64; d = d + 1)
      if ({26'd0, short_denominator} == d)
        table_value = reciprocal(d[5:0]);
  end

  // denominator bit length
  always @(*) begin
    length = 6'd0;
    for (b = 0; b < 36; b = b + 1)
      if (denominator[b])
        length = b[5:0] + 6'd1;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] denominator_shifted = denominator >> shift;
  wire [35:0] numerator_shifted = $signed(numerator) >>> shift;
  wire [26:0] scale_rounded = product + 27'd1024;
  wire [35:0] offset_rounded = weighted + 36'd1048576;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [35:0] centered_wide = {{11{centered[24]}}, centered};
  wire [14:0] offset_wide = offset_rounded[35:21];

  // the multiplier takes two cycles, so its operands are set two steps ahead of each use
  always @(posedge datapath_clock) begin
    partial_low <= {3'd0, factor_a} * {18'd0, factor_b[2:0]};
    partial_middle <= {3'd0, factor_a} * {18'd0, factor_b[5:3]};
    partial_high <= {3'd0, factor_a} * {18'd0, factor_b[8:6]};
    product <= {6'd0, partial_low} + {3'd0, partial_middle, 3'd0} + {partial_high, 6'd0};
  end

  always @(posedge datapath_clock) begin
    case (final_step)
      5'd0: begin
        factor_a <= {1'b0, sum_x};
        factor_b <= sum_y[8:0];
      end
      5'd1: factor_b <= {1'b0, sum_y[16:9]};
      5'd2: factor_b <= sum_x[8:0];
      5'd3: begin
        factor_b <= {1'b0, sum_x[16:9]};
        product_sum <= {9'd0, product};
      end
      5'd4: product_sum <= product_sum + {product, 9'd0};
      5'd5: begin
        cross_sum <= product_sum;
        product_sum <= {9'd0, product};
      end
      5'd6: begin
        product_sum <= product_sum + {product, 9'd0};
        if (cu_size == 2'd0) begin
          scaled_xy <= {3'd0, sum_xy, 6'd0};
          scaled_xx <= {3'd0, sum_xx, 6'd0};
        end else if (cu_size == 2'd3) begin
          scaled_xy <= {2'd0, sum_xy, 7'd0};
          scaled_xx <= {2'd0, sum_xx, 7'd0};
        end else begin
          scaled_xy <= {3'd0, sum_xy, 6'd0} + {4'd0, sum_xy, 5'd0};
          scaled_xx <= {3'd0, sum_xx, 6'd0} + {4'd0, sum_xx, 5'd0};
        end
      end
      5'd7: begin
        numerator <= scaled_xy - cross_sum;
        denominator <= scaled_xx - product_sum;
      end
      5'd8: shift <= (length > 6'd6) ? length - 6'd6 : 6'd0;
      5'd9: begin
        zero <= denominator == 36'd0;
        negative <= numerator_shifted[35];
        short_denominator <= denominator_shifted[5:0];
        short_numerator <= (numerator_shifted[35:9] != 27'd0) ? 9'd511 : numerator_shifted[8:0];
      end
      5'd10: divisor_reciprocal <= table_value;
      5'd11: begin
        factor_a <= {1'b0, divisor_reciprocal};
        factor_b <= short_numerator;
      end
      5'd14: begin
        if (zero)
          scale_value <= 7'd32;
        else if (negative)
          scale_value <= 7'd0;
        else if (scale_rounded[26:18] != 9'd0)
          scale_value <= 7'd127;
        else
          scale_value <= scale_rounded[17:11];
      end
      5'd15: begin
        factor_a <= {1'b0, sum_x};
        factor_b <= {2'b00, scale_value};
      end
      5'd18: centered <= {3'd0, sum_y, 5'd0} - product[24:0];
      5'd19: begin
        if (cu_size == 2'd0) begin
          weighted_high <= {centered[24], centered, 10'd0};
          weighted_low <= 36'd0;
        end else if (cu_size == 2'd3) begin
          weighted_high <= {{2{centered[24]}}, centered, 9'd0};
          weighted_low <= 36'd0;
        end else begin
          weighted_high <= {centered_wide[26:0], 9'd0} + {centered_wide[28:0], 7'd0} + {centered_wide[30:0], 5'd0};
          weighted_low <= {centered_wide[32:0], 3'd0} + {centered_wide[34:0], 1'b0} + centered_wide;
        end
      end
      5'd20: weighted <= weighted_high + weighted_low;
      5'd21: begin
        if ($signed(offset_wide) < -15'sd1024)
          offset_value <= 11'h400;
        else if ($signed(offset_wide) > 15'sd1023)
          offset_value <= 11'h3FF;
        else
          offset_value <= offset_wide[10:0];
      end
      default: begin
      end
    endcase
  end

  assign done = done_pulse;
  assign scale = scale_value;
  assign offset = offset_value;

endmodule
