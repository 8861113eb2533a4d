// The kit's clock gate in the LVT flavour for the gate-level simulations of the final netlist
// (scan shift, power activity): the same function as the RVT model in tb/models, which the
// Liberty does not give. The ECO's threshold swaps of clock-tree cells can put a clock gate on
// this flavour (release 1.2: one gate on LVT).
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
