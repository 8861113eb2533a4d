`timescale 1ns/1ps

module sram_duty_tb;

  localparam MACROS = 9;

  tmr_tb u_bench ();

  wire clk = u_bench.clk;
  wire [MACROS-1:0] ce;
  wire [MACROS-1:0] we;
  wire [63:0] gated_edges [0:MACROS-1];
  string names [0:MACROS-1];
  string places [0:MACROS-1];

  // window SRAM m is list m / 4, bank (m / 2) % 2, half m % 2, as the store indexes them
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : gen_window
      longint edges = 0;

      assign ce[m] = u_bench.dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.ce;
      assign we[m] = u_bench.dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.we;
      assign gated_edges[m] = edges;

      always @(posedge u_bench.dut.u_window_store.gen_list[m / 4].gen_bank[(m / 2) % 2].gen_half[m % 2].u_sram.u_macro.clk)
        edges <= edges + 1;

      initial begin
        names[m] = $sformatf("u_window_store.gen_list[%0d].gen_bank[%0d].gen_half[%0d].u_sram", m / 4, (m / 2) % 2, m % 2);
        places[m] = $sformatf("list %0d bank %0d half %0d", m / 4, (m / 2) % 2, m % 2);
      end
    end
  endgenerate

  longint template_edges = 0;

  assign ce[8] = u_bench.dut.u_template_queue.u_template_memory.ce;
  assign we[8] = u_bench.dut.u_template_queue.u_template_memory.we;
  assign gated_edges[8] = template_edges;

  always @(posedge u_bench.dut.u_template_queue.u_template_memory.u_macro.clk)
    template_edges <= template_edges + 1;

  initial begin
    names[8] = "u_template_queue.u_template_memory";
    places[8] = "template";
  end

  // counts over the run, and at the edges that open and close the measured span
  longint cycles = 0;
  longint ce_cycles [0:MACROS-1];
  longint write_cycles [0:MACROS-1];
  longint span_start = -1;
  longint span_end = -1;
  longint start_ce [0:MACROS-1];
  longint start_writes [0:MACROS-1];
  longint end_ce [0:MACROS-1];
  longint end_writes [0:MACROS-1];

  initial begin : clear
    integer i;
    for (i = 0; i < MACROS; i = i + 1) begin
      ce_cycles[i] = 0;
      write_cycles[i] = 0;
      start_ce[i] = 0;
      start_writes[i] = 0;
      end_ce[i] = 0;
      end_writes[i] = 0;
    end
  end

  // the span runs from the edge that accepts the first command up to the edge that accepts the
  // last result, that one left out, so that it has the bench's own count of cycles
  always @(posedge clk) begin : count
    integer i;
    if (span_start < 0 && u_bench.cmd_valid && u_bench.cmd_ready) begin
      span_start = cycles;
      for (i = 0; i < MACROS; i = i + 1) begin
        start_ce[i] = ce_cycles[i];
        start_writes[i] = write_cycles[i];
      end
    end
    if (u_bench.res_valid && u_bench.res_ready) begin
      span_end = cycles;
      for (i = 0; i < MACROS; i = i + 1) begin
        end_ce[i] = ce_cycles[i];
        end_writes[i] = write_cycles[i];
      end
    end
    for (i = 0; i < MACROS; i = i + 1) begin
      if (ce[i])
        ce_cycles[i] = ce_cycles[i] + 1;
      if (ce[i] && we[i])
        write_cycles[i] = write_cycles[i] + 1;
    end
    cycles = cycles + 1;
  end

  final begin : summary
    integer i;
    longint span;
    longint span_ce;
    longint span_writes;
    integer faults;
    faults = 0;
    span = span_end - span_start;
    $display("SRAMDUTY run: %0d clk cycles at %0.3f ns, measured span %0d cycles (bench: %0d)", cycles, u_bench.period_ns, span,
             u_bench.last_result_cycle - u_bench.first_command_cycle);
    for (i = 0; i < MACROS; i = i + 1) begin
      span_ce = end_ce[i] - start_ce[i];
      span_writes = end_writes[i] - start_writes[i];
      $display("SRAMDUTY %s (%s): run %0d cycles, ce %0d (%0.4f), writes %0d, reads %0d, gated clock edges %0d; span %0d cycles, ce %0d (%0.4f), writes %0d, reads %0d",
               names[i], places[i], cycles, ce_cycles[i], 1.0 * ce_cycles[i] / cycles, write_cycles[i],
               ce_cycles[i] - write_cycles[i], gated_edges[i], span, span_ce, span > 0 ? 1.0 * span_ce / span : 0.0, span_writes,
               span_ce - span_writes);
      if (gated_edges[i] != ce_cycles[i]) begin
        faults = faults + 1;
        $display("SRAMDUTY error: %s had %0d clock edges through its gate and %0d cycles with ce", names[i], gated_edges[i],
                 ce_cycles[i]);
      end
    end
    if (span_start < 0 || span_end <= span_start || span != u_bench.last_result_cycle - u_bench.first_command_cycle) begin
      faults = faults + 1;
      $display("SRAMDUTY error: measured span %0d to %0d does not match the bench's", span_start, span_end);
    end
    if (faults == 0)
      $display("SRAMDUTY counted %0d SRAMs", MACROS);
    else
      $display("SRAMDUTY FAIL %0d count errors", faults);
  end

endmodule
