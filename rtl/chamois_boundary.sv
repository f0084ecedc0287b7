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

  // Two iterative engines of one micro-rotation per cycle form a two-stage
  // pipeline. The phase engine runs the phase vectoring, or the first
  // PHASE_DIGITS digits of both divisions, and the row engine the forgetting
  // scale, the real vectoring and the last digits. One gain tree serves the
  // magnitude and, 13 cycles later, the root, so operations must be at least
  // BOUNDARY_INTERVAL = 14 cycles apart.
  localparam int STEPS = CORDIC_ITERATIONS;
  localparam int PHASE_DIGITS = STEPS + 2;                   // digits -1 to 12
  localparam int ROW_DIGITS = LINEAR_DIGITS - PHASE_DIGITS;  // digits 13 to 20
  localparam int PHASE_LAST = STEPS + 1;                     // count of the last phase cycle
  localparam int ROW_LAST = STEPS + 1;                       // count of the root cycle
  localparam int GAIN_TERMS = 10;
  localparam int GAIN_SHIFTS [GAIN_TERMS] = '{1, 3, 6, 9, 12, 14, 16, 20, 23, 28};
  localparam bit GAIN_NEGATIVE [GAIN_TERMS] = '{0, 0, 1, 1, 1, 0, 0, 1, 1, 0};

  function automatic logic [39:0] internal(input logic [31:0] entry);
    return {{5{entry[31]}}, entry, 3'b000};
  endfunction

  // Sklansky prefix adder with a carry input. Written out because the default
  // mapping of a + b + c builds two Kogge-Stone adders.
  function automatic logic [39:0] add(input logic [39:0] a, input logic [39:0] b,
                                      input logic carry_in);
    logic [40:0] generate_bits;
    logic [40:0] propagate_bits;
    logic [40:0] group_generate;
    logic [40:0] group_propagate;
    logic [40:0] next_generate;
    logic [40:0] next_propagate;
    generate_bits = {a & b, carry_in};
    propagate_bits = {a ^ b, 1'b0};
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 41; span = 2 * span) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < 41; i++) begin
        if ((i / span) % 2 == 1) begin
          next_generate[i] = group_generate[i]
                             | (group_propagate[i] & group_generate[(i / span) * span - 1]);
          next_propagate[i] = group_propagate[i] & group_propagate[(i / span) * span - 1];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bits[40:1] ^ group_generate[39:0];
  endfunction

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b,
                                           input logic [39:0] c);
    return {a ^ b ^ c, (a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
  endfunction

  // Every gain term is written with its sign bit flipped and no sign
  // extension, which moves -2^(39-k) per term into one constant. A negated
  // term is the complement plus one, and the ones go into the constant too.
  function automatic logic [39:0] gain_constant();
    logic [39:0] total;
    total = '0;
    for (int j = 0; j < GAIN_TERMS; j++) begin
      total = total - (40'd1 << (39 - GAIN_SHIFTS[j]));
      if (GAIN_NEGATIVE[j]) begin
        total = total + 40'd1;
      end
    end
    return total;
  endfunction

  localparam logic [39:0] GAIN_CONSTANT = gain_constant();
  localparam logic [39:0] ROUND_CONSTANT = GAIN_CONSTANT + 40'd4;

  // scale(v) in scale mode, v otherwise, plus the rounding 4 of to_entry
  function automatic logic [39:0] gain(input logic [39:0] v, input logic scale,
                                       input logic round);
    logic [39:0] term [GAIN_TERMS+1];
    logic [39:0] level1 [8];
    logic [39:0] level2 [6];
    logic [39:0] level3 [4];
    logic [39:0] level4 [3];
    logic [39:0] sum;
    logic [39:0] carry;
    for (int j = 0; j < GAIN_TERMS; j++) begin
      if (GAIN_NEGATIVE[j]) begin
        term[j] = {v[39], ~v[38:0]} >> GAIN_SHIFTS[j];
      end else begin
        term[j] = {~v[39], v[38:0]} >> GAIN_SHIFTS[j];
      end
      term[j] = term[j] & {40{scale}};
    end
    term[0] = scale ? term[0] : v;
    if (scale) begin
      term[GAIN_TERMS] = round ? ROUND_CONSTANT : GAIN_CONSTANT;
    end else begin
      term[GAIN_TERMS] = {37'd0, round, 2'b00};
    end
    {level1[0], level1[1]} = compress(term[0], term[1], term[2]);
    {level1[2], level1[3]} = compress(term[3], term[4], term[5]);
    {level1[4], level1[5]} = compress(term[6], term[7], term[8]);
    level1[6] = term[9];
    level1[7] = term[10];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {sum, carry} = compress(level4[0], level4[1], level4[2]);
    return add(sum, carry, 1'b0);
  endfunction

  // The rounding 4 cannot wrap: no result comes within 2^38 of the top of
  // the internal word.
  function automatic logic [31:0] saturate(input logic [36:0] value);
    if ((&value[36:31]) | ~(|value[36:31])) begin
      return value[31:0];
    end
    return value[36] ? 32'h8000_0000 : 32'h7fff_ffff;
  endfunction

  // INPUT REGISTERS
  // The operands of an operation are held until its row engine starts.
  logic                prepare;
  logic [31:0]         x_re;
  logic [31:0]         x_im;
  logic [31:0]         diag;
  logic [3:0]          forget;
  logic                linear;
  logic [TAG_BITS-1:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= 1'b0;
    end else begin
      prepare <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_re <= in_x[63:32];
    x_im <= in_x[31:0];
    if (in_valid) begin
      diag <= in_diag;
      forget <= in_forget;
      linear <= in_linear;
      tag <= in_tag;
    end
  end

  // SEQUENCE
  // The phase engine runs at counts 1 to PHASE_LAST. The row engine takes
  // the forgetting scale at phase count STEPS, its micro-rotations at counts
  // 1 to STEPS and the root at ROW_LAST. The root flag is registered a cycle
  // ahead, because it selects the gain's 40-bit input.
  logic       phase_run;
  logic [3:0] phase_count;
  logic       row_run;
  logic [3:0] row_count;
  logic       forget_load;
  logic       row_load;
  logic       root;
  logic       root_next;

  assign root_next = row_run & ~row_load & (row_count == 4'(ROW_LAST - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_run <= 1'b0;
      row_run <= 1'b0;
      root <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      phase_run <= prepare | (phase_run & (phase_count != 4'(PHASE_LAST)));
      row_run <= row_load | (row_run & ~root);
      root <= root_next;
      out_valid <= root;
    end
  end

  always_ff @(posedge clk) begin
    phase_count <= prepare ? 4'd1 : phase_count + 4'd1;
    row_count <= row_load ? 4'd1 : row_count + 4'd1;
  end

  assign forget_load = phase_run & (phase_count == 4'(STEPS));
  assign row_load = phase_run & (phase_count == 4'(PHASE_LAST));

  // OPERAND FLAGS
  logic [39:0] x_start;
  logic [39:0] y_start;
  logic [39:0] x_negated;
  logic [39:0] divisor;
  logic [1:0]  quadrant_start;
  logic        direction_start;
  logic        zero_re_start;
  logic        zero_im_start;

  assign x_start = internal(x_re);
  assign y_start = internal(x_im);
  assign x_negated = {-$signed({{5{x_re[31]}}, x_re}), 3'b000};
  assign divisor = internal(diag);
  assign quadrant_start = linear ? 2'b00 : {x_re[31] & x_im[31], x_re[31]};
  assign zero_re_start = ~(|x_re);
  assign zero_im_start = ~(|x_im);

  // PHASE ENGINE
  // The first micro-rotation is taken with the turn: both lanes become +-x
  // +-y, and -x - y is the negated x plus the complement of y plus one.
  logic [39:0] phase_x;
  logic [39:0] phase_y;
  logic [39:0] phase_x_term;
  logic [39:0] phase_y_term;
  logic        phase_x_unit;
  logic        phase_y_unit;
  logic [39:0] phase_x_next;
  logic [39:0] phase_y_next;
  logic        phase_direction;
  logic [39:0] phase_shifted_x;
  logic [39:0] phase_shifted_y;
  logic [PHASE_DIGITS-2:0] phase_bits_x;  // phase directions or real digits
  logic [PHASE_DIGITS-2:0] phase_bits_y;  // imaginary digits
  logic [1:0]  phase_quadrant;
  logic        phase_zero_re;
  logic        phase_zero_im;

  assign phase_x_next = add(phase_x, phase_x_term, phase_x_unit);
  assign phase_y_next = add(phase_y, phase_y_term, phase_y_unit);
  assign phase_direction = phase_y_next[39];

  // In a division both lanes step by the divisor. It enters doubled, so that
  // digit e is shifted by e + 1 like micro-rotation e + 1.
  assign phase_shifted_x = 40'($signed(linear ? divisor << 1 : phase_y_next) >>> phase_count);
  assign phase_shifted_y = 40'($signed(phase_x_next) >>> phase_count);

  always_comb begin
    case (quadrant_start)
      2'b01: direction_start = 1'b0;
      2'b11: direction_start = 1'b1;
      default: direction_start = x_im[31];
    endcase
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      if (linear) begin
        phase_x <= x_start;
        phase_y <= y_start;
        phase_x_term <= (divisor << 1) ^ {40{~x_re[31]}};
        phase_y_term <= (divisor << 1) ^ {40{~x_im[31]}};
        phase_x_unit <= ~x_re[31];
        phase_y_unit <= ~x_im[31];
      end else begin
        case (quadrant_start)
          2'b01: begin
            phase_x <= y_start;
            phase_y <= x_negated;
            phase_x_term <= x_negated;
            phase_y_term <= ~y_start;
            phase_x_unit <= 1'b0;
            phase_y_unit <= 1'b1;
          end
          2'b11: begin
            phase_x <= x_negated;
            phase_y <= x_start;
            phase_x_term <= ~y_start;
            phase_y_term <= ~y_start;
            phase_x_unit <= 1'b1;
            phase_y_unit <= 1'b1;
          end
          default: begin
            phase_x <= x_start;
            phase_y <= y_start;
            phase_x_term <= y_start ^ {40{x_im[31]}};
            phase_y_term <= x_start ^ {40{~x_im[31]}};
            phase_x_unit <= x_im[31];
            phase_y_unit <= ~x_im[31];
          end
        endcase
      end
      phase_bits_x <= {{(PHASE_DIGITS-2){1'b0}}, linear ? ~x_re[31] : direction_start};
      phase_bits_y <= {{(PHASE_DIGITS-2){1'b0}}, ~x_im[31]};
      phase_quadrant <= quadrant_start;
      phase_zero_re <= zero_re_start;
      phase_zero_im <= zero_im_start;
    end else begin
      phase_x <= phase_x_next;
      phase_y <= phase_y_next;
      if (linear) begin
        phase_x_term <= phase_shifted_x ^ {40{~phase_x_next[39]}};
        phase_y_term <= phase_shifted_x ^ {40{~phase_y_next[39]}};
        phase_x_unit <= ~phase_x_next[39];
        phase_y_unit <= ~phase_y_next[39];
      end else begin
        phase_x_term <= phase_shifted_x ^ {40{phase_direction}};
        phase_y_term <= phase_shifted_y ^ {40{~phase_direction}};
        phase_x_unit <= phase_direction;
        phase_y_unit <= ~phase_direction;
      end
      phase_bits_x <= {phase_bits_x[PHASE_DIGITS-3:0],
                       linear ? ~phase_x_next[39] : phase_direction};
      phase_bits_y <= {phase_bits_y[PHASE_DIGITS-3:0], ~phase_y_next[39]};
    end
  end

  // GAIN
  // The magnitude is taken as the phase engine ends, and the root or, in an
  // identity row, the forgotten diagonal as the row engine ends. The gain's
  // operand and its two flags are registered copies of root ? row_x : phase_x,
  // ~(root & identity) and root, taken from the next values of those
  // registers, so that no select reaches the 40-bit input of the gain tree.
  logic        identity;
  logic [39:0] gain_result;
  logic [39:0] gain_operand;
  logic        gain_scale;
  logic        gain_round;
  logic [39:0] phase_x_load;
  logic [39:0] phase_x_d;
  logic [39:0] row_x_d;
  logic        identity_d;
  logic        gain_root_d;

  // ROW ENGINE
  // The magnitude is never negative, because the turn leaves x at zero or
  // above and every phase micro-rotation adds to x, so the first row
  // direction is s = -1 and the row starts as x = a + g, y = g - a. In an
  // identity row x keeps a.
  logic [39:0] row_x;
  logic [39:0] row_y;
  logic [39:0] row_x_term;
  logic [39:0] row_y_term;
  logic        row_x_unit;
  logic        row_y_unit;
  logic [39:0] row_x_next;
  logic [39:0] row_y_next;
  logic        row_direction;
  logic [39:0] row_shifted_x;
  logic [39:0] row_shifted_y;
  logic [39:0] row_divisor;
  logic [39:0] decay;
  logic [STEPS-2:0]        row_bits_x;  // row directions 1 to 11 or real digits
  logic [ROW_DIGITS-1:0]   row_bits_y;  // imaginary digits
  logic [PHASE_DIGITS-1:0] held_bits_x;
  logic [PHASE_DIGITS-1:0] held_bits_y;
  logic [31:0] row_diag;
  logic        row_linear;
  logic [1:0]  row_quadrant;
  logic        row_zero_re;
  logic        row_zero_im;
  logic        low_diag;

  assign row_x_next = add(row_x, row_x_term, row_x_unit);
  assign row_y_next = add(row_y, row_y_term, row_y_unit);
  assign row_direction = row_y_next[39];
  assign row_divisor = 40'($signed(internal(row_diag)) >>> (PHASE_DIGITS - 2));
  assign row_shifted_x = 40'($signed(row_linear ? row_divisor : row_y_next) >>> row_count);
  assign row_shifted_y = 40'($signed(row_x_next) >>> row_count);
  assign identity = row_zero_re & row_zero_im;

  // Gain operand and flags (see GAIN).
  always_comb begin
    if (linear) begin
      phase_x_load = x_start;
    end else begin
      case (quadrant_start)
        2'b01: phase_x_load = y_start;
        2'b11: phase_x_load = x_negated;
        default: phase_x_load = x_start;
      endcase
    end
  end

  assign phase_x_d = prepare ? phase_x_load : phase_x_next;
  assign row_x_d = forget_load ? divisor
                 : (row_load & linear) ? phase_x_next : row_x_next;
  assign identity_d = row_load ? phase_zero_re & phase_zero_im : identity;
  assign gain_root_d = rst_n & root_next;

  always_ff @(posedge clk) begin
    gain_operand <= gain_root_d ? row_x_d : phase_x_d;
    gain_scale <= ~(gain_root_d & identity_d);
    gain_round <= gain_root_d;
  end

  assign gain_result = gain(gain_operand, gain_scale, gain_round);

  always_comb begin
    case (forget)
      4'd0, 4'd1, 4'd2, 4'd3: decay = 40'($signed(divisor) >>> 4);
      4'd4: decay = 40'($signed(divisor) >>> 5);
      4'd5: decay = 40'($signed(divisor) >>> 6);
      4'd6: decay = 40'($signed(divisor) >>> 7);
      4'd7: decay = 40'($signed(divisor) >>> 8);
      default: decay = 40'($signed(divisor) >>> 9);
    endcase
  end

  always_ff @(posedge clk) begin
    if (forget_load) begin
      row_x <= divisor;
      row_x_term <= ~decay;
      row_x_unit <= 1'b1;
    end else if (row_load) begin
      if (linear) begin
        row_x <= phase_x_next;
        row_y <= phase_y_next;
        row_x_term <= 40'($signed(divisor) >>> (PHASE_DIGITS - 2)) ^ {40{~phase_x_next[39]}};
        row_y_term <= 40'($signed(divisor) >>> (PHASE_DIGITS - 2)) ^ {40{~phase_y_next[39]}};
        row_x_unit <= ~phase_x_next[39];
        row_y_unit <= ~phase_y_next[39];
      end else begin
        row_x <= row_x_next;
        row_y <= gain_result;
        row_x_term <= gain_result & {40{~(phase_zero_re & phase_zero_im)}};
        row_y_term <= ~row_x_next;
        row_x_unit <= 1'b0;
        row_y_unit <= 1'b1;
      end
    end else begin
      row_x <= row_x_next;
      row_y <= row_y_next;
      if (row_linear) begin
        row_x_term <= row_shifted_x ^ {40{~row_x_next[39]}};
        row_y_term <= row_shifted_x ^ {40{~row_y_next[39]}};
        row_x_unit <= ~row_x_next[39];
        row_y_unit <= ~row_y_next[39];
      end else begin
        row_x_term <= (row_shifted_x ^ {40{row_direction}}) & {40{~identity}};
        row_y_term <= row_shifted_y ^ {40{~row_direction}};
        row_x_unit <= row_direction & ~identity;
        row_y_unit <= ~row_direction;
      end
      if (row_count < 4'(STEPS)) begin
        row_bits_x <= {row_bits_x[STEPS-3:0], row_linear ? ~row_x_next[39] : row_direction};
      end
      if (row_count <= 4'(ROW_DIGITS)) begin
        row_bits_y <= {row_bits_y[ROW_DIGITS-2:0], ~row_y_next[39]};
      end
    end
  end

  // The flush threshold is R_ii below 2^(m+10).
  logic threshold_low;

  always_comb begin
    case (forget)
      4'd0, 4'd1, 4'd2, 4'd3: threshold_low = diag[31] | ~(|diag[30:13]);
      4'd4: threshold_low = diag[31] | ~(|diag[30:14]);
      4'd5: threshold_low = diag[31] | ~(|diag[30:15]);
      4'd6: threshold_low = diag[31] | ~(|diag[30:16]);
      4'd7: threshold_low = diag[31] | ~(|diag[30:17]);
      default: threshold_low = diag[31] | ~(|diag[30:18]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_diag <= diag;
      row_linear <= linear;
      row_quadrant <= phase_quadrant;
      row_zero_re <= phase_zero_re;
      row_zero_im <= phase_zero_im;
      low_diag <= threshold_low;
      out_tag <= tag;
      held_bits_x <= {phase_bits_x, linear ? ~phase_x_next[39] : 1'b0};
      held_bits_y <= {phase_bits_y, ~phase_y_next[39]};
    end
  end

  // OUTPUT
  // Directions leave with s_0 in bit 0 and digits with the weight 2^1 digit
  // in the top bit. The first row direction is s = -1.
  logic                     rotate;
  logic                     quotient_zero_re;
  logic                     quotient_zero_im;
  logic [STEPS-1:0]         phase_directions;
  logic [STEPS-1:0]         row_directions;

  assign rotate = ~row_linear & ~identity;
  assign quotient_zero_re = row_zero_re | low_diag;
  assign quotient_zero_im = row_zero_im | low_diag;

  always_comb begin
    for (int i = 0; i < STEPS; i++) begin
      phase_directions[i] = held_bits_x[PHASE_DIGITS-1-i];
    end
    row_directions[0] = 1'b0;
    for (int i = 1; i < STEPS; i++) begin
      row_directions[i] = row_bits_x[STEPS-1-i];
    end
  end

  always_ff @(posedge clk) begin
    if (root) begin
      out_diag <= row_linear ? row_diag : saturate(gain_result[39:3]);
      out_rotation.linear <= row_linear;
      out_rotation.identity <= row_linear ? quotient_zero_re & quotient_zero_im : identity;
      out_rotation.zero_re <= row_linear & quotient_zero_re;
      out_rotation.zero_im <= row_linear & quotient_zero_im;
      out_rotation.quadrant <= rotate ? row_quadrant : 2'b00;
      out_rotation.phase <= rotate ? phase_directions : '0;
      out_rotation.row <= rotate ? row_directions : '0;
      out_rotation.quotient_re <= (row_linear & ~quotient_zero_re)
                                  ? {held_bits_x, row_bits_x[STEPS-2 -: ROW_DIGITS]} : '0;
      out_rotation.quotient_im <= (row_linear & ~quotient_zero_im)
                                  ? {held_bits_y, row_bits_y} : '0;
    end
  end

endmodule
