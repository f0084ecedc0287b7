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
  localparam logic [MAC_BITS-1:0] ROUNDING = MAC_BITS'(1) << (WEIGHT_FRACTION - 1);

  typedef logic [PRODUCT_BITS-1:0] product_t;

  // Sum and carry of one 12 x 23 product, modulo 2^36. The sample is Booth
  // recoded in radix 4, and negate turns every digit round to give -s*w.
  function automatic logic [2*PRODUCT_BITS-1:0] product_carry_save(
    input logic [SAMPLE_BITS-1:0] multiplier,
    input logic [WEIGHT_BITS-1:0] multiplicand,
    input logic                   negate
  );
    product_t   rows [7];
    product_t   single;
    product_t   double;
    product_t   magnitude;
    product_t   correction;
    logic [SAMPLE_BITS:0] bits;
    logic [2:0] group;
    logic       minus;
    product_t   sum [4];
    product_t   carry [4];

    single = PRODUCT_BITS'(signed'(multiplicand));
    double = single << 1;
    bits = {multiplier, 1'b0};
    correction = '0;
    for (int j = 0; j < 6; j++) begin
      group = bits[2*j +: 3];
      minus = group[2] ^ negate;
      if (group[1] ^ group[0])
        magnitude = single;
      else if (group == 3'b011 || group == 3'b100)
        magnitude = double;
      else
        magnitude = '0;
      rows[j] = (minus ? ~magnitude : magnitude) << (2 * j);
      correction[2*j] = minus;
    end
    rows[6] = correction;

    // 7 rows to 2 in four levels
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum[1] = rows[3] ^ rows[4] ^ rows[5];
    carry[1] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3] = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = ((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1;
    return {sum[3] ^ carry[3] ^ rows[6],
            ((sum[3] & carry[3]) | (sum[3] & rows[6]) | (carry[3] & rows[6])) << 1};
  endfunction

  // Sum of four words through one carry-save level pair and one adder.
  function automatic product_t add_four(input product_t a, input product_t b,
                                        input product_t c, input product_t d);
    product_t sum;
    product_t carry;
    product_t sum2;
    product_t carry2;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    sum2 = sum ^ carry ^ d;
    carry2 = ((sum & carry) | (sum & d) | (carry & d)) << 1;
    return sum2 + carry2;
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
  logic [2*PRODUCT_BITS-1:0] real_plus;    // sI * wI
  logic [2*PRODUCT_BITS-1:0] real_minus;   // -sQ * wQ
  logic [2*PRODUCT_BITS-1:0] imag_first;   // sI * wQ
  logic [2*PRODUCT_BITS-1:0] imag_second;  // sQ * wI

  logic               sum_valid;
  logic               sum_first;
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
    real_plus <= product_carry_save(sample_i, weight_i, 1'b0);
    real_minus <= product_carry_save(sample_q, weight_q, 1'b1);
    imag_first <= product_carry_save(sample_i, weight_q, 1'b0);
    imag_second <= product_carry_save(sample_q, weight_i, 1'b0);
  end

  // PRODUCT SUMS
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= products_valid;
  end

  always_ff @(posedge clk) begin
    sum_first <= products_first;
    sum_real <= add_four(real_plus[PRODUCT_BITS +: PRODUCT_BITS], real_plus[0 +: PRODUCT_BITS],
                         real_minus[PRODUCT_BITS +: PRODUCT_BITS], real_minus[0 +: PRODUCT_BITS]);
    sum_imag <= add_four(imag_first[PRODUCT_BITS +: PRODUCT_BITS], imag_first[0 +: PRODUCT_BITS],
                         imag_second[PRODUCT_BITS +: PRODUCT_BITS], imag_second[0 +: PRODUCT_BITS]);
  end

  // ACCUMULATOR
  // The rounding constant is the start value, so acc >>> 20 is the replica.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_real <= (sum_first ? ROUNDING : acc_real) + MAC_BITS'(signed'(sum_real));
      acc_imag <= (sum_first ? ROUNDING : acc_imag) + MAC_BITS'(signed'(sum_imag));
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
