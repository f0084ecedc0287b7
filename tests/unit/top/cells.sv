// Behavioural stand-ins of the three library cells, for lint and Verilator.
// verilator lint_off DECLFILENAME
// verilator lint_off MULTITOP
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open;
  always_latch
    if (!CLK)
      open = ENA || SE;
  assign GCLK = CLK && open;
endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = !A;
endmodule
