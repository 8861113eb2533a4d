module cost_engine (
  input          clk,
  input          reset,
  input          scan_en,
  input          slot_valid,
  input          slot_first,
  input          slot_last,
  input          slot_distance,
  input  [1:0]   slot_kind,
  input  [5:0]   slot_row,
  input  [1:0]   slot_phase,
  input          pass_active,
  input  [2:0]   pass_dy,
  input  [2:0]   pass_local,
  input          pass_list,
  input  [18:0]  pass_best,
  input          pass_early,
  input  [1:0]   cu_size,
  input          init_write,
  input  [12:0]  init_value,
  input  [239:0] span,
  input  [399:0] taps,
  output [18:0]  cost,
  output         stopped,
  output         stopping,
  output         first_acc,
  output         acc_list
);

  localparam [1:0] KIND_MEAN = 2'd1;
  localparam [1:0] KIND_SUM = 2'd2;
  localparam [1:0] KIND_COMP = 2'd3;

  // lane plan at the alignment stage
  // the step controller holds pass_dy, pass_local and pass_active while the pass's slots are
  // at this stage, and pass_best and pass_early for the whole step, so none is latched here
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] template_row = slot_row - {{3{pass_dy[2]}}, pass_dy};
  /* verilator lint_on UNUSEDSIGNAL */
  wire       top = template_row[5:2] == 4'b1111;
  wire       left = cu_size[0] ? (template_row[5:4] == 2'b00) : (template_row[5:3] == 3'b000);
  wire       mine = slot_valid & pass_active & (slot_kind != KIND_COMP);
  wire [4:0] top_offset = slot_phase[0] ? 5'd12 : 5'd4;

  reg  [7:0] lanes;
  reg  [4:0] offset;

  always @(*) begin
    lanes = 8'h00;
    offset = {2'b00, pass_local};
    if (top) begin
      lanes = 8'hFF;
      offset = {2'b00, pass_local} + top_offset;
    end else if (left && slot_phase == 2'd0) begin
      lanes = 8'h0F;
    end
  end

  // slot control through the stages
  reg        select_valid;
  reg        select_mine;
  reg        select_first;
  reg        select_last;
  reg        select_distance;
  reg  [1:0] select_kind;
  reg  [7:0] select_lanes;
  reg  [4:0] select_offset;
  reg  [2:0] select_tap;
  reg        difference_valid;
  reg        difference_mine;
  reg        difference_first;
  reg        difference_last;
  reg        difference_distance;
  reg  [1:0] difference_kind;
  reg  [7:0] difference_lanes;
  reg        tree_valid;
  reg        tree_mine;
  reg        tree_first;
  reg        tree_last;
  reg        tree_distance;
  reg  [1:0] tree_kind;
  reg        accumulate_valid;
  reg        accumulate_mine;
  reg        accumulate_first;
  reg        accumulate_last;
  reg  [1:0] accumulate_kind;
  reg        mean_pending;
  reg        mean_ready;
  reg        stop;

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_mine <= 1'b0;
      difference_valid <= 1'b0;
      difference_mine <= 1'b0;
      tree_valid <= 1'b0;
      tree_mine <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_mine <= 1'b0;
      mean_pending <= 1'b0;
      mean_ready <= 1'b0;
    end else begin
      select_valid <= slot_valid;
      select_mine <= mine;
      difference_valid <= select_valid;
      difference_mine <= select_mine;
      tree_valid <= difference_valid;
      tree_mine <= difference_mine;
      accumulate_valid <= tree_valid;
      accumulate_mine <= tree_mine;
      mean_pending <= accumulate_valid & accumulate_mine & accumulate_last & (accumulate_kind == KIND_SUM);
      mean_ready <= mean_pending;
    end
  end

  always @(posedge clk) begin
    select_first <= slot_first;
    select_last <= slot_last;
    select_distance <= slot_distance;
    select_kind <= slot_kind;
    select_lanes <= mine ? lanes : 8'h00;
    select_offset <= offset;
    select_tap <= pass_dy + 3'd2;
    difference_first <= select_first;
    difference_last <= select_last;
    difference_distance <= select_distance;
    difference_kind <= select_kind;
    difference_lanes <= select_lanes;
    tree_first <= difference_first;
    tree_last <= difference_last;
    tree_distance <= difference_distance;
    tree_kind <= difference_kind;
    accumulate_first <= tree_first;
    accumulate_last <= tree_last;
    accumulate_kind <= tree_kind;
  end

  // datapath clock, open while a slot of this engine is in flight
  wire datapath_clock;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (select_mine | difference_mine | tree_mine | accumulate_mine | mean_pending | mean_ready | init_write),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (datapath_clock)
  );

  // local select
  wire [229:0] shift_16 = select_offset[4] ? {150'd0, span[239:160]} : span[229:0];
  wire [149:0] shift_8 = select_offset[3] ? shift_16[229:80] : shift_16[149:0];
  wire [109:0] shift_4 = select_offset[2] ? shift_8[149:40] : shift_8[109:0];
  wire [89:0]  shift_2 = select_offset[1] ? shift_4[109:20] : shift_4[89:0];
  wire [79:0]  window_samples = select_offset[0] ? shift_2[89:10] : shift_2[79:0];

  reg [79:0] template_samples;

  always @(*)
    case (select_tap)
      3'd0:    template_samples = taps[79:0];
      3'd1:    template_samples = taps[159:80];
      3'd2:    template_samples = taps[239:160];
      3'd3:    template_samples = taps[319:240];
      default: template_samples = taps[399:320];
    endcase

  reg [79:0] difference_window;
  reg [79:0] difference_template;

  always @(posedge datapath_clock) begin
    difference_window <= window_samples;
    difference_template <= template_samples;
  end

  // difference and magnitude
  // the mean term is kept negated, so each difference is one three-input add, and a negative
  // difference is inverted here while its plus one enters the tree as a carry
  reg  [11:0] mean_negated;
  wire [11:0] mean_term = (difference_kind == KIND_MEAN) ? mean_negated : 12'd0;
  reg  [95:0] lane_values;
  reg  [7:0]  lane_signs;
  reg  [11:0] forward;
  reg         negative;
  integer     lane;

  always @(*) begin
    lane_values = 96'd0;
    lane_signs = 8'd0;
    forward = 12'd0;
    negative = 1'b0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      forward = {2'b00, difference_template[10*lane +: 10]} - {2'b00, difference_window[10*lane +: 10]} + mean_term;
      negative = forward[11] & (difference_kind != KIND_SUM) & difference_lanes[lane];
      if (difference_lanes[lane])
        lane_values[12*lane +: 12] = forward ^ {12{negative}};
      lane_signs[lane] = negative;
    end
  end

  reg [95:0] tree_values;
  reg [7:0]  tree_signs;

  always @(posedge datapath_clock) begin
    tree_values <= lane_values;
    tree_signs <= lane_signs;
  end

  // lane tree and distance term
  // the distance term enters on the fourth slot of a cost pass, once it has been computed, and
  // the eight sign corrections fill the free lowest bits of the carry rows
  reg [12:0] distance;

  always @(posedge datapath_clock)
    if (init_write)
      distance <= init_value;

  function automatic [31:0] carry_save;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    input        carry_in;
    reg   [15:0] sum;
    reg   [14:0] carry;
    begin
      sum = a ^ b ^ c;
      carry = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
      carry_save = {carry, carry_in, sum};
    end
  endfunction

  wire [15:0] distance_term = (tree_distance && !tree_kind[1]) ? {3'd0, distance} : 16'd0;
  wire [15:0] lane0 = {{4{tree_values[11]}}, tree_values[11:0]};
  wire [15:0] lane1 = {{4{tree_values[23]}}, tree_values[23:12]};
  wire [15:0] lane2 = {{4{tree_values[35]}}, tree_values[35:24]};
  wire [15:0] lane3 = {{4{tree_values[47]}}, tree_values[47:36]};
  wire [15:0] lane4 = {{4{tree_values[59]}}, tree_values[59:48]};
  wire [15:0] lane5 = {{4{tree_values[71]}}, tree_values[71:60]};
  wire [15:0] lane6 = {{4{tree_values[83]}}, tree_values[83:72]};
  wire [15:0] lane7 = {{4{tree_values[95]}}, tree_values[95:84]};
  wire [31:0] level1_a = carry_save(lane0, lane1, lane2, tree_signs[0]);
  wire [31:0] level1_b = carry_save(lane3, lane4, lane5, tree_signs[1]);
  wire [31:0] level1_c = carry_save(lane6, lane7, distance_term, tree_signs[2]);
  wire [31:0] level2_a = carry_save(level1_a[15:0], level1_a[31:16], level1_b[15:0], tree_signs[3]);
  wire [31:0] level2_b = carry_save(level1_b[31:16], level1_c[15:0], level1_c[31:16], tree_signs[4]);
  wire [31:0] level3 = carry_save(level2_a[15:0], level2_a[31:16], level2_b[15:0], tree_signs[5]);
  wire [31:0] level4 = carry_save(level3[15:0], level3[31:16], level2_b[31:16], tree_signs[6]);

  reg [15:0] accumulate_value;

  always @(posedge datapath_clock)
    accumulate_value <= level4[15:0] + level4[31:16] + {15'd0, tree_signs[7]};

  // accumulate, compare and terminate in one cycle
  // the accumulator follows every open clock edge, and its value is taken the cycle after
  // a pass ends, before the next slot can reach it
  reg  [18:0] accumulator;

  wire [18:0] base = accumulate_first ? 19'd0 : accumulator;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [19:0] excess = {1'b0, base} + {{4{accumulate_value[15]}}, accumulate_value} - {1'b0, pass_best};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        cost_slot = accumulate_valid & accumulate_mine & !accumulate_kind[1];
  wire        terminate = cost_slot & pass_early & !excess[19];
  wire        stop_next = (accumulate_valid & accumulate_first) ? (!accumulate_mine | terminate) : (stop | terminate);

  always @(posedge datapath_clock)
    accumulator <= base + {{3{accumulate_value[15]}}, accumulate_value};

  always @(posedge clk)
    if (reset)
      stop <= 1'b1;
    else
      stop <= stop_next;

  // mean term after a sum pass
  reg [29:0] scaled;
  reg [18:0] sum_difference;

  always @(posedge datapath_clock)
    if (mean_pending) begin
      scaled <= {{11{accumulator[18]}}, accumulator} * 30'd683;
      sum_difference <= accumulator;
    end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] rounded_96 = scaled + 30'd32768;
  wire [18:0] rounded_64 = sum_difference + 19'd32;
  wire [18:0] rounded_128 = sum_difference + 19'd64;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [11:0] mean;

  always @(*)
    case (cu_size)
      2'd0:    mean = rounded_64[17:6];
      2'd3:    mean = rounded_128[18:7];
      default: mean = rounded_96[27:16];
    endcase

  always @(posedge datapath_clock)
    if (mean_ready)
      mean_negated <= 12'd0 - mean;

  assign cost = accumulator;
  assign stopped = stop;
  assign stopping = stop_next;
  assign first_acc = accumulate_valid & accumulate_mine & accumulate_first;
  assign acc_list = pass_list;

endmodule
