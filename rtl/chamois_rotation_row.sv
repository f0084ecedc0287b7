// Row half of the rotation unit: gain, row rotation and gain of one real pair.
module chamois_rotation_row import chamois_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_part,       // 0: real pair, 1: imaginary pair
  input  logic                in_flush,
  input  logic                in_linear,     // flush or identity row: add digit terms
  input  logic                in_enable_re,  // terms of the real quotient
  input  logic                in_enable_im,
  input  logic [3:0]          in_forget,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [25:0]         in_control,    // row directions or late digits
  input  logic [39:0]         in_u,          // phase-rotated x_j part, before the gain
  input  logic [31:0]         in_r_own,      // R_ij part of this pair
  input  logic [31:0]         in_r_other,
  output logic                out_valid,
  output logic                out_part,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0]         out_r,
  output logic [31:0]         out_x
);

  // Stage 0 holds the gain of u and beta(R), stages 1 to 7 the row rotation
  // with the second gains in stage 7, and stage 8 is the output register.
  // In a flush the x lane starts at zero, and the 26 late terms of x - q*R
  // are spread over both lanes, one per single micro-rotation and three per
  // pair. The y lane takes the first 17, and its second gain adds the two
  // lanes.
  localparam int STAGES = CORDIC_ITERATIONS / CORDIC_ITERATIONS_PER_STAGE + 1;
  localparam int LAST = STAGES + 1;
  localparam int EARLY_DIGITS = CORDIC_ITERATIONS / CORDIC_ITERATIONS_PER_STAGE * 3 / 2;
  localparam int LATE_DIGITS = LINEAR_DIGITS - EARLY_DIGITS;
  localparam int LANE_TERMS = 3 * (STAGES - 2) + 2;
  localparam int FIRST_WEIGHT = LINEAR_FIRST_SHIFT + EARLY_DIGITS;
  localparam int HALF = CORDIC_ITERATIONS / 2;

  function automatic logic [39:0] internal(input logic [31:0] entry);
    return {{5{entry[31]}}, entry, 3'b000};
  endfunction

  function automatic logic [39:0] digit_term(input logic [31:0] entry, input int weight);
    return 40'($signed(internal(entry)) >>> weight);
  endfunction

  // Control bit of row direction i, on the bits of the late digits.
  function automatic int row_bit(input int i);
    return (i < HALF) ? i : LATE_DIGITS + i - HALF;
  endfunction

  // Late term of lane slot n, the y lane first.
  function automatic int lane_term(input bit x_lane, input int n);
    int index;
    index = x_lane ? n + LANE_TERMS : n;
    return (index < 2 * LATE_DIGITS && (x_lane || n < LANE_TERMS)) ? index : -1;
  endfunction

  // Three operands and two unit bits, one of them in the free low bit of
  // the carry-save row.
  function automatic logic [39:0] add_three(input logic [39:0] a, input logic [39:0] b,
                                            input logic [39:0] c, input logic [1:0] units);
    logic [39:0] carry;
    carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), units[0]};
    return (a ^ b ^ c) + carry + 40'(units[1]);
  endfunction

  // Term n of the late sum has weight 2^-(FIRST_WEIGHT + n/2), the real
  // quotient digit for even n and the imaginary one for odd n. A negative n
  // is no term.
  function automatic logic [39:0] late_term(input int n, input logic [31:0] own,
                                            input logic [31:0] other, input logic enable_re,
                                            input logic enable_im);
    if (n < 0) begin
      return '0;
    end
    if (n % 2 == 0) begin
      return digit_term(own, FIRST_WEIGHT + n / 2) & {40{enable_re}};
    end
    return digit_term(other, FIRST_WEIGHT + n / 2) & {40{enable_im}};
  endfunction

  function automatic logic late_negate(input int n, input logic [25:0] digits, input logic part);
    if (n < 0) begin
      return 1'b0;
    end
    if (n % 2 == 0) begin
      return digits[n / 2];
    end
    return digits[LATE_DIGITS + n / 2] ~^ part;
  endfunction

  logic [LAST:0]       valid;
  logic [LAST:0]       part;
  logic [STAGES-1:0]   flush;
  logic [STAGES-1:0]   linear;
  logic [STAGES-1:0]   enable_re;
  logic [STAGES-1:0]   enable_im;
  logic [TAG_BITS-1:0] tag [LAST+1];
  logic [25:0]         control [STAGES];
  logic [31:0]         r_own [STAGES];
  logic [31:0]         r_other [STAGES];
  logic [39:0]         lane_x [STAGES];
  logic [39:0]         lane_y [1:STAGES-1];
  logic [39:0]         u_sum;
  logic [39:0]         u_carry;
  logic [39:0]         x_sum;
  logic [39:0]         x_carry;
  logic [39:0]         y_sum;
  logic [39:0]         y_carry;

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    part <= {part[LAST-1:0], in_part};
    flush <= {flush[STAGES-2:0], in_flush};
    linear <= {linear[STAGES-2:0], in_linear};
    enable_re <= {enable_re[STAGES-2:0], in_enable_re};
    enable_im <= {enable_im[STAGES-2:0], in_enable_im};
    tag[0] <= in_tag;
    for (int s = 1; s <= LAST; s++) begin
      tag[s] <= tag[s-1];
    end
    control[0] <= in_control;
    r_own[0] <= in_r_own;
    r_other[0] <= in_r_other;
    for (int s = 1; s < STAGES; s++) begin
      control[s] <= control[s-1];
      r_own[s] <= r_own[s-1];
      r_other[s] <= r_other[s-1];
    end
  end

  // FIRST GAIN AND FORGETTING
  logic [39:0] gain_sum;
  logic [39:0] gain_carry;
  logic [39:0] forgotten;

  chamois_gain u_gain (
    .scale (~in_linear),
    .v     (in_u),
    .w     (40'd0),
    .sum   (gain_sum),
    .carry (gain_carry)
  );

  chamois_forget u_forget (
    .forget (in_forget),
    .entry  (in_r_own),
    .scaled (forgotten)
  );

  always_ff @(posedge clk) begin
    u_sum <= gain_sum;
    u_carry <= gain_carry;
    lane_x[0] <= in_flush ? 40'd0 : forgotten;
  end

  // ROW ROTATION
  // Stage 1 takes u in carry-save form and stage 7 ends in the second gains,
  // so both run one micro-rotation.
  for (genvar v = 1; v <= STAGES; v++) begin : row
    localparam bit SINGLE = v == 1 || v == STAGES;
    localparam int TERMS = SINGLE ? 1 : 3;
    localparam int STEPS = SINGLE ? 1 : 2;
    localparam int FIRST = (v == 1) ? 0 : 2 * v - 3;
    localparam int FIRST_SLOT = (v == 1) ? 0 : 3 * v - 5;
    logic [TERMS-1:0][39:0] x_term;
    logic [TERMS-1:0][39:0] y_term;
    logic [TERMS-1:0]       x_negate;
    logic [TERMS-1:0]       y_negate;
    logic [STEPS-1:0]       direction;

    for (genvar t = 0; t < TERMS; t++) begin : term
      localparam int Y_TERM = lane_term(1'b0, FIRST_SLOT + t);
      localparam int X_TERM = lane_term(1'b1, FIRST_SLOT + t);

      assign y_term[t] = late_term(Y_TERM, r_own[v-1], r_other[v-1], enable_re[v-1],
                                   enable_im[v-1]);
      assign x_term[t] = late_term(X_TERM, r_own[v-1], r_other[v-1], enable_re[v-1],
                                   enable_im[v-1]);
      assign y_negate[t] = late_negate(Y_TERM, control[v-1], part[v-1]);
      assign x_negate[t] = late_negate(X_TERM, control[v-1], part[v-1]);
    end
    for (genvar t = 0; t < STEPS; t++) begin : step
      assign direction[t] = control[v-1][row_bit(FIRST + t)];
    end

    if (v == 1) begin : sum
      logic [39:0] x_end;
      logic [39:0] y_end;

      // x = b - s0*u and y = u + s0*b, u in carry-save form
      assign x_end = add_three(
          lane_x[0],
          linear[0] ? x_term[0] ^ {40{x_negate[0]}} : u_sum ^ {40{direction[0]}},
          linear[0] ? 40'd0 : u_carry ^ {40{direction[0]}},
          {~linear[0] & direction[0], linear[0] ? x_negate[0] : direction[0]});

      assign y_end = add_three(
          u_sum,
          u_carry,
          linear[0] ? y_term[0] ^ {40{y_negate[0]}} : lane_x[0] ^ {40{~direction[0]}},
          {1'b0, linear[0] ? y_negate[0] : ~direction[0]});

      always_ff @(posedge clk) begin
        lane_x[v] <= x_end;
        lane_y[v] <= y_end;
      end
    end else if (v < STAGES) begin : pair
      logic [39:0] x_end;
      logic [39:0] y_end;

      chamois_cordic_pair #(.SHIFT(FIRST)) u_pair (
        .linear    (linear[v-1]),
        .direction (direction),
        .x_negate  (x_negate),
        .y_negate  (y_negate),
        .x_term    (x_term),
        .y_term    (y_term),
        .x_in      (lane_x[v-1]),
        .y_in      (lane_y[v-1]),
        .x_out     (x_end),
        .y_out     (y_end)
      );

      always_ff @(posedge clk) begin
        lane_x[v] <= x_end;
        lane_y[v] <= y_end;
      end
    end else begin : gain
      logic [39:0] x_end;
      logic [39:0] y_end;
      logic [39:0] x_sum_next;
      logic [39:0] x_carry_next;
      logic [39:0] y_sum_next;
      logic [39:0] y_carry_next;

      chamois_cordic_step #(.SHIFT(FIRST)) u_step (
        .linear    (linear[v-1]),
        .direction (direction[0]),
        .x_negate  (x_negate[0]),
        .y_negate  (y_negate[0]),
        .x_term    (x_term[0]),
        .y_term    (y_term[0]),
        .x_in      (lane_x[v-1]),
        .y_in      (lane_y[v-1]),
        .x_out     (x_end),
        .y_out     (y_end)
      );

      // In a flush the x lane result is R_ij itself, restored by the gain in
      // pass mode, and the y lane adds both partial sums.
      chamois_gain #(.ROUND(1'b1)) u_gain_x (
        .scale (~linear[v-1]),
        .v     (flush[v-1] ? internal(r_own[v-1]) : x_end),
        .w     (40'd0),
        .sum   (x_sum_next),
        .carry (x_carry_next)
      );

      chamois_gain #(.ROUND(1'b1)) u_gain_y (
        .scale (~linear[v-1]),
        .v     (y_end),
        .w     (flush[v-1] ? x_end : 40'd0),
        .sum   (y_sum_next),
        .carry (y_carry_next)
      );

      always_ff @(posedge clk) begin
        x_sum <= x_sum_next;
        x_carry <= x_carry_next;
        y_sum <= y_sum_next;
        y_carry <= y_carry_next;
      end
    end
  end

  // ROUNDING AND OUTPUT
  logic [31:0] r_entry;
  logic [31:0] x_entry;

  chamois_entry_round u_round_r (
    .sum   (x_sum),
    .carry (x_carry),
    .entry (r_entry)
  );

  chamois_entry_round u_round_x (
    .sum   (y_sum),
    .carry (y_carry),
    .entry (x_entry)
  );

  always_ff @(posedge clk) begin
    out_r <= r_entry;
    out_x <= x_entry;
  end

  assign out_valid = valid[LAST];
  assign out_part = part[LAST];
  assign out_tag = tag[LAST];

endmodule
