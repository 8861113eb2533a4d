module power_tb;

  tmr_tb bench ();

  // toggle counts of every pin of the netlist, over the whole run
  string activity;

  initial begin
    if (!$value$plusargs("activity=%s", activity))
      activity = "workload.saif";
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

endmodule
