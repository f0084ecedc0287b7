// Regressor and receive value of the next update sample.
module chamois_regressor
  import chamois_pkg::*;
(
  input  logic                 clk,

  // history samples of the slot
  input  logic [23:0]          sample,
  input  logic [4:0]           sample_tap,
  input  logic                 sample_valid,
  input  logic                 capture,

  // receive value of the update sample
  input  logic [23:0]          rx_data,
  input  logic                 desired_load,

  output logic [TAPS*24-1:0]   regressor,   // tap t at [24t+23:24t]
  output logic [23:0]          desired
);

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (capture && sample_valid && sample_tap == 5'(t))
        regressor[24*t +: 24] <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (desired_load)
      desired <= rx_data;
  end

endmodule
