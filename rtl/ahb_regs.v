module ahb_regs (
  input          hclk,
  input          hresetn,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  // NONSEQ and SEQ are served alike, and bits 31:28 and 15:12 of a write are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,
  output         cfg_valid,
  output [108:0] cfg_data,
  input          cfg_busy,
  input          core_needs_cfg,
  input          stat_valid,
  input  [97:0]  stat_data
);

  localparam [31:0]  IDENTIFIER = 32'h544D5201;
  localparam [107:0] DIST_RESET = {12'd32, 12'd28, 12'd24, 12'd20, 12'd16, 12'd12, 12'd8, 12'd4, 12'd0};

  // word addresses
  localparam [9:0] ADDRESS_ID = 10'h000;
  localparam [9:0] ADDRESS_CTRL = 10'h001;
  localparam [9:0] ADDRESS_COMMIT = 10'h002;
  localparam [9:0] ADDRESS_STATUS = 10'h003;
  localparam [9:0] ADDRESS_FRAMING = 10'h004;
  localparam [9:0] ADDRESS_DIST01 = 10'h008;
  localparam [9:0] ADDRESS_DIST23 = 10'h009;
  localparam [9:0] ADDRESS_DIST45 = 10'h00A;
  localparam [9:0] ADDRESS_DIST67 = 10'h00B;
  localparam [9:0] ADDRESS_DIST8 = 10'h00C;
  localparam [9:0] ADDRESS_CU_COUNT = 10'h010;
  localparam [9:0] ADDRESS_STEP_COUNT = 10'h011;

  reg          readyout;
  reg          response;
  reg [31:0]   read_data;
  reg          write_ctrl;
  reg          write_commit;
  reg [4:0]    write_dist;
  reg          ctrl_staged;
  reg [107:0]  dist_staged;
  reg          ctrl_committed;
  reg [107:0]  dist_committed;
  reg          unsent;
  reg          in_flight;
  reg          current;
  reg          pending;
  reg          send;
  reg          shown;
  reg [31:0]   read_value;

  // address phase
  wire [9:0] word = ahb_haddr[11:2];
  wire transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire bad = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  wire access = transfer & !bad;
  wire write_access = access & ahb_hwrite;
  wire read_access = access & !ahb_hwrite;

  // two-cycle error response, otherwise zero wait states
  always @(posedge hclk) begin
    if (!hresetn) begin
      readyout <= 1'b1;
      response <= 1'b0;
    end else if (transfer && bad) begin
      readyout <= 1'b0;
      response <= 1'b1;
    end else begin
      readyout <= 1'b1;
      response <= !readyout;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_commit <= 1'b0;
      write_dist <= 5'd0;
    end else begin
      write_ctrl <= write_access & (word == ADDRESS_CTRL);
      write_commit <= write_access & (word == ADDRESS_COMMIT);
      write_dist[0] <= write_access & (word == ADDRESS_DIST01);
      write_dist[1] <= write_access & (word == ADDRESS_DIST23);
      write_dist[2] <= write_access & (word == ADDRESS_DIST45);
      write_dist[3] <= write_access & (word == ADDRESS_DIST67);
      write_dist[4] <= write_access & (word == ADDRESS_DIST8);
    end
  end

  // data phase writes to the staged copy
  wire         ctrl_next = write_ctrl ? ahb_hwdata[0] : ctrl_staged;
  wire [107:0] dist_next;
  assign dist_next[23:0] = write_dist[0] ? {ahb_hwdata[27:16], ahb_hwdata[11:0]} : dist_staged[23:0];
  assign dist_next[47:24] = write_dist[1] ? {ahb_hwdata[27:16], ahb_hwdata[11:0]} : dist_staged[47:24];
  assign dist_next[71:48] = write_dist[2] ? {ahb_hwdata[27:16], ahb_hwdata[11:0]} : dist_staged[71:48];
  assign dist_next[95:72] = write_dist[3] ? {ahb_hwdata[27:16], ahb_hwdata[11:0]} : dist_staged[95:72];
  assign dist_next[107:96] = write_dist[4] ? ahb_hwdata[11:0] : dist_staged[107:96];

  // commit and send of the committed copy
  wire commit = write_commit & ahb_hwdata[0];
  wire send_start = send & !cfg_busy;
  wire send_end = in_flight & !cfg_busy;
  wire unsent_next = commit | (unsent & !send_start);
  // a send that ends while the core still asks was dropped by a core reset, so pending stays
  wire pending_next = commit | (pending & !(send_end & current & !core_needs_cfg));

  always @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_staged <= 1'b1;
      dist_staged <= DIST_RESET;
      ctrl_committed <= 1'b1;
      dist_committed <= DIST_RESET;
    end else begin
      ctrl_staged <= ctrl_next;
      dist_staged <= dist_next;
      if (commit) begin
        ctrl_committed <= ctrl_staged;
        dist_committed <= dist_staged;
      end
    end
  end

  // a send is current when no commit came after its start
  always @(posedge hclk) begin
    if (!hresetn) begin
      unsent <= 1'b0;
      in_flight <= 1'b0;
      current <= 1'b0;
      pending <= 1'b0;
      send <= 1'b0;
    end else begin
      unsent <= unsent_next;
      in_flight <= send_start | (in_flight & cfg_busy);
      if (send_start)
        current <= !commit;
      else if (commit)
        current <= 1'b0;
      pending <= pending_next;
      send <= unsent_next | core_needs_cfg;
    end
  end

  assign cfg_valid = send;
  assign cfg_data = {ctrl_committed, dist_committed};

  // status snapshot, zero until the first copy after reset
  always @(posedge hclk) begin
    if (!hresetn)
      shown <= 1'b0;
    else if (stat_valid)
      shown <= 1'b1;
  end

  wire [97:0] status_view = stat_data & {98{shown | stat_valid}};

  // read data for the next data phase, including a write in the current one
  always @(*) begin
    case (word)
      ADDRESS_ID:         read_value = IDENTIFIER;
      ADDRESS_CTRL:       read_value = {31'd0, ctrl_next};
      ADDRESS_COMMIT:     read_value = {31'd0, pending_next};
      ADDRESS_STATUS:     read_value = {29'd0, status_view[96], pending_next, status_view[97]};
      ADDRESS_FRAMING:    read_value = status_view[95:64];
      ADDRESS_DIST01:     read_value = {4'd0, dist_next[23:12], 4'd0, dist_next[11:0]};
      ADDRESS_DIST23:     read_value = {4'd0, dist_next[47:36], 4'd0, dist_next[35:24]};
      ADDRESS_DIST45:     read_value = {4'd0, dist_next[71:60], 4'd0, dist_next[59:48]};
      ADDRESS_DIST67:     read_value = {4'd0, dist_next[95:84], 4'd0, dist_next[83:72]};
      ADDRESS_DIST8:      read_value = {20'd0, dist_next[107:96]};
      ADDRESS_CU_COUNT:   read_value = status_view[63:32];
      ADDRESS_STEP_COUNT: read_value = status_view[31:0];
      default:            read_value = 32'd0;
    endcase
  end

  always @(posedge hclk) begin
    if (!hresetn)
      read_data <= 32'd0;
    else if (read_access)
      read_data <= read_value;
    else
      read_data <= 32'd0;
  end

  assign ahb_hreadyout = readyout;
  assign ahb_hresp = response;
  assign ahb_hrdata = read_data;

endmodule
