// Quadrant turn and micro-rotations 0 and 1 with known directions, or three linear terms.
module chamois_turn_pair (
  input  logic             linear,     // add the terms instead of rotating
  input  logic [1:0]       quadrant,   // 01 (y,-x), 11 (-y,x), else no turn
  input  logic [1:0]       direction,  // set for s = +1
  input  logic [2:0]       x_negate,   // linear: subtract the term
  input  logic [2:0]       y_negate,
  input  logic [2:0][39:0] x_term,
  input  logic [2:0][39:0] y_term,
  input  logic [39:0]      x_in,
  input  logic [39:0]      y_in,
  output logic [39:0]      x_out,
  output logic [39:0]      y_out
);

  // After the turn and micro-rotation 0 both lanes are +-x +-y. The inputs
  // come from entries and are multiples of 8, so micro-rotation 1 shifts
  // them exactly and each result is a signed sum of x, y, x/2 and y/2. At
  // most three of the four terms are negative, and each needs a unit bit.
  logic       turned;
  logic       flip;
  logic [3:0] x_signs;      // negative x, y, x/2, y/2
  logic [3:0] y_signs;
  logic [2:0] x_units;
  logic [2:0] y_units;
  logic       x0_negative;  // x1 = x0_sign*x + y0_sign*y
  logic       y0_negative;
  logic       x1_negative;  // y1 = x1_sign*x + y1_sign*y
  logic       y1_negative;

  // Four operands and three unit bits, two of them in the free low bits of
  // the carry-save rows.
  function automatic logic [39:0] add_four(input logic [39:0] a, input logic [39:0] b,
                                           input logic [39:0] c, input logic [39:0] d,
                                           input logic [2:0] units);
    logic [39:0] sum_first;
    logic [39:0] carry_first;
    logic [39:0] sum_second;
    logic [39:0] carry_second;
    sum_first = a ^ b ^ c;
    carry_first = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), units[0]};
    sum_second = sum_first ^ carry_first ^ d;
    carry_second = {(sum_first[38:0] & carry_first[38:0]) | (sum_first[38:0] & d[38:0])
                    | (carry_first[38:0] & d[38:0]), units[1]};
    return sum_second + carry_second + 40'(units[2]);
  endfunction

  function automatic logic [2:0] units_of(input logic [3:0] signs);
    logic [2:0] count;
    count = 3'(signs[0]) + 3'(signs[1]) + 3'(signs[2]) + 3'(signs[3]);
    return {count >= 3'd3, count >= 3'd2, count >= 3'd1};
  endfunction

  // SIGNS
  assign turned = quadrant[0];
  assign flip = quadrant[1];
  assign x0_negative = turned & (flip ~^ direction[0]);
  assign y0_negative = turned ? flip : direction[0];
  assign x1_negative = turned ? ~flip : ~direction[0];
  assign y1_negative = x0_negative;
  assign x_signs = {direction[1] ^ y1_negative, direction[1] ^ x1_negative, y0_negative,
                    x0_negative};
  assign y_signs = {direction[1] ~^ y0_negative, direction[1] ~^ x0_negative, y1_negative,
                    x1_negative};
  assign x_units = linear ? x_negate : units_of(x_signs);
  assign y_units = linear ? y_negate : units_of(y_signs);

  // ADDERS
  assign x_out = add_four(
      linear ? x_in : x_in ^ {40{x_signs[0]}},
      linear ? x_term[0] ^ {40{x_negate[0]}} : y_in ^ {40{x_signs[1]}},
      linear ? x_term[1] ^ {40{x_negate[1]}} : 40'($signed(x_in) >>> 1) ^ {40{x_signs[2]}},
      linear ? x_term[2] ^ {40{x_negate[2]}} : 40'($signed(y_in) >>> 1) ^ {40{x_signs[3]}},
      x_units);

  assign y_out = add_four(
      linear ? y_in : x_in ^ {40{y_signs[0]}},
      linear ? y_term[0] ^ {40{y_negate[0]}} : y_in ^ {40{y_signs[1]}},
      linear ? y_term[1] ^ {40{y_negate[1]}} : 40'($signed(x_in) >>> 1) ^ {40{y_signs[2]}},
      linear ? y_term[2] ^ {40{y_negate[2]}} : 40'($signed(y_in) >>> 1) ^ {40{y_signs[3]}},
      y_units);

endmodule
