module step_controller #(
  parameter ENGINES = 8
) (
  input                      clk,
  input                      reset,
  input                      start_valid,
  output                     start_ready,
  input  [1:0]               start_size,
  input  [1:0]               start_mask,
  input                      start_ic,
  input  [1:0]               start_bank,
  input  [2:0]               start_tpl_slot,
  input  [107:0]             dist_table,
  input                      et_enable,
  output                     load_start,
  output [2:0]               load_slot,
  output [1:0]               read_valid,
  output [11:0]              read_row,
  output [1:0]               read_source,
  output [1:0]               read_bank,
  output [1:0]               slot_valid,
  output [1:0]               slot_first,
  output [1:0]               slot_last,
  output [1:0]               slot_distance,
  output [3:0]               slot_kind,
  output [11:0]              slot_row,
  output [3:0]               slot_phase,
  output [1:0]               slot_single,
  output [5:0]               slot_entry,
  output [7:0]               slot_start,
  output [ENGINES-1:0]       pass_active,
  output [3*ENGINES-1:0]     pass_dy,
  output [3*ENGINES-1:0]     pass_local,
  output [1:0]               pass_list,
  output [37:0]              pass_best,
  output [1:0]               pass_early,
  output [1:0]               cu_size,
  output [ENGINES-1:0]       init_write,
  output [25:0]              init_value,
  input  [19*ENGINES-1:0]    engine_cost,
  input  [ENGINES-1:0]       engine_stopped,
  input  [ENGINES-1:0]       engine_stopping,
  output                     comp_start,
  output                     comp_group,
  output [2:0]               comp_local,
  input                      comp_done,
  input  [6:0]               comp_scale,
  input  [10:0]              comp_offset,
  output [1:0]               done_valid,
  output [46:0]              done_data0,
  output [46:0]              done_data1,
  output [1:0]               bank_release,
  output [1:0]               diamond_step,
  output [1:0]               step_cost_done
);

  localparam GROUP = ENGINES / 2;

  localparam [1:0] KIND_COST = 2'd0;
  localparam [1:0] KIND_MEAN = 2'd1;
  localparam [1:0] KIND_SUM = 2'd2;
  localparam [1:0] KIND_COMP = 2'd3;

  localparam [1:0] STEP_CENTER = 2'd0;
  localparam [1:0] STEP_DIAMOND = 2'd1;
  localparam [1:0] STEP_CROSS = 2'd2;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_SEARCH = 2'd1;
  localparam [1:0] STATE_COMP_WAIT = 2'd2;
  localparam [1:0] STATE_COMP_RUN = 2'd3;

  localparam [18:0] COST_MAX = 19'h7FFFF;

  // pattern vectors in three-bit two's complement, the center step has the single vector (0, 0)
  function automatic [2:0] vector_dx;
    input [1:0] kind;
    input [2:0] index;
    begin
      vector_dx = 3'd0;
      if (kind == STEP_DIAMOND)
        case (index)
          3'd1:    vector_dx = 3'd1;
          3'd2:    vector_dx = 3'd2;
          3'd3:    vector_dx = 3'd1;
          3'd5:    vector_dx = 3'b111;
          3'd6:    vector_dx = 3'b110;
          3'd7:    vector_dx = 3'b111;
          default: vector_dx = 3'd0;
        endcase
      else if (kind == STEP_CROSS)
        case (index)
          3'd1:    vector_dx = 3'd1;
          3'd3:    vector_dx = 3'b111;
          default: vector_dx = 3'd0;
        endcase
    end
  endfunction

  function automatic [2:0] vector_dy;
    input [1:0] kind;
    input [2:0] index;
    begin
      vector_dy = 3'd0;
      if (kind == STEP_DIAMOND)
        case (index)
          3'd0:    vector_dy = 3'b110;
          3'd1:    vector_dy = 3'b111;
          3'd3:    vector_dy = 3'd1;
          3'd4:    vector_dy = 3'd2;
          3'd5:    vector_dy = 3'd1;
          3'd7:    vector_dy = 3'b111;
          default: vector_dy = 3'd0;
        endcase
      else if (kind == STEP_CROSS)
        case (index)
          3'd0:    vector_dy = 3'b111;
          3'd2:    vector_dy = 3'd1;
          default: vector_dy = 3'd0;
        endcase
    end
  endfunction

  function automatic integer signed_value;
    input [2:0] value;
    begin
      signed_value = value[2] ? {29'd0, value} - 8 : {29'd0, value};
    end
  endfunction

  // bit of the 9 x 9 local map at offset (dx, dy) from the center
  function automatic integer map_index;
    input integer dx;
    input integer dy;
    begin
      map_index = 9 * (dy + 4) + dx + 4;
    end
  endfunction

  // candidates of pass p: those not skipped whose rank lies in [p * count, (p + 1) * count)
  function automatic [7:0] pass_members;
    input [7:0] skip;
    input [1:0] pass;
    input [3:0] count;
    integer i;
    reg [3:0] rank;
    reg [5:0] low;
    begin
      rank = 4'd0;
      low = {4'd0, pass} * {2'd0, count};
      pass_members = 8'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if (!skip[i] && {2'b00, rank} >= low && {2'b00, rank} < low + {2'b00, count})
          pass_members[i] = 1'b1;
        rank = rank + {3'd0, !skip[i]};
      end
    end
  endfunction

  // candidate of rank j
  function automatic [7:0] rank_pick;
    input [7:0] skip;
    input [5:0] j;
    integer i;
    reg [3:0] rank;
    begin
      rank = 4'd0;
      rank_pick = 8'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if (!skip[i] && {2'b00, rank} == j)
          rank_pick[i] = 1'b1;
        rank = rank + {3'd0, !skip[i]};
      end
    end
  endfunction

  // lowest and highest dy of the candidates of pass p, as {high, low}
  function automatic [5:0] pass_range;
    input [7:0] skip;
    input [1:0] step;
    input [1:0] pass;
    input [3:0] count;
    reg [7:0] members;
    reg [4:0] rows;
    reg [2:0] low;
    reg [2:0] high;
    begin
      members = pass_members(skip, pass, count);
      if (step == STEP_DIAMOND)
        rows = {members[4], members[3] | members[5], members[2] | members[6], members[1] | members[7], members[0]};
      else if (step == STEP_CROSS)
        rows = {1'b0, members[2], members[1] | members[3], members[0], 1'b0};
      else
        rows = {2'b00, members[0], 2'b00};
      if (rows[0])
        low = 3'b110;
      else if (rows[1])
        low = 3'b111;
      else if (rows[2])
        low = 3'd0;
      else if (rows[3])
        low = 3'd1;
      else
        low = 3'd2;
      if (rows[4])
        high = 3'd2;
      else if (rows[3])
        high = 3'd1;
      else if (rows[2])
        high = 3'd0;
      else if (rows[1])
        high = 3'b111;
      else
        high = 3'b110;
      pass_range = {high, low};
    end
  endfunction

  // first slot of a pass: {slots after it, two-phase rows after it, single, entry tap, t0}
  function automatic [19:0] pass_shape;
    input [2:0] low;
    input [2:0] high;
    input       comp;
    input       wide;
    input [4:0] height;
    reg   [3:0] span;
    reg   [3:0] multi;
    reg   [5:0] slots;
    reg   [5:0] t0;
    reg   [2:0] entry;
    begin
      span = {high[2], high} - {low[2], low} + 4'd4;
      if (comp) begin
        multi = 4'd4;
        slots = (wide ? 6'd16 : 6'd8) + {1'b0, height};
      end else if (wide) begin
        multi = span;
        slots = {1'b0, span, 1'b0} + {1'b0, height};
      end else begin
        multi = 4'd0;
        slots = {2'b00, span} + {1'b0, height};
      end
      t0 = 6'b111100 + {{3{low[2]}}, low};
      entry = low + 3'd2;
      pass_shape = {slots - 6'd1, (multi == 4'd0) ? 4'd0 : multi - 4'd1, multi == 4'd0, entry, t0};
    end
  endfunction

  function automatic [2:0] onehot_index;
    input [7:0] onehot;
    integer i;
    begin
      onehot_index = 3'd0;
      for (i = 0; i < 8; i = i + 1)
        if (onehot[i])
          onehot_index = onehot_index | i[2:0];
    end
  endfunction

  // first column of the 24-sample span, 6 + x clamped to 0..12
  function automatic [3:0] clamp_start;
    input [4:0] center;
    reg [4:0] sum;
    begin
      sum = center + 5'd6;
      if (center[4])
        clamp_start = sum[4] ? 4'd0 : sum[3:0];
      else
        clamp_start = (sum > 5'd12) ? 4'd12 : sum[3:0];
    end
  endfunction

  function automatic [3:0] magnitude;
    input [4:0] value;
    begin
      magnitude = value[4] ? 4'd0 - value[3:0] : value[3:0];
    end
  endfunction

  // configuration of the current cu
  reg          ready;
  reg          begin_cu;
  reg  [3:0]   load_count;
  reg  [1:0]   size;
  reg  [1:0]   mask;
  reg          bi;
  reg          uni;
  reg          ic;
  reg  [1:0]   bank;
  reg  [2:0]   tpl_slot;
  reg  [107:0] distance;
  reg          early_enable;

  wire         start_fire = start_valid & ready;
  wire [1:0]   kind_first = ic ? KIND_SUM : KIND_COST;
  wire [4:0]   cu_height = size[0] ? 5'd16 : 5'd8;
  wire         wide = size[1];
  wire [1:0]   machine_list = {1'b1, mask == 2'b10};
  wire [1:0]   machine_idle;
  reg          comp_active;
  reg          comp_owner;

  always @(posedge clk)
    if (start_fire) begin
      size <= start_size;
      mask <= start_mask;
      bi <= start_mask == 2'b11;
      ic <= start_ic;
      bank <= start_bank;
      tpl_slot <= start_tpl_slot;
      distance <= dist_table;
      early_enable <= et_enable;
    end

  // uni selects each group's row valid, which gates the list's SRAM enables and so the SRAM
  // clock gates, so it is reset to keep them known before the first cu
  always @(posedge clk)
    if (reset)
      uni <= 1'b0;
    else if (start_fire)
      uni <= start_mask[0] ^ start_mask[1];

  // the next cu is taken once every list of this one is done and its template is loaded
  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      begin_cu <= 1'b0;
      load_count <= 4'd0;
    end else begin
      begin_cu <= start_fire;
      if (begin_cu)
        load_count <= 4'd10;
      else if (load_count != 4'd0)
        load_count <= load_count - 4'd1;
      ready <= !start_fire & !begin_cu & (load_count == 4'd0) & (&machine_idle) & !comp_active;
    end
  end

  assign start_ready = ready;
  assign load_start = begin_cu;
  assign load_slot = tpl_slot;
  assign cu_size = size;
  // row stream select, one register per row aligner
  // each copy is loaded a cycle after the mask, so that the wire from the controller to the
  // aligner's select fanout in the channel has a cycle of its own. The first row is read
  // several cycles after the mask is loaded. The keep attribute stops synthesis from merging the
  // copies with the mask or with each other.
  (* keep *) reg read_source0;
  (* keep *) reg read_source1;

  always @(posedge clk) begin
    read_source0 <= mask == 2'b10;
    read_source1 <= mask != 2'b01;
  end

  assign read_source = {read_source1, read_source0};
  assign read_bank = bank;

  // machine, group and engine signals
  wire [1:0]   group_event;
  wire [1:0]   group_pick_valid;
  wire [37:0]  group_pick_cost;
  wire [3:0]   group_pick_index;
  wire [3:0]   group_pick_pass;
  wire [1:0]   group_stopped;
  wire [1:0]   group_stopping;
  wire [1:0]   group_open;
  wire [1:0]   group_open_now;
  wire [1:0]   group_ended;
  wire [1:0]   group_last_now;
  wire [3:0]   group_accumulate_pass;
  wire [1:0]   machine_slot_valid;
  wire [1:0]   machine_slot_first;
  wire [1:0]   machine_slot_last;
  wire [1:0]   machine_slot_distance;
  wire [3:0]   machine_slot_kind;
  wire [11:0]  machine_slot_row;
  wire [11:0]  machine_slot_t0;
  wire [3:0]   machine_slot_phase;
  wire [1:0]   machine_slot_single;
  wire [5:0]   machine_slot_entry;
  wire [7:0]   machine_slot_start;
  wire [3:0]   machine_slot_pass;
  wire [1:0]   machine_param_load;
  wire [1:0]   machine_param_ready;
  wire [3:0]   machine_param_pass;
  wire [3:0]   machine_param_kind;
  wire [15:0]  machine_skip;
  wire [3:0]   machine_step;
  wire [9:0]   machine_center_x;
  wire [9:0]   machine_center_y;
  wire [7:0]   machine_start;
  wire [37:0]  machine_center_cost;
  wire [1:0]   machine_comp_request;
  wire [1:0]   machine_observe;
  wire [1:0]   machine_done;
  wire [1:0]   machine_release;
  wire [1:0]   machine_diamond;
  wire [93:0]  machine_result;
  wire [5:0]   machine_comp_local;
  wire [1:0]   machine_comp_load;
  reg  [ENGINES-1:0]   parameter_active;
  reg  [3*ENGINES-1:0] parameter_dy;
  reg  [3*ENGINES-1:0] parameter_local;

  // compensation unit, one list at a time, L0 first
  wire [1:0] comp_grant;

  assign comp_grant[0] = machine_comp_request[0] & !comp_active;
  assign comp_grant[1] = machine_comp_request[1] & !comp_active & !machine_comp_request[0];

  always @(posedge clk) begin
    if (reset) begin
      comp_active <= 1'b0;
      comp_owner <= 1'b0;
    end else if (comp_grant[0] | comp_grant[1]) begin
      comp_active <= 1'b1;
      comp_owner <= comp_grant[1];
    end else if (comp_done) begin
      comp_active <= 1'b0;
    end
  end

  // search machines: machine 0 searches L0, or the only active list, machine 1 searches L1
  // of a bi-predicted cu
  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : gen_machine

      wire [3:0]  engine_count = (m == 0 && uni) ? ENGINES[3:0] : GROUP[3:0];
      wire        begin_machine = begin_cu & ((m == 0) ? (mask != 2'b00) : bi);

      // search state
      reg  [1:0]  state;
      reg  [1:0]  step;
      reg  [4:0]  center_x;
      reg  [4:0]  center_y;
      reg  [18:0] center_cost;
      reg  [7:0]  skip;
      reg  [2:0]  pass_count;
      reg  [2:0]  passes_done;
      reg  [18:0] best_cost;
      reg  [8:0]  best_pick;
      reg         step_ready;
      reg         diamond_pulse;
      reg         done_pulse;
      reg         release_pulse;
      reg  [6:0]  result_scale;
      reg  [10:0] result_offset;

      // slot generator
      reg         generator_valid;
      reg  [5:0]  generator_row;
      reg  [5:0]  generator_t0;
      reg  [1:0]  generator_phase;
      reg  [1:0]  generator_phase_max;
      reg         generator_single;
      reg         generator_first;
      reg         generator_last;
      reg  [1:0]  generator_kind;
      reg  [2:0]  generator_entry;
      reg  [3:0]  generator_start;
      reg  [1:0]  generator_pass;
      reg  [3:0]  generator_multi_left;
      reg  [5:0]  generator_slots_left;
      reg  [2:0]  generator_count;

      // visited map, in banks of even and odd rows, and its 9 x 9 cut around the center
      reg  [16:0] map_even [0:8];
      reg  [16:0] map_odd [0:7];
      reg  [16:0] row_seen;
      reg  [80:0] local_map;
      reg         sweep_busy;
      reg  [3:0]  sweep_step;
      reg         sweep_done;
      reg         sweep_settled;
      reg         sweep_ready;

      // sub-pass sequencing
      reg         mean_wait;
      reg  [1:0]  mean_count;
      reg         param_load;
      reg         param_ready;
      reg  [1:0]  param_pass;
      reg  [1:0]  param_kind;

      // a pass that every engine has stopped is cut short if its slots are still being sent
      wire        event_now = uni ? group_event[0] : group_event[m];
      wire [1:0]  event_pass = uni ? group_pick_pass[1:0] : group_pick_pass[2*m +: 2];
      wire        cut = event_now & generator_valid & !generator_kind[1] & (generator_pass == event_pass);
      wire        pass_sent = generator_valid & (generator_last | cut);
      wire        decide = (state == STATE_SEARCH) & step_ready & sweep_ready;
      wire        finish = decide & (step == STEP_CROSS);
      wire        advance = decide & (step != STEP_CROSS);

      // diamond points of the center on the range boundary
      reg  [7:0]  boundary;
      reg  [7:0]  boundary_q;
      reg  [2:0]  boundary_dx;
      reg  [2:0]  boundary_dy;
      reg  [4:0]  boundary_x;
      reg  [4:0]  boundary_y;
      integer     o;
      integer     c;

      always @(*) begin
        boundary = 8'd0;
        boundary_dx = 3'd0;
        boundary_dy = 3'd0;
        boundary_x = 5'd0;
        boundary_y = 5'd0;
        for (o = 0; o < 8; o = o + 1) begin
          boundary_dx = vector_dx(STEP_DIAMOND, o[2:0]);
          boundary_dy = vector_dy(STEP_DIAMOND, o[2:0]);
          boundary_x = center_x + {{2{boundary_dx[2]}}, boundary_dx};
          boundary_y = center_y + {{2{boundary_dy[2]}}, boundary_dy};
          if (boundary_x == 5'd8 || boundary_x == 5'b11000 || boundary_y == 5'd8 || boundary_y == 5'b11000)
            boundary[o] = 1'b1;
        end
      end

      // next step for each possible winner (center first): kind, skip mask, first row and
      // span start, prepared from the local map so that a decision is only a selection
      reg  [71:0] option_skip;
      reg  [17:0] option_step;
      reg  [53:0] option_range;
      reg  [53:0] option_row;
      reg  [53:0] option_base;
      reg  [35:0] option_start;
      reg  [71:0] option_skip_q;
      reg  [17:0] option_step_q;
      reg  [53:0] option_range_q;
      reg  [53:0] option_row_q;
      reg  [53:0] option_base_q;
      reg  [35:0] option_start_q;
      reg         option_cross;
      reg  [2:0]  option_dx;
      reg  [2:0]  option_dy;
      reg  [4:0]  option_x;
      reg  [4:0]  option_y;
      integer     ox;
      integer     oy;

      always @(*) begin
        option_skip = 72'd0;
        option_step = 18'd0;
        option_cross = 1'b0;
        ox = 0;
        oy = 0;
        for (o = 0; o < 9; o = o + 1) begin
          ox = 0;
          oy = 0;
          if (o > 0 && step != STEP_CENTER) begin
            ox = signed_value(vector_dx(STEP_DIAMOND, o[2:0] - 3'd1));
            oy = signed_value(vector_dy(STEP_DIAMOND, o[2:0] - 3'd1));
          end
          option_cross = (step != STEP_CENTER) && (o == 0 || boundary_q[(o + 7) % 8]);
          option_step[2 * o +: 2] = option_cross ? STEP_CROSS : STEP_DIAMOND;
          for (c = 0; c < 8; c = c + 1) begin
            if (!option_cross)
              option_skip[8 * o + c] = local_map[map_index(ox + signed_value(vector_dx(STEP_DIAMOND, c[2:0])),
                                                           oy + signed_value(vector_dy(STEP_DIAMOND, c[2:0])))];
            else if (c < 4)
              option_skip[8 * o + c] = local_map[map_index(ox + signed_value(vector_dx(STEP_CROSS, c[2:0])),
                                                           oy + signed_value(vector_dy(STEP_CROSS, c[2:0])))];
            else
              option_skip[8 * o + c] = 1'b1;
          end
        end
      end

      always @(*) begin
        option_base = 54'd0;
        option_start = 36'd0;
        option_dx = 3'd0;
        option_dy = 3'd0;
        option_x = 5'd0;
        option_y = 5'd0;
        for (o = 0; o < 9; o = o + 1) begin
          option_dx = (o == 0 || step == STEP_CENTER) ? 3'd0 : vector_dx(STEP_DIAMOND, o[2:0] - 3'd1);
          option_dy = (o == 0 || step == STEP_CENTER) ? 3'd0 : vector_dy(STEP_DIAMOND, o[2:0] - 3'd1);
          option_x = center_x + {{2{option_dx[2]}}, option_dx};
          option_y = center_y + {{2{option_dy[2]}}, option_dy};
          option_base[6 * o +: 6] = 6'd8 + {option_y[4], option_y};
          option_start[4 * o +: 4] = clamp_start(option_x);
        end
      end

      always @(*) begin
        option_range = 54'd0;
        option_row = 54'd0;
        for (o = 0; o < 9; o = o + 1) begin
          option_range[6 * o +: 6] = pass_range(option_skip[8 * o +: 8], option_step[2 * o +: 2], 2'd0, engine_count);
          option_row[6 * o +: 6] = option_base_q[6 * o +: 6] + {{3{option_range_q[6 * o + 2]}}, option_range_q[6 * o +: 3]};
        end
      end

      always @(posedge clk) begin
        boundary_q <= boundary;
        option_skip_q <= option_skip;
        option_step_q <= option_step;
        option_range_q <= option_range;
        option_row_q <= option_row;
        option_base_q <= option_base;
        option_start_q <= option_start;
      end

      // winner and its next step
      reg  [2:0]  pick_dx;
      reg  [2:0]  pick_dy;
      reg  [7:0]  next_skip;
      reg  [1:0]  next_step;
      reg  [5:0]  next_range;
      reg  [5:0]  next_row;
      reg  [3:0]  next_start;

      always @(*) begin
        pick_dx = 3'd0;
        pick_dy = 3'd0;
        for (o = 0; o < 8; o = o + 1)
          if (best_pick[o + 1]) begin
            pick_dx = pick_dx | vector_dx(step, o[2:0]);
            pick_dy = pick_dy | vector_dy(step, o[2:0]);
          end
      end

      wire [4:0] winner_x = center_x + {{2{pick_dx[2]}}, pick_dx};
      wire [4:0] winner_y = center_y + {{2{pick_dy[2]}}, pick_dy};

      always @(*) begin
        next_skip = 8'd0;
        next_step = 2'd0;
        next_range = 6'd0;
        next_row = 6'd0;
        next_start = 4'd0;
        for (o = 0; o < 9; o = o + 1)
          if (best_pick[o]) begin
            next_skip = next_skip | option_skip_q[8 * o +: 8];
            next_step = next_step | option_step_q[2 * o +: 2];
            next_range = next_range | option_range_q[6 * o +: 6];
            next_row = next_row | option_row_q[6 * o +: 6];
            next_start = next_start | option_start_q[4 * o +: 4];
          end
      end

      wire [3:0] next_count = {3'd0, !next_skip[0]} + {3'd0, !next_skip[1]} + {3'd0, !next_skip[2]}
                            + {3'd0, !next_skip[3]} + {3'd0, !next_skip[4]} + {3'd0, !next_skip[5]}
                            + {3'd0, !next_skip[6]} + {3'd0, !next_skip[7]};
      /* verilator lint_off UNUSEDSIGNAL */
      wire [3:0] next_passes = uni ? (next_count + ENGINES[3:0] - 4'd1) / ENGINES[3:0]
                                   : (next_count + GROUP[3:0] - 4'd1) / GROUP[3:0];
      /* verilator lint_on UNUSEDSIGNAL */

      // generator loads
      wire       load_next = pass_sent & !generator_kind[1] & ({1'b0, generator_pass} + 3'd1 < pass_count);
      wire       load_mean = mean_wait & (mean_count == 2'd0);
      wire       load_comp = comp_grant[m];
      wire       load_any = begin_machine | (advance & (next_count != 4'd0)) | load_next | load_mean | load_comp;

      // first slots of the following sub-passes, prepared while the current one is sent
      reg  [5:0]  follow_range;
      reg  [5:0]  same_range;
      reg  [5:0]  follow_row;
      reg  [5:0]  same_row;
      reg  [19:0] follow_shape;
      reg  [19:0] same_shape;

      always @(posedge clk) begin
        follow_range <= pass_range(skip, step, generator_pass + 2'd1, engine_count);
        same_range <= pass_range(skip, step, generator_pass, engine_count);
        follow_row <= 6'd8 + {center_y[4], center_y} + {{3{follow_range[2]}}, follow_range[2:0]};
        same_row <= 6'd8 + {center_y[4], center_y} + {{3{same_range[2]}}, same_range[2:0]};
        follow_shape <= pass_shape(follow_range[2:0], follow_range[5:3], 1'b0, wide, cu_height);
        same_shape <= pass_shape(same_range[2:0], same_range[5:3], 1'b0, wide, cu_height);
      end

      reg  [1:0]  plan_pass;
      reg  [1:0]  plan_kind;
      reg  [5:0]  plan_row;
      reg  [3:0]  plan_start;
      reg  [19:0] plan_shape;
      reg  [1:0]  plan_phase_max;

      always @(*) begin
        plan_pass = generator_pass;
        plan_kind = KIND_COMP;
        plan_row = 6'd8 + {center_y[4], center_y};
        plan_start = clamp_start(center_x);
        plan_shape = pass_shape(3'd0, 3'd0, 1'b1, wide, cu_height);
        plan_phase_max = wide ? 2'd3 : 2'd1;
        if (begin_machine) begin
          plan_pass = 2'd0;
          plan_kind = kind_first;
          plan_row = 6'd8;
          plan_start = 4'd6;
          plan_shape = pass_shape(3'd0, 3'd0, 1'b0, wide, cu_height);
          plan_phase_max = {1'b0, wide};
        end else if (advance) begin
          plan_pass = 2'd0;
          plan_kind = kind_first;
          plan_row = next_row;
          plan_start = next_start;
          plan_shape = pass_shape(next_range[2:0], next_range[5:3], 1'b0, wide, cu_height);
          plan_phase_max = {1'b0, wide};
        end else if (load_next) begin
          plan_pass = generator_pass + 2'd1;
          plan_kind = kind_first;
          plan_row = follow_row;
          plan_shape = follow_shape;
          plan_phase_max = {1'b0, wide};
        end else if (load_mean) begin
          plan_kind = KIND_MEAN;
          plan_row = same_row;
          plan_shape = same_shape;
          plan_phase_max = {1'b0, wide};
        end
      end

      always @(posedge clk) begin
        if (reset)
          generator_valid <= 1'b0;
        else if (load_any)
          generator_valid <= 1'b1;
        else if (pass_sent)
          generator_valid <= 1'b0;
      end

      // slots are counted down, so the last slot is known a cycle ahead
      always @(posedge clk) begin
        if (load_any) begin
          generator_row <= plan_row;
          generator_t0 <= plan_shape[5:0];
          generator_entry <= plan_shape[8:6];
          generator_single <= plan_shape[9];
          generator_multi_left <= plan_shape[13:10];
          generator_slots_left <= plan_shape[19:14];
          generator_last <= 1'b0;
          generator_phase <= 2'd0;
          generator_phase_max <= plan_phase_max;
          generator_first <= 1'b1;
          generator_kind <= plan_kind;
          generator_start <= plan_start;
          generator_pass <= plan_pass;
          generator_count <= 3'd0;
        end else if (generator_valid) begin
          generator_first <= 1'b0;
          generator_slots_left <= generator_slots_left - 6'd1;
          generator_last <= generator_slots_left == 6'd1;
          if (generator_count != 3'd4)
            generator_count <= generator_count + 3'd1;
          if (!generator_single && generator_phase != generator_phase_max) begin
            generator_phase <= generator_phase + 2'd1;
          end else begin
            generator_row <= generator_row + 6'd1;
            generator_t0 <= generator_t0 + 6'd1;
            generator_phase <= 2'd0;
            if (!generator_single && generator_multi_left != 4'd0)
              generator_multi_left <= generator_multi_left - 4'd1;
            else
              generator_single <= 1'b1;
          end
        end
      end

      // a mean pass leaves four idle slots after its sum pass, so that every engine has its mean term
      always @(posedge clk) begin
        if (reset) begin
          mean_wait <= 1'b0;
          mean_count <= 2'd0;
        end else if (pass_sent && generator_kind == KIND_SUM) begin
          mean_wait <= 1'b1;
          mean_count <= 2'd3;
        end else if (load_mean) begin
          mean_wait <= 1'b0;
        end else if (mean_wait) begin
          mean_count <= mean_count - 2'd1;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          param_load <= 1'b0;
          param_ready <= 1'b0;
        end else begin
          param_load <= load_any & !load_comp;
          param_ready <= param_load;
        end
      end

      always @(posedge clk)
        if (load_any) begin
          param_pass <= plan_pass;
          param_kind <= plan_kind;
        end

      // best candidate so far; group 0 holds the earlier candidates of a pass that uses both
      wire        pick_event = uni ? ((m == 0) & group_event[0]) : group_event[m];
      wire [5:0]  rank_first = {4'd0, group_pick_pass[1:0]} * {2'd0, engine_count} + {4'd0, group_pick_index[1:0]};
      wire [5:0]  rank_second = {4'd0, group_pick_pass[1:0]} * {2'd0, engine_count} + GROUP[5:0] + {4'd0, group_pick_index[3:2]};
      wire [5:0]  rank_own = {4'd0, group_pick_pass[2*m +: 2]} * {2'd0, engine_count} + {4'd0, group_pick_index[2*m +: 2]};
      wire [18:0] cost_first = group_pick_cost[18:0];
      wire [18:0] cost_second = group_pick_cost[37:19];
      wire        first_wins = group_pick_valid[0] & (!group_pick_valid[1] | (cost_first <= cost_second));
      wire        first_better = cost_first < best_cost;
      wire        second_better = cost_second < best_cost;
      wire        own_better = group_pick_cost[19*m +: 19] < best_cost;
      reg  [18:0] candidate_cost;
      reg  [7:0]  candidate_pick;
      reg         improves;

      always @(*) begin
        if (uni) begin
          candidate_cost = first_wins ? cost_first : cost_second;
          candidate_pick = first_wins ? rank_pick(skip, rank_first) : rank_pick(skip, rank_second);
          improves = first_wins ? first_better : (group_pick_valid[1] & second_better);
        end else begin
          candidate_cost = group_pick_cost[19*m +: 19];
          candidate_pick = rank_pick(skip, rank_own);
          improves = group_pick_valid[m] & own_better;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          state <= STATE_IDLE;
          step_ready <= 1'b0;
          diamond_pulse <= 1'b0;
          done_pulse <= 1'b0;
          release_pulse <= 1'b0;
          passes_done <= 3'd0;
        end else begin
          diamond_pulse <= advance & (next_step == STEP_DIAMOND);
          done_pulse <= 1'b0;
          release_pulse <= pass_sent & (generator_kind == KIND_COMP);
          if (begin_machine) begin
            state <= STATE_SEARCH;
            step_ready <= 1'b0;
            passes_done <= 3'd0;
          end else if (advance) begin
            step_ready <= next_count == 4'd0;
            passes_done <= 3'd0;
          end else if (finish) begin
            step_ready <= 1'b0;
            if (ic) begin
              state <= STATE_COMP_WAIT;
            end else begin
              state <= STATE_IDLE;
              done_pulse <= 1'b1;
              release_pulse <= 1'b1;
            end
          end else if (state == STATE_COMP_WAIT && load_comp) begin
            state <= STATE_COMP_RUN;
          end else if (state == STATE_COMP_RUN && comp_done && comp_owner == m) begin
            state <= STATE_IDLE;
            done_pulse <= 1'b1;
          end else if (pick_event) begin
            passes_done <= passes_done + 3'd1;
            if (passes_done + 3'd1 == pass_count)
              step_ready <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (begin_machine) begin
          step <= STEP_CENTER;
          center_x <= 5'd0;
          center_y <= 5'd0;
          center_cost <= COST_MAX;
          skip <= 8'hFE;
          pass_count <= 3'd1;
          best_cost <= COST_MAX;
          best_pick <= 9'd1;
          result_scale <= 7'd32;
          result_offset <= 11'd0;
        end else if (advance) begin
          step <= next_step;
          center_x <= winner_x;
          center_y <= winner_y;
          center_cost <= best_cost;
          skip <= next_skip;
          pass_count <= next_passes[2:0];
          best_pick <= 9'd1;
        end else if (finish) begin
          center_x <= winner_x;
          center_y <= winner_y;
          center_cost <= best_cost;
        end else if (pick_event && improves) begin
          best_cost <= candidate_cost;
          best_pick <= {candidate_pick, 1'b0};
        end
        if (state == STATE_COMP_RUN && comp_done && comp_owner == m) begin
          result_scale <= comp_scale;
          result_offset <= comp_offset;
        end
      end

      // map sweep: mark the new candidates and cut out the 9 x 9 neighbourhood, two rows a
      // cycle, so that it ends before the earliest possible decision
      reg  [24:0] marks;
      integer     k;

      always @(*) begin
        marks = 25'd0;
        k = 0;
        if (step == STEP_CENTER)
          marks[12] = 1'b1;
        else if (step == STEP_DIAMOND)
          for (k = 0; k < 8; k = k + 1)
            if (!skip[k])
              marks[5 * (signed_value(vector_dy(STEP_DIAMOND, k[2:0])) + 2)
                    + signed_value(vector_dx(STEP_DIAMOND, k[2:0])) + 2] = 1'b1;
      end

      // sweep read stage
      wire [5:0]  first_row = {center_y[4], center_y} + {1'b0, sweep_step, 1'b0} + 6'd4;
      wire [5:0]  second_row = first_row + 6'd1;
      wire        first_in_range = !first_row[5] && first_row <= 6'd16;
      wire        second_in_range = !second_row[5] && second_row <= 6'd16 && sweep_step != 4'd4;
      wire        first_odd = first_row[0];
      wire [3:0]  even_index = first_odd ? second_row[4:1] : first_row[4:1];
      wire [3:0]  odd_index = first_odd ? first_row[4:1] : second_row[4:1];
      wire [16:0] even_data = (even_index <= 4'd8) ? map_even[even_index] : 17'd0;
      wire [16:0] odd_data = (odd_index <= 4'd7) ? map_odd[odd_index[2:0]] : 17'd0;
      reg         merge_valid;
      reg  [3:0]  merge_step;
      reg         merge_first_odd;
      reg  [1:0]  merge_in_range;
      reg  [4:0]  merge_first_row;
      reg  [33:0] merge_old;

      always @(posedge clk) begin
        merge_step <= sweep_step;
        merge_first_odd <= first_odd;
        merge_in_range <= {second_in_range, first_in_range};
        merge_first_row <= first_row[4:0];
        merge_old[16:0] <= (first_in_range && row_seen[first_row[4:0]]) ? (first_odd ? odd_data : even_data) : 17'd0;
        merge_old[33:17] <= (second_in_range && row_seen[second_row[4:0]]) ? (first_odd ? even_data : odd_data) : 17'd0;
      end

      // sweep merge stage
      // points outside the range are marked as visited, so they are skipped
      wire [4:0]  column_base = center_x + 5'd8;
      wire [3:0]  first_local = {merge_step[2:0], 1'b0};
      wire [3:0]  second_local = first_local + 4'd1;
      wire [4:0]  first_marks = (first_local >= 4'd2 && first_local <= 4'd6) ? marks[5 * (first_local - 4'd2) +: 5] : 5'd0;
      wire [4:0]  second_marks = (second_local >= 4'd2 && second_local <= 4'd6) ? marks[5 * (second_local - 4'd2) +: 5] : 5'd0;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [20:0] first_wide = {16'd0, first_marks} << column_base;
      wire [20:0] second_wide = {16'd0, second_marks} << column_base;
      wire [16:0] first_new = merge_old[16:0] | first_wide[18:2];
      wire [16:0] second_new = merge_old[33:17] | second_wide[18:2];
      wire [32:0] first_shifted = {8'hFF, first_new, 8'hFF} >> (column_base + 5'd4);
      wire [32:0] second_shifted = {8'hFF, second_new, 8'hFF} >> (column_base + 5'd4);
      wire [4:0]  second_index = merge_first_row + 5'd1;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [8:0]  first_local_row = merge_in_range[0] ? first_shifted[8:0] : 9'h1FF;
      wire [8:0]  second_local_row = merge_in_range[1] ? second_shifted[8:0] : 9'h1FF;

      // the option values are registered from the local map and the rows from the ranges,
      // so a decision waits two cycles after the sweep
      always @(posedge clk) begin
        if (reset) begin
          sweep_settled <= 1'b0;
          sweep_ready <= 1'b0;
        end else begin
          sweep_settled <= sweep_done & !(begin_machine | advance);
          sweep_ready <= sweep_settled & !(begin_machine | advance);
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          sweep_busy <= 1'b0;
          sweep_done <= 1'b0;
          sweep_step <= 4'd0;
          merge_valid <= 1'b0;
          row_seen <= 17'd0;
        end else begin
          merge_valid <= sweep_busy;
          if (begin_machine)
            row_seen <= 17'd0;
          if (begin_machine || advance) begin
            sweep_busy <= 1'b1;
            sweep_done <= 1'b0;
            sweep_step <= 4'd0;
          end else if (sweep_busy) begin
            if (first_in_range)
              row_seen[first_row[4:0]] <= 1'b1;
            if (second_in_range)
              row_seen[second_row[4:0]] <= 1'b1;
            sweep_step <= sweep_step + 4'd1;
            if (sweep_step == 4'd4)
              sweep_busy <= 1'b0;
          end
          if (merge_valid && merge_step == 4'd4)
            sweep_done <= 1'b1;
        end
      end

      integer     r;

      // the two rows of a sweep step always lie in different banks
      always @(posedge clk)
        if (merge_valid) begin
          if (merge_in_range[0] && !merge_first_odd)
            map_even[merge_first_row[4:1]] <= first_new;
          if (merge_in_range[0] && merge_first_odd)
            map_odd[merge_first_row[3:1]] <= first_new;
          if (merge_in_range[1] && merge_first_odd)
            map_even[second_index[4:1]] <= second_new;
          if (merge_in_range[1] && !merge_first_odd)
            map_odd[second_index[3:1]] <= second_new;
          // local rows are written under a row compare, because Yosys reads a computed
          // part-select write as a select at a negative offset, which Verilator takes as unknown
          for (r = 0; r < 9; r = r + 1)
            if (r[3:0] == first_local)
              local_map[9 * r +: 9] <= first_local_row;
            else if (r[3:0] == second_local)
              local_map[9 * r +: 9] <= second_local_row;
        end

      // observation only: the last cost of the step is registered in this cycle, by the last
      // slot or by the last engine to stop
      wire       observe_stopping = uni ? (&group_stopping) : group_stopping[m];
      wire       observe_stopped = uni ? (&group_stopped) : group_stopped[m];
      wire       observe_open = uni ? group_open[0] : group_open[m];
      wire       observe_open_now = uni ? group_open_now[0] : group_open_now[m];
      wire       observe_ended = uni ? group_ended[0] : group_ended[m];
      wire       observe_last = uni ? group_last_now[0] : group_last_now[m];
      wire [1:0] observe_pass = uni ? group_accumulate_pass[1:0] : group_accumulate_pass[2*m +: 2];
      wire       observe_final = {1'b0, observe_pass} + 3'd1 == pass_count;

      assign machine_observe[m] = (state == STATE_SEARCH) & observe_final & !observe_ended
                                & (observe_last | (observe_open_now & observe_stopping))
                                & !(observe_open & observe_stopped);

      /* verilator lint_off UNUSEDSIGNAL */
      wire [4:0] comp_column = 5'd8 + center_x - {1'b0, clamp_start(center_x)};
      /* verilator lint_on UNUSEDSIGNAL */

      assign machine_slot_valid[m] = generator_valid;
      assign machine_slot_first[m] = generator_first;
      assign machine_slot_last[m] = generator_last;
      assign machine_slot_distance[m] = generator_count == 3'd3;
      assign machine_slot_kind[2*m +: 2] = generator_kind;
      assign machine_slot_row[6*m +: 6] = generator_row;
      assign machine_slot_t0[6*m +: 6] = generator_t0;
      assign machine_slot_phase[2*m +: 2] = generator_phase;
      assign machine_slot_single[m] = generator_single;
      assign machine_slot_entry[3*m +: 3] = generator_entry;
      assign machine_slot_start[4*m +: 4] = generator_start;
      assign machine_slot_pass[2*m +: 2] = generator_pass;
      assign machine_param_load[m] = param_load;
      assign machine_param_ready[m] = param_ready;
      assign machine_param_pass[2*m +: 2] = param_pass;
      assign machine_param_kind[2*m +: 2] = param_kind;
      assign machine_skip[8*m +: 8] = skip;
      assign machine_step[2*m +: 2] = step;
      assign machine_center_x[5*m +: 5] = center_x;
      assign machine_center_y[5*m +: 5] = center_y;
      assign machine_start[4*m +: 4] = clamp_start(center_x);
      assign machine_center_cost[19*m +: 19] = center_cost;
      assign machine_idle[m] = state == STATE_IDLE;
      assign machine_comp_request[m] = state == STATE_COMP_WAIT;
      assign machine_done[m] = done_pulse;
      assign machine_release[m] = release_pulse;
      assign machine_diamond[m] = diamond_pulse;
      assign machine_result[47*m +: 47] = {result_offset, result_scale, center_cost, center_y, center_x};
      assign machine_comp_local[3*m +: 3] = comp_column[2:0];
      assign machine_comp_load[m] = load_comp;

    end
  endgenerate

  // slot pipeline of each group of engines, from address to accumulate; in a uni-predicted
  // cu group 1 repeats the slots of machine 0
  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : gen_group

      wire       source = (g == 1) & !uni;
      wire       owner = (g == 1) & bi;

      wire       address_valid = machine_slot_valid[source];
      wire       address_first = machine_slot_first[source];
      wire       address_last = machine_slot_last[source];
      wire       address_distance = machine_slot_distance[source];
      wire [1:0] address_kind = machine_slot_kind[2*source +: 2];
      wire [5:0] address_row = machine_slot_row[6*source +: 6];
      wire [5:0] address_t0 = machine_slot_t0[6*source +: 6];
      wire [1:0] address_phase = machine_slot_phase[2*source +: 2];
      wire       address_single = machine_slot_single[source];
      wire [2:0] address_entry = machine_slot_entry[3*source +: 3];
      wire [3:0] address_start = machine_slot_start[4*source +: 4];
      wire [1:0] address_pass = machine_slot_pass[2*source +: 2];

      reg        fetch_valid;
      reg        fetch_first;
      reg        fetch_last;
      reg        fetch_distance;
      reg  [1:0] fetch_kind;
      reg  [5:0] fetch_t0;
      reg  [1:0] fetch_phase;
      reg        fetch_single;
      reg  [2:0] fetch_entry;
      reg  [3:0] fetch_start;
      reg  [1:0] fetch_pass;
      reg        align_valid;
      reg        align_first;
      reg        align_last;
      reg        align_distance;
      reg  [1:0] align_kind;
      reg  [5:0] align_t0;
      reg  [1:0] align_phase;
      reg        align_single;
      reg  [2:0] align_entry;
      reg  [3:0] align_start;
      reg  [1:0] align_pass;
      reg  [3:0] track_valid;
      reg  [3:0] track_first;
      reg  [3:0] track_last;
      reg  [7:0] track_kind;
      reg  [7:0] track_pass;

      always @(posedge clk) begin
        if (reset) begin
          fetch_valid <= 1'b0;
          align_valid <= 1'b0;
          track_valid <= 4'd0;
        end else begin
          fetch_valid <= address_valid;
          align_valid <= fetch_valid;
          track_valid <= {track_valid[2:0], align_valid};
        end
      end

      always @(posedge clk) begin
        fetch_first <= address_first;
        fetch_last <= address_last;
        fetch_distance <= address_distance;
        fetch_kind <= address_kind;
        fetch_t0 <= address_t0;
        fetch_phase <= address_phase;
        fetch_single <= address_single;
        fetch_entry <= address_entry;
        fetch_start <= address_start;
        fetch_pass <= address_pass;
        align_first <= fetch_first;
        align_last <= fetch_last;
        align_distance <= fetch_distance;
        align_kind <= fetch_kind;
        align_t0 <= fetch_t0;
        align_phase <= fetch_phase;
        align_single <= fetch_single;
        align_entry <= fetch_entry;
        align_start <= fetch_start;
        align_pass <= fetch_pass;
        track_first <= {track_first[2:0], align_first};
        track_last <= {track_last[2:0], align_last};
        track_kind <= {track_kind[5:0], align_kind};
        track_pass <= {track_pass[5:0], align_pass};
      end

      // accumulate stage
      wire       accumulate_valid = track_valid[3];
      wire       accumulate_first = track_first[3];
      wire       accumulate_last = track_last[3];
      /* verilator lint_off UNUSEDSIGNAL */
      wire [1:0] accumulate_kind = track_kind[7:6];
      /* verilator lint_on UNUSEDSIGNAL */
      wire [1:0] accumulate_pass = track_pass[7:6];
      wire       accumulate_cost = accumulate_valid & !accumulate_kind[1];

      // pass end, by the last slot or by every engine stopping, reported once
      reg        last_seen;
      reg        open;
      reg        ended;
      reg  [1:0] open_pass;
      wire       stopped_all = uni ? (&group_stopped) : group_stopped[g];
      wire       finished = !ended & (last_seen | (open & stopped_all));

      always @(posedge clk) begin
        if (reset) begin
          last_seen <= 1'b0;
          open <= 1'b0;
          ended <= 1'b1;
        end else begin
          last_seen <= accumulate_cost & accumulate_last;
          if (finished) begin
            open <= 1'b0;
            ended <= 1'b1;
          end
          if (accumulate_valid && accumulate_first) begin
            open <= accumulate_cost;
            ended <= 1'b0;
          end
        end
      end

      always @(posedge clk)
        if (accumulate_valid && accumulate_first)
          open_pass <= accumulate_pass;

      // least cost of the group
      // every pair is compared at once, and the earlier engine wins a tie
      wire [GROUP-1:0]    stops = engine_stopped[GROUP*g +: GROUP];
      wire [19*GROUP-1:0] costs = engine_cost[19*GROUP*g +: 19*GROUP];
      reg  [GROUP-1:0]    wins;
      reg                 least_valid;
      reg  [18:0]         least_cost;
      reg  [1:0]          least_index;
      integer             e;
      integer             f;

      always @(*) begin
        wins = {GROUP{1'b0}};
        for (e = 0; e < GROUP; e = e + 1) begin
          wins[e] = !stops[e];
          for (f = 0; f < GROUP; f = f + 1)
            if (f < e)
              wins[e] = wins[e] & (stops[f] | (costs[19*e +: 19] < costs[19*f +: 19]));
            else if (f > e)
              wins[e] = wins[e] & (stops[f] | (costs[19*e +: 19] <= costs[19*f +: 19]));
        end
        least_valid = |wins;
        least_cost = 19'd0;
        least_index = 2'd0;
        for (e = 0; e < GROUP; e = e + 1)
          if (wins[e]) begin
            least_cost = least_cost | costs[19*e +: 19];
            least_index = least_index | e[1:0];
          end
      end

      reg        pick_event;
      reg        pick_valid;
      reg [18:0] pick_cost;
      reg [1:0]  pick_index;
      reg [1:0]  pick_pass;

      always @(posedge clk) begin
        if (reset)
          pick_event <= 1'b0;
        else
          pick_event <= finished;
      end

      always @(posedge clk)
        if (finished) begin
          pick_valid <= least_valid;
          pick_cost <= least_cost;
          pick_index <= least_index;
          pick_pass <= open_pass;
        end

      // distance terms, one engine a cycle
      reg              distance_busy;
      reg  [1:0]       distance_engine;
      reg              distance_write;
      reg  [1:0]       distance_target;
      reg  [3:0]       distance_x;
      reg  [3:0]       distance_y;
      reg  [12:0]      distance_sum;
      reg  [GROUP-1:0] write_strobe;

      /* verilator lint_off UNUSEDSIGNAL */
      wire [1:0] owner_kind = machine_param_kind[2*owner +: 2];
      /* verilator lint_on UNUSEDSIGNAL */
      wire       distance_begin = machine_param_ready[owner] & !owner_kind[1];
      wire [4:0] owner_y = machine_center_y[5*owner +: 5];
      wire [3:0] owner_start = machine_start[4*owner +: 4];
      wire [2:0] engine_local = parameter_local[3*(GROUP*g + {30'd0, distance_engine}) +: 3];
      wire [2:0] engine_dy = parameter_dy[3*(GROUP*g + {30'd0, distance_engine}) +: 3];
      wire [4:0] candidate_x = {2'b00, engine_local} + {1'b0, owner_start} - 5'd8;
      wire [4:0] candidate_y = owner_y + {{2{engine_dy[2]}}, engine_dy};

      always @(posedge clk) begin
        if (reset) begin
          distance_busy <= 1'b0;
          distance_engine <= 2'd0;
          distance_write <= 1'b0;
          write_strobe <= {GROUP{1'b0}};
        end else begin
          if (distance_begin) begin
            distance_busy <= 1'b1;
            distance_engine <= 2'd0;
          end else if (distance_busy) begin
            distance_engine <= distance_engine + 2'd1;
            if ({1'b0, distance_engine} == GROUP[2:0] - 3'd1)
              distance_busy <= 1'b0;
          end
          distance_write <= distance_busy;
          write_strobe <= {GROUP{1'b0}};
          if (distance_write)
            write_strobe[distance_target] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (distance_busy) begin
          distance_x <= magnitude(candidate_x);
          distance_y <= magnitude(candidate_y);
          distance_target <= distance_engine;
        end
        if (distance_write)
          distance_sum <= {1'b0, distance[12*distance_x +: 12]} + {1'b0, distance[12*distance_y +: 12]};
      end

      assign init_write[GROUP*g +: GROUP] = write_strobe;
      assign init_value[13*g +: 13] = distance_sum;

      assign read_valid[g] = address_valid & mask[g];
      assign read_row[6*g +: 6] = address_row;
      assign slot_valid[g] = align_valid;
      assign slot_first[g] = align_first;
      assign slot_last[g] = align_last;
      assign slot_distance[g] = align_distance;
      assign slot_kind[2*g +: 2] = align_kind;
      assign slot_row[6*g +: 6] = align_t0;
      assign slot_phase[2*g +: 2] = align_phase;
      assign slot_single[g] = align_single;
      assign slot_entry[3*g +: 3] = align_entry;
      assign slot_start[4*g +: 4] = align_start;
      assign pass_list[g] = machine_list[owner];
      assign pass_best[19*g +: 19] = machine_center_cost[19*owner +: 19];
      assign pass_early[g] = early_enable & (machine_step[2*owner +: 2] != STEP_CENTER);

      assign group_event[g] = pick_event;
      assign group_pick_valid[g] = pick_valid;
      assign group_pick_cost[19*g +: 19] = pick_cost;
      assign group_pick_index[2*g +: 2] = pick_index;
      assign group_pick_pass[2*g +: 2] = pick_pass;
      assign group_stopped[g] = &stops;
      assign group_stopping[g] = &engine_stopping[GROUP*g +: GROUP];
      assign group_open[g] = open;
      assign group_open_now[g] = open | (accumulate_cost & accumulate_first);
      assign group_ended[g] = ended;
      assign group_last_now[g] = accumulate_cost & accumulate_last;
      assign group_accumulate_pass[2*g +: 2] = accumulate_pass;

    end
  endgenerate

  // pass parameters of each engine, picked the cycle after the pass is loaded and set the
  // cycle after that, just before the pass's first slot reaches the engines' alignment stage
  reg [8*ENGINES-1:0] parameter_pick;

  genvar n;
  generate
    for (n = 0; n < ENGINES; n = n + 1) begin : gen_parameter

      wire       owner = (n >= GROUP) & bi;
      wire [3:0] engine_count = uni ? ENGINES[3:0] : GROUP[3:0];
      wire [3:0] position = (n >= GROUP && bi) ? n - GROUP : n;
      wire [1:0] owner_pass = machine_param_pass[2*owner +: 2];
      wire [1:0] owner_step = machine_step[2*owner +: 2];
      wire [7:0] owner_skip = machine_skip[8*owner +: 8];
      wire [5:0] rank = {4'd0, owner_pass} * {2'd0, engine_count} + {2'd0, position};
      wire [7:0] pick = parameter_pick[8*n +: 8];
      wire [2:0] index = onehot_index(pick);
      wire [2:0] dx = vector_dx(owner_step, index);
      wire [2:0] dy = vector_dy(owner_step, index);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [1:0] owner_kind = machine_param_kind[2*owner +: 2];
      wire [4:0] column = 5'd8 + machine_center_x[5*owner +: 5] + {{2{dx[2]}}, dx} - {1'b0, machine_start[4*owner +: 4]};
      /* verilator lint_on UNUSEDSIGNAL */

      always @(posedge clk)
        if (machine_param_load[owner])
          parameter_pick[8*n +: 8] <= (owner_kind == KIND_COMP) ? 8'd0 : rank_pick(owner_skip, rank);

      always @(posedge clk)
        if (machine_param_ready[owner]) begin
          parameter_active[n] <= |pick;
          parameter_dy[3*n +: 3] <= dy;
          parameter_local[3*n +: 3] <= column[2:0];
        end

    end
  endgenerate

  assign pass_active = parameter_active;
  assign pass_dy = parameter_dy;
  assign pass_local = parameter_local;

  // results and pulses per list
  wire list_swap = mask == 2'b10;

  assign done_valid = list_swap ? {machine_done[0], 1'b0} : machine_done;
  assign done_data0 = machine_result[46:0];
  assign done_data1 = list_swap ? machine_result[46:0] : machine_result[93:47];
  assign bank_release = list_swap ? {machine_release[0], 1'b0} : machine_release;
  assign diamond_step = list_swap ? {machine_diamond[0], 1'b0} : machine_diamond;
  assign step_cost_done = list_swap ? {machine_observe[0], 1'b0} : machine_observe;

  assign comp_start = machine_comp_load[0] | machine_comp_load[1];
  assign comp_group = machine_comp_load[1];
  assign comp_local = machine_comp_load[1] ? machine_comp_local[5:3] : machine_comp_local[2:0];

endmodule
