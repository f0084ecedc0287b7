// Clock gate of the ASAP7 library, which read_liberty leaves out: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable;

endmodule
