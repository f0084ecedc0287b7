// Boundary cell: phase and real vectoring for updates, division for flushes.
module chamois_boundary import chamois_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_linear,
  input  logic [3:0]          in_forget,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [31:0]         in_diag,
  input  logic [63:0]         in_x,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0]         out_diag,
  output rotation_t           out_rotation
);

  // Stage 0 is the input register, stages 1 to 6 run the phase vectoring,
  // stage 7 the first gain, stages 8 to 14 the real vectoring and the second
  // gain, and stage 15 is the output register.
  localparam int PHASE_STAGES = CORDIC_ITERATIONS / CORDIC_ITERATIONS_PER_STAGE;
  localparam int GAIN_STAGE = PHASE_STAGES + 1;
  localparam int ROW_STAGES = PHASE_STAGES + 1;
  localparam int ROOT_STAGE = GAIN_STAGE + ROW_STAGES;
  localparam int LAST = ROOT_STAGE + 1;
  localparam int ROW_DIGITS = LINEAR_DIGITS - CORDIC_ITERATIONS;
  localparam int HIGH = LINEAR_DIGITS;
  localparam int BITS = 2 * LINEAR_DIGITS;

  function automatic logic [39:0] internal(input logic [31:0] entry);
    return {{5{entry[31]}}, entry, 3'b000};
  endfunction

  function automatic logic [39:0] digit_term(input logic [39:0] value, input int weight);
    if (weight < 0) begin
      return value << (-weight);
    end
    return 40'($signed(value) >>> weight);
  endfunction

  // Three operands and two unit bits, one of them in the free low bit of
  // the carry-save row.
  function automatic logic [39:0] add_three(input logic [39:0] a, input logic [39:0] b,
                                            input logic [39:0] c, input logic [1:0] units);
    logic [39:0] carry;
    carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), units[0]};
    return (a ^ b ^ c) + carry + 40'(units[1]);
  endfunction

  // The directions of both vectorings and the digits of both divisions share
  // one field. The low half holds the phase directions or the real digits,
  // the high half the row directions or the imaginary digits.
  logic [LAST:0]       valid;
  logic [ROOT_STAGE:0] flush;
  logic [TAG_BITS-1:0] tag [LAST+1];
  logic [3:0]          forget [GAIN_STAGE];
  logic [31:0]         diag [ROOT_STAGE+1];   // R_ii, then to_entry(beta) or the divisor
  logic [31:0]         x_re;
  logic [31:0]         x_im;
  logic [39:0]         phase_x [1:PHASE_STAGES];
  logic [39:0]         phase_y [1:PHASE_STAGES];
  logic [39:0]         row_x [GAIN_STAGE:ROOT_STAGE-1];
  logic [39:0]         row_y [GAIN_STAGE+1:ROOT_STAGE-1];
  logic [BITS-1:0]     bits [1:ROOT_STAGE];
  logic [1:0]          quadrant [1:ROOT_STAGE];
  logic [ROOT_STAGE:1] zero_re;
  logic [ROOT_STAGE:1] zero_im;
  logic [ROOT_STAGE:1] low_diag;
  logic [39:0]         magnitude_sum;
  logic [39:0]         magnitude_carry;
  logic [39:0]         root_sum;
  logic [39:0]         root_carry;

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    flush <= {flush[ROOT_STAGE-1:0], in_linear};
    tag[0] <= in_tag;
    for (int s = 1; s <= LAST; s++) begin
      tag[s] <= tag[s-1];
    end
    forget[0] <= in_forget;
    for (int s = 1; s < GAIN_STAGE; s++) begin
      forget[s] <= forget[s-1];
    end
    for (int s = 2; s <= ROOT_STAGE; s++) begin
      quadrant[s] <= quadrant[s-1];
      zero_re[s] <= zero_re[s-1];
      zero_im[s] <= zero_im[s-1];
      low_diag[s] <= low_diag[s-1];
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    diag[0] <= in_diag;
    x_re <= in_x[63:32];
    x_im <= in_x[31:0];
  end

  // OPERAND FLAGS
  logic       threshold_low;
  logic [1:0] turn_code;

  // The flush threshold is R_ii below 2^(m+10).
  always_comb begin
    case (forget[0])
      4'd0, 4'd1, 4'd2, 4'd3: threshold_low = diag[0][31] | ~(|diag[0][30:13]);
      4'd4: threshold_low = diag[0][31] | ~(|diag[0][30:14]);
      4'd5: threshold_low = diag[0][31] | ~(|diag[0][30:15]);
      4'd6: threshold_low = diag[0][31] | ~(|diag[0][30:16]);
      4'd7: threshold_low = diag[0][31] | ~(|diag[0][30:17]);
      default: threshold_low = diag[0][31] | ~(|diag[0][30:18]);
    endcase
  end

  assign turn_code = flush[0] ? 2'b00 : {x_re[31] & x_im[31], x_re[31]};

  always_ff @(posedge clk) begin
    quadrant[1] <= turn_code;
    zero_re[1] <= ~(|x_re);
    zero_im[1] <= ~(|x_im);
    low_diag[1] <= threshold_low;
  end

  // PHASE VECTORING
  // In a flush the lanes hold the remainders of the two divisions.
  for (genvar k = 1; k <= PHASE_STAGES; k++) begin : phase
    localparam int FIRST = 2 * (k - 1);
    logic [1:0][39:0] term;
    logic [39:0]      x_start;
    logic [39:0]      y_start;
    logic [39:0]      x_end;
    logic [39:0]      y_end;
    logic [1:0]       direction;
    logic [1:0]       x_digit;
    logic [1:0]       y_digit;
    logic [BITS-1:0]  bits_before;
    logic [BITS-1:0]  bits_next;

    for (genvar t = 0; t < 2; t++) begin : divisor
      assign term[t] = digit_term(internal(diag[k-1]), FIRST + t + LINEAR_FIRST_SHIFT);
    end

    if (k == 1) begin : first
      assign x_start = internal(x_re);
      assign y_start = internal(x_im);
      assign bits_before = '0;
    end else begin : later
      assign x_start = phase_x[k-1];
      assign y_start = phase_y[k-1];
      assign bits_before = bits[k-1];
    end

    chamois_vector_pair #(.SHIFT(FIRST), .TURN(k == 1)) u_pair (
      .linear    (flush[k-1]),
      .term      (term),
      .x_in      (x_start),
      .y_in      (y_start),
      .x_out     (x_end),
      .y_out     (y_end),
      .direction (direction),
      .x_digit   (x_digit),
      .y_digit   (y_digit)
    );

    always_comb begin
      bits_next = bits_before;
      bits_next[FIRST +: 2] = flush[k-1] ? x_digit : direction;
      bits_next[HIGH + FIRST +: 2] = y_digit;
    end

    always_ff @(posedge clk) begin
      phase_x[k] <= x_end;
      phase_y[k] <= y_end;
      diag[k] <= diag[k-1];
      bits[k] <= bits_next;
    end
  end

  // FIRST GAIN
  // In a flush the real remainder passes the gain unscaled and the imaginary
  // one moves to the x lane.
  logic [39:0] forgotten;
  logic [39:0] forgotten_round;

  chamois_gain u_magnitude (
    .scale (~flush[PHASE_STAGES]),
    .v     (phase_x[PHASE_STAGES]),
    .w     (40'd0),
    .sum   (magnitude_sum),
    .carry (magnitude_carry)
  );

  chamois_forget u_forget (
    .forget (forget[PHASE_STAGES]),
    .entry  (diag[PHASE_STAGES]),
    .scaled (forgotten)
  );

  chamois_forget #(.ROUND(1'b1)) u_forget_round (
    .forget (forget[PHASE_STAGES]),
    .entry  (diag[PHASE_STAGES]),
    .scaled (forgotten_round)
  );

  logic [39:0] gain_sum;
  logic [39:0] gain_carry;

  always_ff @(posedge clk) begin
    gain_sum <= magnitude_sum;
    gain_carry <= magnitude_carry;
    row_x[GAIN_STAGE] <= flush[PHASE_STAGES] ? phase_y[PHASE_STAGES] : forgotten;
    diag[GAIN_STAGE] <= flush[PHASE_STAGES] ? diag[PHASE_STAGES] : 32'(forgotten_round >> 3);
    bits[GAIN_STAGE] <= bits[PHASE_STAGES];
  end

  // REAL VECTORING
  // Stage 8 takes the magnitude in carry-save form. The magnitude is never
  // negative, because the turn leaves x at zero or above and every phase
  // micro-rotation adds to x, so the first row direction is s = -1. Stage 14
  // ends in the second gain, and both run one micro-rotation. A flush takes
  // the last ten digits of both divisions in stages 8 to 13.
  for (genvar v = 1; v <= ROW_STAGES; v++) begin : row
    localparam int STAGE = GAIN_STAGE + v;
    localparam int STEPS = (v == 1 || v == ROW_STAGES) ? 1 : 2;
    localparam int FIRST = (v == 1) ? 0 : 2 * v - 3;
    localparam bit DIVIDE = FIRST < ROW_DIGITS;
    localparam int WEIGHT = CORDIC_ITERATIONS + LINEAR_FIRST_SHIFT + FIRST;
    logic [1:0]       direction;
    logic [1:0]       x_digit;
    logic [1:0]       y_digit;
    logic [BITS-1:0]  bits_next;

    if (v == 1) begin : sum
      logic [39:0] term;
      logic [39:0] x_end;
      logic [39:0] y_end;

      assign term = digit_term(internal(diag[STAGE-1]), WEIGHT);

      // x = a + g and y = g - a, or one division step on each remainder. The
      // real remainder passed the gain unscaled, so its carry row is zero.
      assign direction = 2'b00;
      assign x_digit = {1'b0, ~row_x[GAIN_STAGE][39]};
      assign y_digit = {1'b0, ~gain_sum[39]};

      assign x_end = add_three(
          row_x[GAIN_STAGE],
          flush[STAGE-1] ? term ^ {40{x_digit[0]}} : gain_sum,
          flush[STAGE-1] ? 40'd0 : gain_carry,
          {1'b0, flush[STAGE-1] & x_digit[0]});

      assign y_end = add_three(
          gain_sum,
          gain_carry,
          flush[STAGE-1] ? term ^ {40{y_digit[0]}} : ~row_x[GAIN_STAGE],
          {1'b0, ~flush[STAGE-1] | y_digit[0]});

      always_ff @(posedge clk) begin
        row_x[STAGE] <= x_end;
        row_y[STAGE] <= y_end;
      end
    end else if (v < ROW_STAGES) begin : pair
      logic [1:0][39:0] term;
      logic [39:0]      x_end;
      logic [39:0]      y_end;

      for (genvar t = 0; t < 2; t++) begin : divisor
        if (FIRST + t < ROW_DIGITS) begin : digit
          assign term[t] = digit_term(internal(diag[STAGE-1]), WEIGHT + t);
        end else begin : none
          assign term[t] = '0;
        end
      end

      chamois_vector_pair #(.SHIFT(FIRST)) u_pair (
        .linear    (DIVIDE ? flush[STAGE-1] : 1'b0),
        .term      (term),
        .x_in      (row_x[STAGE-1]),
        .y_in      (row_y[STAGE-1]),
        .x_out     (x_end),
        .y_out     (y_end),
        .direction (direction),
        .x_digit   (x_digit),
        .y_digit   (y_digit)
      );

      always_ff @(posedge clk) begin
        row_x[STAGE] <= x_end;
        row_y[STAGE] <= y_end;
      end
    end else begin : last
      logic [39:0] x_end;
      logic [39:0] unused_y;

      assign direction = {1'b0, row_y[STAGE-1][39]};
      assign x_digit = '0;
      assign y_digit = '0;

      chamois_cordic_step #(.SHIFT(FIRST)) u_step (
        .linear    (1'b0),
        .direction (direction[0]),
        .x_negate  (1'b0),
        .y_negate  (1'b0),
        .x_term    (40'd0),
        .y_term    (40'd0),
        .x_in      (row_x[STAGE-1]),
        .y_in      (row_y[STAGE-1]),
        .x_out     (x_end),
        .y_out     (unused_y)
      );

      chamois_gain #(.ROUND(1'b1)) u_root (
        .scale (1'b1),
        .v     (x_end),
        .w     (40'd0),
        .sum   (root_sum),
        .carry (root_carry)
      );
    end

    always_comb begin
      bits_next = bits[STAGE-1];
      for (int t = 0; t < STEPS; t++) begin
        if (!flush[STAGE-1]) begin
          bits_next[HIGH + FIRST + t] = direction[t];
        end
        if (FIRST + t < ROW_DIGITS) begin
          bits_next[CORDIC_ITERATIONS + FIRST + t] = y_digit[t];
          bits_next[HIGH + CORDIC_ITERATIONS + FIRST + t] = x_digit[t];
        end
      end
    end

    always_ff @(posedge clk) begin
      diag[STAGE] <= diag[STAGE-1];
      bits[STAGE] <= bits_next;
    end
  end

  // ROUNDING AND OUTPUT
  logic [39:0] final_sum;
  logic [39:0] final_carry;
  logic [31:0] root;
  logic        update_identity;
  logic        quotient_zero_re;
  logic        quotient_zero_im;
  logic        rotate;

  always_ff @(posedge clk) begin
    final_sum <= root_sum;
    final_carry <= root_carry;
  end

  chamois_entry_round u_round (
    .sum   (final_sum),
    .carry (final_carry),
    .entry (root)
  );

  assign update_identity = zero_re[ROOT_STAGE] & zero_im[ROOT_STAGE];
  assign quotient_zero_re = zero_re[ROOT_STAGE] | low_diag[ROOT_STAGE];
  assign quotient_zero_im = zero_im[ROOT_STAGE] | low_diag[ROOT_STAGE];
  assign rotate = ~flush[ROOT_STAGE] & ~update_identity;

  // Digit j has weight 2^(1-j) and leaves as quotient bit LINEAR_DIGITS-1-j.
  logic [LINEAR_DIGITS-1:0] quotient_re;
  logic [LINEAR_DIGITS-1:0] quotient_im;

  always_comb begin
    for (int j = 0; j < LINEAR_DIGITS; j++) begin
      quotient_re[LINEAR_DIGITS-1-j] = bits[ROOT_STAGE][j];
      quotient_im[LINEAR_DIGITS-1-j] = bits[ROOT_STAGE][HIGH + j];
    end
  end

  always_ff @(posedge clk) begin
    out_diag <= rotate ? root : diag[ROOT_STAGE];
    out_rotation.linear <= flush[ROOT_STAGE];
    out_rotation.identity <= flush[ROOT_STAGE] ? quotient_zero_re & quotient_zero_im
                                               : update_identity;
    out_rotation.zero_re <= flush[ROOT_STAGE] & quotient_zero_re;
    out_rotation.zero_im <= flush[ROOT_STAGE] & quotient_zero_im;
    out_rotation.quadrant <= rotate ? quadrant[ROOT_STAGE] : 2'b00;
    out_rotation.phase <= rotate ? bits[ROOT_STAGE][CORDIC_ITERATIONS-1:0] : '0;
    out_rotation.row <= rotate ? bits[ROOT_STAGE][HIGH +: CORDIC_ITERATIONS] : '0;
    out_rotation.quotient_re <= (flush[ROOT_STAGE] & ~quotient_zero_re) ? quotient_re : '0;
    out_rotation.quotient_im <= (flush[ROOT_STAGE] & ~quotient_zero_im) ? quotient_im : '0;
  end

  assign out_valid = valid[LAST];
  assign out_tag = tag[LAST];

endmodule
