// Clock mux of library cells, so that constraints can name its select pin.
module chamois_clock_mux (
  input  logic clk0,     // select low
  input  logic clk1,     // select high
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The library has no 2:1 mux cell, so the mux is an AO22 with its own inverter.
  INVx1_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (clk1),
    .B1 (select_n),
    .B2 (clk0),
    .Y  (clk_out)
  );

endmodule
