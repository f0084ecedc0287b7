// Rotation pipeline for one element every two cycles or more.
module chamois_rotation_core import chamois_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [3:0]          in_forget,
  input  logic [TAG_BITS-1:0] in_tag,
  input  rotation_t           in_rotation,
  input  logic [63:0]         in_r,
  input  logic [63:0]         in_x,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [63:0]         out_r,
  output logic [63:0]         out_x
);

  // The phase rotation runs in PHASE_STAGES stages of two cycles, each taking
  // two micro-rotations on one adder per lane. The row rotation runs in STEPS
  // stages of one micro-rotation, the real pair in one cycle and the
  // imaginary pair in the next. Every operand is shifted and complemented in
  // the cycle before its add, so that each adder sees two registers.
  //
  // A flush adds the 88 terms of x - q*R as follows. The phase lanes take
  // digits 0 to 5 (weights 2^1 to 2^-4) of the real and imaginary sums. In
  // the row the real pair carries R.re and the imaginary pair R.im, and each
  // pair adds the terms of its own part of R for digits 6 to 17, the x lane
  // towards the real result and the y lane towards the imaginary one. The
  // imaginary pair takes the real pair's sums in its last stage instead of
  // digit 17. The first gain adds the other nine terms of each part.
  //
  // The lanes are one bit narrower than the internal word. No value reaches
  // 2^38: a rotation stays below 2^35.5, and a flush sum below 9 * 2^34.
  localparam int LANE = INTERNAL_BITS - 1;
  localparam int STEPS = CORDIC_ITERATIONS;
  localparam int PHASE_STAGES = STEPS / 2;
  localparam int ROW_DIGIT = PHASE_STAGES;               // digit of row stage 1
  localparam int GAIN_DIGIT = PHASE_STAGES + STEPS;      // first digit of the gain
  localparam int LAST_ROW_DIGIT = GAIN_DIGIT - 1;
  localparam int DIGITS = LINEAR_DIGITS;
  localparam int GAIN_TERMS = 10;
  localparam int EXTRA_TERMS = GAIN_TERMS - 1;
  localparam int GAIN_SHIFTS [GAIN_TERMS] = '{1, 3, 6, 9, 12, 14, 16, 20, 23, 28};
  localparam bit GAIN_NEGATIVE [GAIN_TERMS] = '{0, 0, 1, 1, 1, 0, 0, 1, 1, 0};

  typedef logic [LANE-1:0] lane_t;
  typedef logic [LANE:0]   operand_t;   // carry in the top bit

  function automatic lane_t internal(input logic [31:0] entry);
    return {{(LANE-35){entry[31]}}, entry, 3'b000};
  endfunction

  // Sklansky prefix adder with a carry input. Written out because the default
  // mapping of a + b + c builds two Kogge-Stone adders.
  function automatic lane_t add(input lane_t a, input operand_t b);
    logic [LANE:0] generate_bits;
    logic [LANE:0] propagate_bits;
    logic [LANE:0] group_generate;
    logic [LANE:0] group_propagate;
    logic [LANE:0] next_generate;
    logic [LANE:0] next_propagate;
    generate_bits = {a & b[LANE-1:0], b[LANE]};
    propagate_bits = {a ^ b[LANE-1:0], 1'b0};
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span <= LANE; span = 2 * span) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i <= LANE; i++) begin
        if ((i / span) % 2 == 1) begin
          next_generate[i] = group_generate[i]
                             | (group_propagate[i] & group_generate[(i / span) * span - 1]);
          next_propagate[i] = group_propagate[i] & group_propagate[(i / span) * span - 1];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bits[LANE:1] ^ group_generate[LANE-1:0];
  endfunction

  // shift(R, e) of digit p
  function automatic lane_t digit_term(input logic [31:0] entry, input int p);
    int e;
    e = p + LINEAR_FIRST_SHIFT;
    if (e < 0) begin
      return internal(entry) << -e;
    end
    return LANE'($signed(internal(entry)) >>> e);
  endfunction

  // The selected value, complemented and given a carry when subtract is set.
  // Nothing selected and no subtract gives zero.
  function automatic operand_t operand(input lane_t term, input logic use_term,
                                       input lane_t shifted, input logic use_shifted,
                                       input logic subtract);
    return {subtract, ((term & {LANE{use_term}}) | (shifted & {LANE{use_shifted}}))
                      ^ {LANE{subtract}}};
  endfunction

  function automatic logic [2*LANE-1:0] compress(input lane_t a, input lane_t b, input lane_t c,
                                                 input logic unit);
    return {a ^ b ^ c, (a[LANE-2:0] & b[LANE-2:0]) | (a[LANE-2:0] & c[LANE-2:0])
                       | (b[LANE-2:0] & c[LANE-2:0]), unit};
  endfunction

  // Every gain term is written with its sign bit flipped and no sign
  // extension, which moves -2^(LANE-1-k) per term into one constant. A negated
  // term is the complement plus one, and the ones go into the constant too.
  function automatic lane_t gain_constant(input logic [2:0] round);
    lane_t total;
    total = LANE'(round);
    for (int j = 0; j < GAIN_TERMS; j++) begin
      total = total - (lane_t'(1) << (LANE - 1 - GAIN_SHIFTS[j]));
      if (GAIN_NEGATIVE[j]) begin
        total = total + lane_t'(1);
      end
    end
    return total;
  endfunction

  // scale(v) plus a constant, or v plus up to nine operands, in carry-save
  // form. The carries of the operands fill the free low bits of the carry
  // rows.
  function automatic logic [2*LANE-1:0] gain(input lane_t v, input logic scale,
                                             input lane_t constant,
                                             input operand_t [EXTRA_TERMS-1:0] extra);
    lane_t term [GAIN_TERMS+1];
    lane_t level1 [8];
    lane_t level2 [6];
    lane_t level3 [4];
    lane_t level4 [3];
    for (int j = 0; j < GAIN_TERMS; j++) begin
      if (GAIN_NEGATIVE[j]) begin
        term[j] = {v[LANE-1], ~v[LANE-2:0]} >> GAIN_SHIFTS[j];
      end else begin
        term[j] = {~v[LANE-1], v[LANE-2:0]} >> GAIN_SHIFTS[j];
      end
    end
    term[0] = scale ? term[0] : v;
    for (int j = 1; j < GAIN_TERMS; j++) begin
      term[j] = scale ? term[j] : extra[j-1][LANE-1:0];
    end
    term[GAIN_TERMS] = scale ? constant : '0;
    {level1[0], level1[1]} = compress(term[0], term[1], term[2], extra[0][LANE]);
    {level1[2], level1[3]} = compress(term[3], term[4], term[5], extra[1][LANE]);
    {level1[4], level1[5]} = compress(term[6], term[7], term[8], extra[2][LANE]);
    level1[6] = term[9];
    level1[7] = term[10];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2], extra[3][LANE]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5], extra[4][LANE]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2], extra[5][LANE]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5], extra[6][LANE]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2], extra[7][LANE]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2], extra[8][LANE]);
  endfunction

  localparam lane_t GAIN_CONSTANT = gain_constant(3'd0);
  localparam lane_t ROUND_CONSTANT = gain_constant(3'd4);

  // to_entry of a value that already holds the rounding 4, given without its
  // low three bits
  function automatic logic [31:0] saturate(input logic [LANE-4:0] value);
    if ((&value[LANE-4:31]) | ~(|value[LANE-4:31])) begin
      return value[31:0];
    end
    return value[LANE-4] ? 32'h8000_0000 : 32'h7fff_ffff;
  endfunction

  // INPUT REGISTERS
  logic                prepare;
  logic [31:0]         r_re;
  logic [31:0]         r_im;
  logic [31:0]         x_re;
  logic [31:0]         x_im;
  rotation_t           rotation;
  logic [3:0]          forget;
  logic [TAG_BITS-1:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
    end else begin
      prepare <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_re <= in_r[63:32];
    r_im <= in_r[31:0];
    x_re <= in_x[63:32];
    x_im <= in_x[31:0];
    rotation <= in_rotation;
    forget <= in_forget;
    tag <= in_tag;
  end

  // CONTROL
  // Bit p of digits_re and digits_im holds digit p of the quotient, of weight
  // 2^(1-p). In an update the phase directions 2m and 2m+1 take digit m, and
  // row direction i digit ROW_DIGIT+i, which the same stages read in a flush.
  logic              start_linear;
  logic              start_rotate;      // update with a nonzero pivot
  logic              start_enable_re;   // flush terms of the real quotient
  logic              start_enable_im;
  logic [DIGITS-1:0] start_digits_re;
  logic [DIGITS-1:0] start_digits_im;

  always_comb begin
    start_linear = rotation.linear;
    start_rotate = ~rotation.linear & ~rotation.identity;
    start_enable_re = rotation.linear & ~rotation.identity & ~rotation.zero_re;
    start_enable_im = rotation.linear & ~rotation.identity & ~rotation.zero_im;
    for (int p = 0; p < DIGITS; p++) begin
      start_digits_re[p] = rotation.quotient_re[DIGITS-1-p];
      start_digits_im[p] = rotation.quotient_im[DIGITS-1-p];
    end
    if (!rotation.linear) begin
      for (int m = 0; m < PHASE_STAGES; m++) begin
        start_digits_re[m] = rotation.phase[2*m];
        start_digits_im[m] = rotation.phase[2*m+1];
      end
      for (int i = 0; i < STEPS; i++) begin
        start_digits_re[ROW_DIGIT+i] = rotation.row[i];
      end
    end
  end

  // FIRST MICRO-ROTATION
  // The quadrant turn and micro-rotation 0 give +-x +-y on each lane. The
  // negated x is formed here, and -x - y is the negated x plus the
  // complement of y plus one.
  lane_t    x_start;
  lane_t    y_start;
  lane_t    x_negated;
  lane_t    x_first;
  lane_t    y_first;
  operand_t x_first_operand;
  operand_t y_first_operand;

  assign x_start = internal(x_re);
  assign y_start = internal(x_im);
  assign x_negated = {-$signed({{(LANE-35){x_re[31]}}, x_re}), 3'b000};

  always_comb begin
    x_first = x_start;
    y_first = y_start;
    x_first_operand = operand(digit_term(r_re, 0), start_enable_re, y_start, start_rotate,
                              start_linear ? start_digits_re[0] & start_enable_re
                                           : start_digits_re[0] & start_rotate);
    y_first_operand = operand(digit_term(r_re, 0), start_enable_im, x_start, start_rotate,
                              start_linear ? start_digits_im[0] & start_enable_im
                                           : ~start_digits_re[0] & start_rotate);
    if (start_rotate && rotation.quadrant[0]) begin
      case ({rotation.quadrant[1], rotation.phase[0]})
        2'b01: begin
          x_first = y_start;
          y_first = y_start;
          x_first_operand = {1'b0, x_start};
          y_first_operand = {1'b0, x_negated};
        end
        2'b00: begin
          x_first = y_start;
          y_first = x_negated;
          x_first_operand = {1'b0, x_negated};
          y_first_operand = {1'b1, ~y_start};
        end
        2'b11: begin
          x_first = x_negated;
          y_first = x_start;
          x_first_operand = {1'b1, ~y_start};
          y_first_operand = {1'b1, ~y_start};
        end
        default: begin
          y_first = x_start;
          x_first_operand = {1'b1, ~y_start};
          y_first_operand = {1'b0, y_start};
        end
      endcase
    end
  end

  // PHASE STAGES
  // Stage k adds micro-rotation 2k-2, or digit k-1 on R.re, in its first
  // cycle and micro-rotation 2k-1, or digit k-1 on R.im, in its second. A
  // stage register loads from the stage before, except in the first cycle
  // of an operation when the stage keeps its own result.
  logic [PHASE_STAGES:1] first;
  logic [PHASE_STAGES:1] second;
  lane_t                 phase_x [1:PHASE_STAGES];
  lane_t                 phase_y [1:PHASE_STAGES];
  operand_t              phase_x_operand [1:PHASE_STAGES];
  operand_t              phase_y_operand [1:PHASE_STAGES];
  lane_t                 phase_x_sum [1:PHASE_STAGES];
  lane_t                 phase_y_sum [1:PHASE_STAGES];
  logic [63:0]           phase_r [1:PHASE_STAGES];
  logic [PHASE_STAGES:1] phase_linear;
  logic [PHASE_STAGES:1] phase_rotate;
  logic [PHASE_STAGES:1] phase_enable_re;
  logic [PHASE_STAGES:1] phase_enable_im;
  logic [3:0]            phase_forget [1:PHASE_STAGES];
  logic [TAG_BITS-1:0]   phase_tag [1:PHASE_STAGES];
  logic [DIGITS-1:0]     phase_digits_re [1:PHASE_STAGES];
  logic [DIGITS-1:0]     phase_digits_im [1:PHASE_STAGES];

  // Parts of the next stage's first operands, x lane re - qr*R.re and y lane
  // im - qi*R.re, or the micro-rotation.
  lane_t                   next_term [1:PHASE_STAGES-1];
  lane_t                   next_shifted_x [1:PHASE_STAGES-1];
  lane_t                   next_shifted_y [1:PHASE_STAGES-1];
  logic [PHASE_STAGES-1:1] next_term_x;
  logic [PHASE_STAGES-1:1] next_term_y;
  logic [PHASE_STAGES-1:1] next_mask_x;
  logic [PHASE_STAGES-1:1] next_mask_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
    end else begin
      first <= {second[PHASE_STAGES-1:1], prepare};
      second <= first;
    end
  end

  for (genvar k = 1; k <= PHASE_STAGES; k++) begin : phase
    localparam int DIGIT = k - 1;
    lane_t    second_term;
    lane_t    second_shifted_x;
    lane_t    second_shifted_y;
    logic     second_term_x;
    logic     second_term_y;
    logic     second_mask_x;
    logic     second_mask_y;
    operand_t x_operand;
    operand_t y_operand;

    assign phase_x_sum[k] = add(phase_x[k], phase_x_operand[k]);
    assign phase_y_sum[k] = add(phase_y[k], phase_y_operand[k]);

    // second cycle: x lane re + qi*R.im, y lane im - qr*R.im
    assign second_term = digit_term(phase_r[k][31:0], DIGIT);
    assign second_shifted_x = LANE'($signed(phase_y_sum[k]) >>> (2 * k - 1));
    assign second_shifted_y = LANE'($signed(phase_x_sum[k]) >>> (2 * k - 1));
    assign second_term_x = phase_enable_im[k];
    assign second_term_y = phase_enable_re[k];
    assign second_mask_x = phase_linear[k] ? ~phase_digits_im[k][DIGIT] & phase_enable_im[k]
                                           : phase_digits_im[k][DIGIT] & phase_rotate[k];
    assign second_mask_y = phase_linear[k] ? phase_digits_re[k][DIGIT] & phase_enable_re[k]
                                           : ~phase_digits_im[k][DIGIT] & phase_rotate[k];

    if (k < PHASE_STAGES) begin : next
      assign next_term[k] = digit_term(phase_r[k][63:32], DIGIT + 1);
      assign next_shifted_x[k] = LANE'($signed(phase_y_sum[k]) >>> (2 * k));
      assign next_shifted_y[k] = LANE'($signed(phase_x_sum[k]) >>> (2 * k));
      assign next_term_x[k] = phase_enable_re[k];
      assign next_term_y[k] = phase_enable_im[k];
      assign next_mask_x[k] = phase_linear[k] ? phase_digits_re[k][DIGIT+1] & phase_enable_re[k]
                                              : phase_digits_re[k][DIGIT+1] & phase_rotate[k];
      assign next_mask_y[k] = phase_linear[k] ? phase_digits_im[k][DIGIT+1] & phase_enable_im[k]
                                              : ~phase_digits_re[k][DIGIT+1] & phase_rotate[k];
    end

    if (k == 1) begin : start_operand
      assign x_operand = first[k] ? operand(second_term, second_term_x, second_shifted_x,
                                            phase_rotate[k], second_mask_x)
                                  : x_first_operand;
      assign y_operand = first[k] ? operand(second_term, second_term_y, second_shifted_y,
                                            phase_rotate[k], second_mask_y)
                                  : y_first_operand;
    end else begin : later_operand
      logic mask_x;
      logic mask_y;

      assign mask_x = first[k] ? second_mask_x : next_mask_x[k-1];
      assign mask_y = first[k] ? second_mask_y : next_mask_y[k-1];
      assign x_operand = {mask_x, ((second_term & {LANE{first[k] & second_term_x}})
                                   | (second_shifted_x & {LANE{first[k] & phase_rotate[k]}})
                                   | (next_term[k-1] & {LANE{~first[k] & next_term_x[k-1]}})
                                   | (next_shifted_x[k-1]
                                      & {LANE{~first[k] & phase_rotate[k-1]}}))
                                  ^ {LANE{mask_x}}};
      assign y_operand = {mask_y, ((second_term & {LANE{first[k] & second_term_y}})
                                   | (second_shifted_y & {LANE{first[k] & phase_rotate[k]}})
                                   | (next_term[k-1] & {LANE{~first[k] & next_term_y[k-1]}})
                                   | (next_shifted_y[k-1]
                                      & {LANE{~first[k] & phase_rotate[k-1]}}))
                                  ^ {LANE{mask_y}}};
    end

    always_ff @(posedge clk) begin
      phase_x_operand[k] <= x_operand;
      phase_y_operand[k] <= y_operand;
    end

    if (k == 1) begin : load_start
      always_ff @(posedge clk) begin
        if (first[k]) begin
          phase_x[k] <= phase_x_sum[k];
          phase_y[k] <= phase_y_sum[k];
        end else begin
          phase_x[k] <= x_first;
          phase_y[k] <= y_first;
          phase_r[k] <= {r_re, r_im};
          phase_linear[k] <= start_linear;
          phase_rotate[k] <= start_rotate;
          phase_enable_re[k] <= start_enable_re;
          phase_enable_im[k] <= start_enable_im;
          phase_forget[k] <= forget;
          phase_tag[k] <= tag;
          phase_digits_re[k] <= start_digits_re;
          phase_digits_im[k] <= start_digits_im;
        end
      end
    end else begin : load_later
      always_ff @(posedge clk) begin
        if (first[k]) begin
          phase_x[k] <= phase_x_sum[k];
          phase_y[k] <= phase_y_sum[k];
        end else begin
          phase_x[k] <= phase_x_sum[k-1];
          phase_y[k] <= phase_y_sum[k-1];
          phase_r[k] <= phase_r[k-1];
          phase_linear[k] <= phase_linear[k-1];
          phase_rotate[k] <= phase_rotate[k-1];
          phase_enable_re[k] <= phase_enable_re[k-1];
          phase_enable_im[k] <= phase_enable_im[k-1];
          phase_forget[k] <= phase_forget[k-1];
          phase_tag[k] <= phase_tag[k-1];
          phase_digits_re[k] <= phase_digits_re[k-1];
          phase_digits_im[k] <= phase_digits_im[k-1];
        end
      end
    end
  end

  // FIRST GAIN AND FORGETTING
  // The phase result is held for both pairs: the gain scales u_re, then
  // u_im. In a flush it adds instead the terms of digits 18 to 21 and the
  // half of digit 17 that the last row stage leaves out. R is held with the
  // pair's own part in the high half.
  localparam int HELD_DIGITS = DIGITS - ROW_DIGIT;

  logic                   gain_first;
  logic                   gain_second;
  lane_t                  u_value;
  lane_t                  u_held;
  logic [63:0]            u_r;
  logic                   u_linear;
  logic                   u_rotate;
  logic                   u_enable_re;
  logic                   u_enable_im;
  logic [3:0]             u_forget;
  logic [TAG_BITS-1:0]    u_tag;
  logic [HELD_DIGITS-1:0] u_digits_re;   // digits ROW_DIGIT and up
  logic [HELD_DIGITS-1:0] u_digits_im;

  // Gain term signs and the last row digit's entry are registered from the
  // next values of gain_first, the digits and R, so that gain_first, with its
  // fanout, does not start the gain tree.
  localparam int GAIN_COUNT = DIGITS - GAIN_DIGIT;

  logic                   gain_first_next;
  logic [HELD_DIGITS-1:0] u_digits_re_next;
  logic [HELD_DIGITS-1:0] u_digits_im_next;
  logic                   u_enable_re_next;
  logic                   u_enable_im_next;
  logic [63:0]            u_r_next;
  logic [GAIN_COUNT-1:0]  gain_subtract_im;
  logic [31:0]            extra_r;
  logic                   extra_enable;
  logic                   extra_subtract;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_first <= 1'b0;
      gain_second <= 1'b0;
    end else begin
      gain_first <= second[PHASE_STAGES];
      gain_second <= gain_first;
    end
  end

  always_ff @(posedge clk) begin
    u_held <= phase_y_sum[PHASE_STAGES];
    if (second[PHASE_STAGES]) begin
      u_value <= phase_x_sum[PHASE_STAGES];
      u_r <= phase_r[PHASE_STAGES];
      u_linear <= phase_linear[PHASE_STAGES];
      u_rotate <= phase_rotate[PHASE_STAGES];
      u_enable_re <= phase_enable_re[PHASE_STAGES];
      u_enable_im <= phase_enable_im[PHASE_STAGES];
      u_forget <= phase_forget[PHASE_STAGES];
      u_tag <= phase_tag[PHASE_STAGES];
      u_digits_re <= phase_digits_re[PHASE_STAGES][DIGITS-1:ROW_DIGIT];
      u_digits_im <= phase_digits_im[PHASE_STAGES][DIGITS-1:ROW_DIGIT];
    end else begin
      u_value <= u_held;
      u_r <= {u_r[31:0], u_r[63:32]};
    end
  end

  assign gain_first_next = rst_n & second[PHASE_STAGES];
  assign u_digits_re_next = second[PHASE_STAGES] ? phase_digits_re[PHASE_STAGES][DIGITS-1:ROW_DIGIT]
                                                 : u_digits_re;
  assign u_digits_im_next = second[PHASE_STAGES] ? phase_digits_im[PHASE_STAGES][DIGITS-1:ROW_DIGIT]
                                                 : u_digits_im;
  assign u_enable_re_next = second[PHASE_STAGES] ? phase_enable_re[PHASE_STAGES] : u_enable_re;
  assign u_enable_im_next = second[PHASE_STAGES] ? phase_enable_im[PHASE_STAGES] : u_enable_im;
  assign u_r_next = second[PHASE_STAGES] ? phase_r[PHASE_STAGES] : {u_r[31:0], u_r[63:32]};

  always_ff @(posedge clk) begin
    for (int n = 0; n < GAIN_COUNT; n++) begin
      gain_subtract_im[n] <= (u_digits_im_next[GAIN_DIGIT-ROW_DIGIT+n] ^ gain_first_next)
                             & u_enable_im_next;
    end
    if (gain_first_next) begin
      extra_r <= u_r_next[31:0];
      extra_enable <= u_enable_im_next;
      extra_subtract <= ~u_digits_im_next[LAST_ROW_DIGIT-ROW_DIGIT] & u_enable_im_next;
    end else begin
      extra_r <= u_r_next[63:32];
      extra_enable <= u_enable_re_next;
      extra_subtract <= u_digits_re_next[LAST_ROW_DIGIT-ROW_DIGIT] & u_enable_re_next;
    end
  end

  logic [31:0]                     own_r;
  logic [31:0]                     other_r;
  operand_t [EXTRA_TERMS-1:0]      gain_terms;
  logic [2*LANE-1:0]               u_gain;
  lane_t                           u_scaled;
  lane_t                           decay;
  lane_t                           forgotten;

  assign own_r = u_r[63:32];
  assign other_r = u_r[31:0];

  // real: - qr*R.re + qi*R.im, imaginary: - qr*R.im - qi*R.re
  always_comb begin
    for (int n = 0; n < DIGITS - GAIN_DIGIT; n++) begin
      gain_terms[2*n] = operand(digit_term(own_r, GAIN_DIGIT + n), u_enable_re, '0, 1'b0,
                                u_digits_re[GAIN_DIGIT-ROW_DIGIT+n] & u_enable_re);
      gain_terms[2*n+1] = operand(digit_term(other_r, GAIN_DIGIT + n), u_enable_im, '0, 1'b0,
                                  gain_subtract_im[n]);
    end
    gain_terms[EXTRA_TERMS-1] = operand(digit_term(extra_r, LAST_ROW_DIGIT), extra_enable,
                                        '0, 1'b0, extra_subtract);
  end

  assign u_gain = gain(u_value, u_rotate, GAIN_CONSTANT, gain_terms);
  assign u_scaled = add(u_gain[2*LANE-1:LANE], {1'b0, u_gain[LANE-1:0]});

  always_comb begin
    case (u_forget)
      4'd0, 4'd1, 4'd2, 4'd3: decay = LANE'($signed(internal(own_r)) >>> 4);
      4'd4: decay = LANE'($signed(internal(own_r)) >>> 5);
      4'd5: decay = LANE'($signed(internal(own_r)) >>> 6);
      4'd6: decay = LANE'($signed(internal(own_r)) >>> 7);
      4'd7: decay = LANE'($signed(internal(own_r)) >>> 8);
      default: decay = LANE'($signed(internal(own_r)) >>> 9);
    endcase
  end

  assign forgotten = add(internal(own_r), {1'b1, ~decay});

  // ROW STAGES
  // Stage j adds micro-rotation j-1, or digit ROW_DIGIT+j-1 of its own part
  // of R. The first micro-rotation runs on (b, u), x = b - s0*u and
  // y = u + s0*b. In a flush the real pair starts at (re, 0) and the
  // imaginary pair at (0, im).
  localparam int ROW_DIGITS = STEPS - 1;   // digits that row stages 2 to 12 read

  logic [STEPS:1]       row_valid;
  logic [STEPS:1]       row_part;          // set for the imaginary pair
  lane_t                row_x [1:STEPS];
  lane_t                row_y [1:STEPS];
  operand_t             row_x_operand [1:STEPS];
  operand_t             row_y_operand [1:STEPS];
  lane_t                row_x_sum [1:STEPS];
  lane_t                row_y_sum [1:STEPS];
  logic [31:0]          row_r [1:STEPS];
  logic [STEPS:1]       row_linear;
  logic [STEPS:1]       row_rotate;
  logic [STEPS-1:1]     row_enable_re;
  logic [STEPS-1:1]     row_enable_im;
  logic [TAG_BITS-1:0]  row_tag [1:STEPS];
  logic [ROW_DIGITS-1:0] row_digits_re [1:STEPS];   // digits ROW_DIGIT+1 and up
  logic [ROW_DIGITS-1:0] row_digits_im [1:STEPS];
  lane_t                row_x_start;
  lane_t                row_y_start;
  logic                 start_term_x;
  logic                 start_term_y;
  logic                 start_mask_x;
  logic                 start_mask_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= {row_valid[STEPS-1:1], gain_first | gain_second};
    end
  end

  always_comb begin
    row_x_start = forgotten;
    row_y_start = u_scaled;
    start_term_x = 1'b0;
    start_term_y = 1'b0;
    start_mask_x = u_digits_re[0] & u_rotate;
    start_mask_y = ~u_digits_re[0] & u_rotate;
    if (u_linear) begin
      row_x_start = gain_first ? u_scaled : '0;
      row_y_start = gain_first ? '0 : u_scaled;
      if (gain_first) begin
        start_term_x = u_enable_re;
        start_term_y = u_enable_im;
        start_mask_x = u_digits_re[0] & u_enable_re;
        start_mask_y = u_digits_im[0] & u_enable_im;
      end else begin
        start_term_x = u_enable_im;
        start_term_y = u_enable_re;
        start_mask_x = ~u_digits_im[0] & u_enable_im;
        start_mask_y = u_digits_re[0] & u_enable_re;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_part <= {row_part[STEPS-1:1], gain_second};
    row_x[1] <= row_x_start;
    row_y[1] <= row_y_start;
    row_x_operand[1] <= operand(digit_term(own_r, ROW_DIGIT), start_term_x, u_scaled, u_rotate,
                                start_mask_x);
    row_y_operand[1] <= operand(digit_term(own_r, ROW_DIGIT), start_term_y, forgotten,
                                u_rotate, start_mask_y);
    row_r[1] <= own_r;
    row_linear[1] <= u_linear;
    row_rotate[1] <= u_rotate;
    row_enable_re[1] <= u_enable_re;
    row_enable_im[1] <= u_enable_im;
    row_tag[1] <= u_tag;
    row_digits_re[1] <= u_digits_re[ROW_DIGITS:1];
    row_digits_im[1] <= u_digits_im[ROW_DIGITS:1];
  end

  for (genvar j = 1; j <= STEPS; j++) begin : row
    localparam int DIGIT = ROW_DIGIT + j;   // digit of the next stage
    localparam int BIT = j - 1;             // its place in the row digits

    assign row_x_sum[j] = add(row_x[j], row_x_operand[j]);
    assign row_y_sum[j] = add(row_y[j], row_y_operand[j]);

    if (j < STEPS) begin : next
      // real pair: x - qr*R.re, y - qi*R.re; imaginary pair: x + qi*R.im, y - qr*R.im
      logic     term_x;
      logic     term_y;
      logic     mask_x;
      logic     mask_y;
      operand_t x_operand;
      operand_t y_operand;

      always_comb begin
        if (!row_linear[j]) begin
          term_x = 1'b0;
          term_y = 1'b0;
          mask_x = row_digits_re[j][BIT] & row_rotate[j];
          mask_y = ~row_digits_re[j][BIT] & row_rotate[j];
        end else if (!row_part[j]) begin
          term_x = row_enable_re[j];
          term_y = row_enable_im[j];
          mask_x = row_digits_re[j][BIT] & row_enable_re[j];
          mask_y = row_digits_im[j][BIT] & row_enable_im[j];
        end else begin
          term_x = row_enable_im[j];
          term_y = row_enable_re[j];
          mask_x = ~row_digits_im[j][BIT] & row_enable_im[j];
          mask_y = row_digits_re[j][BIT] & row_enable_re[j];
        end
      end

      assign x_operand = operand(digit_term(row_r[j], DIGIT), term_x,
                                 LANE'($signed(row_y_sum[j]) >>> j), row_rotate[j], mask_x);
      assign y_operand = operand(digit_term(row_r[j], DIGIT), term_y,
                                 LANE'($signed(row_x_sum[j]) >>> j), row_rotate[j], mask_y);

      always_ff @(posedge clk) begin
        row_x[j+1] <= row_x_sum[j];
        row_y[j+1] <= row_y_sum[j];
        row_r[j+1] <= row_r[j];
        row_linear[j+1] <= row_linear[j];
        row_rotate[j+1] <= row_rotate[j];
        row_tag[j+1] <= row_tag[j];
        row_digits_re[j+1] <= row_digits_re[j];
        row_digits_im[j+1] <= row_digits_im[j];
      end

      // The imaginary pair takes the real pair's sums, which leave the last
      // stage in this cycle, in place of its last digit.
      if (j == STEPS - 1) begin : merge
        always_ff @(posedge clk) begin
          if (row_linear[j] && row_part[j]) begin
            row_x_operand[j+1] <= {1'b0, row_x_sum[STEPS]};
            row_y_operand[j+1] <= {1'b0, row_y_sum[STEPS]};
          end else begin
            row_x_operand[j+1] <= x_operand;
            row_y_operand[j+1] <= y_operand;
          end
        end
      end else begin : plain
        always_ff @(posedge clk) begin
          row_x_operand[j+1] <= x_operand;
          row_y_operand[j+1] <= y_operand;
          row_enable_re[j+1] <= row_enable_re[j];
          row_enable_im[j+1] <= row_enable_im[j];
        end
      end
    end
  end

  // SECOND GAINS AND OUTPUT
  // The gain trees take the last row sums in the same cycle and the final
  // adds follow in the next. An identity row or a flush passes its sums with
  // the rounding 4 only. The real pair leaves one cycle before the imaginary
  // pair. In a flush both results leave with the imaginary pair and R passes
  // unchanged.
  logic                final_valid;
  logic                final_part;
  logic                final_linear;
  logic [TAG_BITS-1:0] final_tag;
  logic [2*LANE-1:0]   final_x;
  logic [2*LANE-1:0]   final_y;
  logic [31:0]         final_r;
  lane_t               r_total;
  lane_t               x_total;
  logic [31:0]         r_entry;
  logic [31:0]         x_entry;
  logic [31:0]         new_r_re;
  logic [31:0]         new_r_im;
  logic [31:0]         new_x_re;
  logic [31:0]         new_x_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      final_valid <= row_valid[STEPS];
      out_valid <= final_valid & final_part;
    end
  end

  always_ff @(posedge clk) begin
    final_part <= row_part[STEPS];
    final_linear <= row_linear[STEPS];
    final_tag <= row_tag[STEPS];
    final_r <= row_r[STEPS];
    if (row_rotate[STEPS]) begin
      final_x <= gain(row_x_sum[STEPS], 1'b1, ROUND_CONSTANT, '0);
      final_y <= gain(row_y_sum[STEPS], 1'b1, ROUND_CONSTANT, '0);
    end else begin
      final_x <= {row_x_sum[STEPS], LANE'(4)};
      final_y <= {row_y_sum[STEPS], LANE'(4)};
    end
  end

  assign r_total = add(final_x[2*LANE-1:LANE], {1'b0, final_x[LANE-1:0]});
  assign x_total = add(final_y[2*LANE-1:LANE], {1'b0, final_y[LANE-1:0]});
  assign r_entry = saturate((LANE-3)'(r_total >>> 3));
  assign x_entry = saturate((LANE-3)'(x_total >>> 3));

  always_ff @(posedge clk) begin
    if (final_valid && !final_part) begin
      new_r_re <= final_linear ? final_r : r_entry;
      new_x_re <= x_entry;
    end
    if (final_valid && final_part) begin
      new_r_im <= final_linear ? final_r : r_entry;
      new_x_im <= x_entry;
      if (final_linear) begin
        new_x_re <= r_entry;
      end
      out_tag <= final_tag;
    end
  end

  assign out_r = {new_r_re, new_r_im};
  assign out_x = {new_x_re, new_x_im};

endmodule
