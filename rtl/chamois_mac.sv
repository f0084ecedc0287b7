// Complex multiply-accumulate of the replica and the cancelling subtraction.
module chamois_mac
  import chamois_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // history samples
  input  logic [23:0] sample,
  input  logic [4:0]  sample_tap,
  input  logic        sample_valid,

  // weight memories, read data the cycle after the access
  input  logic [45:0] weight0_rdata,
  input  logic [45:0] weight1_rdata,
  input  logic        weight_return,
  input  logic        weight_return_bank,
  output logic [45:0] weight,

  // cancellation
  input  logic        replica_valid,
  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  output logic [23:0] cancel_data,
  output logic        cancel_valid
);

  localparam int PRODUCT_BITS = 36;    // sI*wI - sQ*wQ fits with a bit to spare
  localparam int DIGITS = SAMPLE_BITS / 2;
  localparam logic [MAC_BITS-1:0] ROUNDING = MAC_BITS'(1) << (WEIGHT_FRACTION - 1);

  typedef logic [PRODUCT_BITS-1:0] product_t;

  // Partial products of one 12 x 23 product, modulo 2^36, with the sample
  // Booth recoded in radix 4, row j at [36j+35:36j]. Negate turns every
  // digit round to give -s*w. The +1 of a negative digit j goes into the
  // empty low bits of row j+1, and that of the top digit is returned in the
  // top bit.
  function automatic logic [DIGITS*PRODUCT_BITS:0] booth_rows(
    input logic [SAMPLE_BITS-1:0] multiplier,
    input logic [WEIGHT_BITS-1:0] multiplicand,
    input logic                   negate
  );
    logic [DIGITS*PRODUCT_BITS-1:0] rows;
    product_t    single;
    product_t    magnitude;
    logic [SAMPLE_BITS:0] bits;
    logic [2:0]  group;
    logic        minus;
    logic        minus_below;

    single = PRODUCT_BITS'(signed'(multiplicand));
    bits = {multiplier, 1'b0};
    minus_below = 1'b0;
    for (int j = 0; j < DIGITS; j++) begin
      group = bits[2*j +: 3];
      minus = group[2] ^ negate;
      if (group[1] ^ group[0])
        magnitude = single;
      else if (group == 3'b011 || group == 3'b100)
        magnitude = single << 1;
      else
        magnitude = '0;
      rows[PRODUCT_BITS*j +: PRODUCT_BITS] = ((minus ? ~magnitude : magnitude) << (2 * j))
                                             | ((product_t'(minus_below) << (2 * j)) >> 2);
      minus_below = minus;
    end
    return {minus_below, rows};
  endfunction

  function automatic logic [2*PRODUCT_BITS-1:0] compress(input product_t a, input product_t b,
                                                         input product_t c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Sum and carry of two products: 13 rows to 2 in five carry-save levels.
  function automatic logic [2*PRODUCT_BITS-1:0] product_pair(
    input logic [SAMPLE_BITS-1:0] first_sample,
    input logic [WEIGHT_BITS-1:0] first_weight,
    input logic [SAMPLE_BITS-1:0] second_sample,
    input logic [WEIGHT_BITS-1:0] second_weight,
    input logic                   negate_second
  );
    logic [DIGITS*PRODUCT_BITS:0] first_rows;
    logic [DIGITS*PRODUCT_BITS:0] second_rows;
    logic [2*DIGITS*PRODUCT_BITS-1:0] rows;
    product_t tops;
    logic [9*PRODUCT_BITS-1:0] level1;
    logic [6*PRODUCT_BITS-1:0] level2;
    logic [4*PRODUCT_BITS-1:0] level3;
    logic [3*PRODUCT_BITS-1:0] level4;

    first_rows = booth_rows(first_sample, first_weight, 1'b0);
    second_rows = booth_rows(second_sample, second_weight, negate_second);
    tops = product_t'({first_rows[DIGITS*PRODUCT_BITS] & second_rows[DIGITS*PRODUCT_BITS],
                       first_rows[DIGITS*PRODUCT_BITS] ^ second_rows[DIGITS*PRODUCT_BITS]})
           << (2 * DIGITS - 2);
    rows = {second_rows[DIGITS*PRODUCT_BITS-1:0], first_rows[DIGITS*PRODUCT_BITS-1:0]};

    for (int g = 0; g < 4; g++)
      level1[2*PRODUCT_BITS*g +: 2*PRODUCT_BITS] = compress(rows[PRODUCT_BITS*(3*g) +: PRODUCT_BITS],
                                                            rows[PRODUCT_BITS*(3*g+1) +: PRODUCT_BITS],
                                                            rows[PRODUCT_BITS*(3*g+2) +: PRODUCT_BITS]);
    level1[8*PRODUCT_BITS +: PRODUCT_BITS] = tops;
    for (int g = 0; g < 3; g++)
      level2[2*PRODUCT_BITS*g +: 2*PRODUCT_BITS] = compress(level1[PRODUCT_BITS*(3*g) +: PRODUCT_BITS],
                                                            level1[PRODUCT_BITS*(3*g+1) +: PRODUCT_BITS],
                                                            level1[PRODUCT_BITS*(3*g+2) +: PRODUCT_BITS]);
    for (int g = 0; g < 2; g++)
      level3[2*PRODUCT_BITS*g +: 2*PRODUCT_BITS] = compress(level2[PRODUCT_BITS*(3*g) +: PRODUCT_BITS],
                                                            level2[PRODUCT_BITS*(3*g+1) +: PRODUCT_BITS],
                                                            level2[PRODUCT_BITS*(3*g+2) +: PRODUCT_BITS]);
    level4 = {level3[3*PRODUCT_BITS +: PRODUCT_BITS],
              compress(level3[0 +: PRODUCT_BITS], level3[PRODUCT_BITS +: PRODUCT_BITS],
                       level3[2*PRODUCT_BITS +: PRODUCT_BITS])};
    return compress(level4[0 +: PRODUCT_BITS], level4[PRODUCT_BITS +: PRODUCT_BITS],
                    level4[2*PRODUCT_BITS +: PRODUCT_BITS]);
  endfunction

  // Difference of a receive value and a replica, saturated to 12 bits. A
  // replica outside 13 bits saturates the difference either way, so it is
  // clamped first to keep the subtraction short.
  function automatic logic [SAMPLE_BITS-1:0] cancel_value(input logic [SAMPLE_BITS-1:0] rx,
                                                           input logic [19:0] replica_full,
                                                           input logic use_replica);
    logic [12:0] replica;
    logic [13:0] difference;
    if (!use_replica)
      replica = '0;
    else if (replica_full[19:12] == '0 || replica_full[19:12] == '1)
      replica = replica_full[12:0];
    else
      replica = {replica_full[19], {12{~replica_full[19]}}};
    difference = 14'(signed'(rx)) - 14'(signed'(replica));
    if (difference[13:11] == '0 || difference[13:11] == '1)
      return difference[11:0];
    return {difference[13], {11{~difference[13]}}};
  endfunction

  logic [45:0]        weight_data;
  logic [11:0]        sample_i;
  logic [11:0]        sample_q;
  logic [22:0]        weight_i;
  logic [22:0]        weight_q;

  logic               products_valid;
  logic               products_first;
  logic [2*PRODUCT_BITS-1:0] products_real;   // sI*wI - sQ*wQ as sum and carry
  logic [2*PRODUCT_BITS-1:0] products_imag;   // sI*wQ + sQ*wI as sum and carry

  logic               sum_valid;
  product_t           sum_real;
  product_t           sum_imag;

  logic [MAC_BITS-1:0] acc_real;
  logic [MAC_BITS-1:0] acc_imag;

  // WEIGHT REGISTER
  assign weight_data = weight_return_bank ? weight1_rdata : weight0_rdata;

  always_ff @(posedge clk) begin
    if (weight_return)
      weight <= weight_data;
  end

  // PRODUCTS
  assign sample_i = sample[23:12];
  assign sample_q = sample[11:0];
  assign weight_i = weight[45:23];
  assign weight_q = weight[22:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      products_valid <= 1'b0;
    else
      products_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    products_first <= sample_tap == '0;
    products_real <= product_pair(sample_i, weight_i, sample_q, weight_q, 1'b1);
    products_imag <= product_pair(sample_i, weight_q, sample_q, weight_i, 1'b0);
  end

  // PRODUCT SUMS
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= products_valid;
  end

  always_ff @(posedge clk) begin
    sum_real <= products_real[PRODUCT_BITS +: PRODUCT_BITS] + products_real[0 +: PRODUCT_BITS];
    sum_imag <= products_imag[PRODUCT_BITS +: PRODUCT_BITS] + products_imag[0 +: PRODUCT_BITS];
  end

  // ACCUMULATOR
  // The accumulator is loaded with the rounding constant while the first
  // tap's products are summed, so acc >>> 20 is the replica and no select
  // sits in front of the adder.
  always_ff @(posedge clk) begin
    if (products_valid && products_first) begin
      acc_real <= ROUNDING;
      acc_imag <= ROUNDING;
    end else if (sum_valid) begin
      acc_real <= acc_real + MAC_BITS'(signed'(sum_real));
      acc_imag <= acc_imag + MAC_BITS'(signed'(sum_imag));
    end
  end

  // CANCELLATION
  always_ff @(posedge clk) begin
    if (!rst_n)
      cancel_valid <= 1'b0;
    else
      cancel_valid <= rx_valid;
  end

  always_ff @(posedge clk) begin
    cancel_data <= {cancel_value(rx_data[23:12], acc_real[MAC_BITS-1:WEIGHT_FRACTION], replica_valid),
                    cancel_value(rx_data[11:0], acc_imag[MAC_BITS-1:WEIGHT_FRACTION], replica_valid)};
  end

endmodule
