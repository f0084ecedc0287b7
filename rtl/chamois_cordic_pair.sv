// Two micro-rotations with known directions, or two linear steps, in one add per lane.
module chamois_cordic_pair #(
  parameter int SHIFT = 2          // first micro-rotation i, the second is i+1
) (
  input  logic             linear,     // add the terms instead of rotating
  input  logic [1:0]       direction,  // set for s = +1
  input  logic [1:0]       x_negate,   // linear: subtract the term
  input  logic [1:0]       y_negate,
  input  logic [1:0][39:0] x_term,
  input  logic [1:0][39:0] y_term,
  input  logic [39:0]      x_in,
  input  logic [39:0]      y_in,
  output logic [39:0]      x_out,
  output logic [39:0]      y_out
);

  // Each lane adds its own start value, the other lane shifted by i, and the
  // other lane after the first micro-rotation shifted by i+1. That last
  // operand is split exactly as floor((b + v)/2^k) = (b >>> k) + (v >>> k)
  // + carry_k, where carry_k comes out of the low k bits of b + v. The split
  // needs the first micro-rotation not to wrap, which holds for operands that
  // start as entries.
  localparam int NEXT = SHIFT + 1;

  function automatic logic low_carry(input logic [NEXT-1:0] base, input logic [NEXT-1:0] other,
                                     input logic invert);
    logic [NEXT:0] total;
    total = {1'b0, base} + {1'b0, other ^ {NEXT{invert}}} + (NEXT+1)'(invert);
    return total[NEXT];
  endfunction

  function automatic logic [39:0] shifted(input logic [39:0] value, input int distance,
                                          input logic invert);
    return 40'($signed(value) >>> distance) ^ {40{invert}};
  endfunction

  logic        x_carry;
  logic        y_carry;
  logic [39:0] x_first;
  logic [39:0] x_second;
  logic [39:0] x_third;
  logic [2:0]  x_units;
  logic [39:0] y_first;
  logic [39:0] y_second;
  logic [39:0] y_third;
  logic [2:0]  y_units;

  // X LANE
  // x - s0*(y >>> i) - s1*(y1 >>> (i+1)), with y1 = y + s0*(x >>> i)
  assign x_carry = low_carry(y_in[NEXT-1:0], x_in[SHIFT +: NEXT], ~direction[0]);
  assign x_first = linear ? x_term[0] ^ {40{x_negate[0]}} : shifted(y_in, SHIFT, direction[0]);
  assign x_second = linear ? x_term[1] ^ {40{x_negate[1]}} : shifted(y_in, NEXT, direction[1]);
  assign x_third = linear ? 40'd0 : shifted(x_in, SHIFT + NEXT, direction[0] ~^ direction[1]);
  assign x_units = linear ? {1'b0, x_negate[1], x_negate[0]}
                          : {x_carry ^ direction[1], direction[1], direction[0]};

  chamois_sum4 u_x (
    .a     (x_in),
    .b     (x_first),
    .c     (x_second),
    .d     (x_third),
    .units (x_units),
    .sum   (x_out)
  );

  // Y LANE
  // y + s0*(x >>> i) + s1*(x1 >>> (i+1)), with x1 = x - s0*(y >>> i)
  assign y_carry = low_carry(x_in[NEXT-1:0], y_in[SHIFT +: NEXT], direction[0]);
  assign y_first = linear ? y_term[0] ^ {40{y_negate[0]}} : shifted(x_in, SHIFT, ~direction[0]);
  assign y_second = linear ? y_term[1] ^ {40{y_negate[1]}} : shifted(x_in, NEXT, ~direction[1]);
  assign y_third = linear ? 40'd0 : shifted(y_in, SHIFT + NEXT, direction[0] ~^ direction[1]);
  assign y_units = linear ? {1'b0, y_negate[1], y_negate[0]}
                          : {y_carry ^ ~direction[1], ~direction[1], ~direction[0]};

  chamois_sum4 u_y (
    .a     (y_in),
    .b     (y_first),
    .c     (y_second),
    .d     (y_third),
    .units (y_units),
    .sum   (y_out)
  );

endmodule
