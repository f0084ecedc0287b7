// Residual-power meter: per chain, receive and cancelled power summed over each frame.
module chamois_meter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,      // clock-gate test enable

  // frame flags of the sample, valid with sample_valid
  input  logic        sample_valid,
  input  logic        sample_counted,   // the sample belongs to a frame
  input  logic        sample_first,
  input  logic        sample_last,

  // receive and cancelled sample of each chain in turn
  input  logic        stream_valid,
  input  logic [23:0] stream_sample,

  input  logic [3:0]  read_index,       // 2c for RX_POWERc, 2c+1 for CANCEL_POWERc
  output logic [31:0] read_power
);

  localparam int SUMS = 16;

  logic              counting;
  logic              first;
  logic              last;

  logic              input_valid;
  logic [23:0]       input_sample;
  logic              product_valid;
  logic [11:0]       high_high [2];     // I then Q
  logic signed [11:0] high_low [2];
  logic [11:0]       low_low [2];
  logic              square_valid;
  logic [22:0]       square [2];
  logic              power_valid;
  logic [23:0]       power;

  logic [31:0]       base;
  logic [16:0]       partial_low;       // middle stage of the adder
  logic [15:0]       partial_high;
  logic [7:0]        partial_power;
  logic [16:0]       high_total;
  logic [31:0]       sum;
  logic              sum_write;
  logic [3:0]        slot;
  logic              sums_done;
  logic              results_valid;
  logic              sum_clk;
  logic              result_clk;
  logic [31:0]       sums [SUMS-1];     // sums[0] takes the next sample
  logic [31:0]       results [SUMS];

  // FRAME FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n)
      counting <= 1'b0;
    else if (sample_valid)
      counting <= sample_counted;
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      first <= sample_first;
      last <= sample_last;
    end
  end

  // SQUARES
  // The stream arrives from the strip and is registered first. Each part is
  // split as 64 * high + low, high signed, so a square is three 6-bit products
  // and one sum.
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= stream_valid;
    input_sample <= stream_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= input_valid;
    for (int p = 0; p < 2; p++) begin
      logic signed [5:0] high;
      logic [5:0] low;
      high = input_sample[12*(1-p) + 6 +: 6];
      low = input_sample[12*(1-p) +: 6];
      high_high[p] <= 12'(high * high);
      high_low[p] <= high * $signed({1'b0, low});
      low_low[p] <= low * low;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else
      square_valid <= product_valid;
    for (int p = 0; p < 2; p++)
      square[p] <= 23'({high_high[p], 12'b0} + 24'(signed'({high_low[p], 7'b0})) + 24'(low_low[p]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      power_valid <= 1'b0;
    else
      power_valid <= square_valid;
    power <= 24'(square[0]) + 24'(square[1]);
  end

  // FRAME SUMS
  // The sixteen sums rotate once per sample through a ring of fifteen
  // registers and the adder's middle stage, so one adder serves all of them.
  // The low half is added on the way out of sums[0], the high half on the way
  // into sums[14]. A frame's first sample starts the sums from zero, and a sum
  // stops at 2^32 - 1.
  assign sum_write = power_valid && counting;
  assign base = first ? '0 : sums[0];
  assign high_total = 17'(partial_high) + 17'(partial_power) + 17'(partial_low[16]);
  assign sum = high_total[16] ? '1 : {high_total[15:0], partial_low[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      sums_done <= 1'b0;
    end else begin
      if (sum_write)
        slot <= slot + 4'd1;
      sums_done <= sum_write && slot == 4'(SUMS - 1) && last;
    end
  end

  chamois_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_write || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    partial_low <= 17'(base[15:0]) + 17'(power[15:0]);
    partial_high <= base[31:16];
    partial_power <= power[23:16];
    for (int s = 0; s < SUMS - 2; s++)
      sums[s] <= sums[s+1];
    sums[SUMS-2] <= sum;
  end

  // RESULTS
  // Reads before the first complete frame return zero.
  chamois_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sums_done || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  // After a sample's sixteenth addition the last sum is still in the middle stage.
  always_ff @(posedge result_clk) begin
    for (int s = 0; s < SUMS - 1; s++)
      results[s] <= sums[s];
    results[SUMS-1] <= sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      results_valid <= 1'b0;
    else if (sums_done)
      results_valid <= 1'b1;
  end

  // The read is registered. The register bus takes it a cycle after the index.
  always_ff @(posedge clk)
    read_power <= results_valid ? results[read_index] : '0;

endmodule
