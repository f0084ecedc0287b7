// Two micro-rotations with known directions, or three linear terms, in one add per lane.
module chamois_cordic_pair #(
  parameter int SHIFT = 2          // first micro-rotation i, the second is i+1
) (
  input  logic             linear,     // add the terms instead of rotating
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

  // Four operands and three unit bits. Two carry-save rows take the first two
  // units in their free low bits, and the late unit enters the carries after
  // the prefix tree.
  function automatic logic [39:0] add_four(input logic [39:0] a, input logic [39:0] b,
                                           input logic [39:0] c, input logic [39:0] d,
                                           input logic [1:0] units, input logic late);
    logic [39:0] sum_first;
    logic [39:0] carry_first;
    logic [39:0] sum_second;
    logic [39:0] carry_second;
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    sum_first = a ^ b ^ c;
    carry_first = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), units[0]};
    sum_second = sum_first ^ carry_first ^ d;
    carry_second = {(sum_first[38:0] & carry_first[38:0]) | (sum_first[38:0] & d[38:0])
                    | (carry_first[38:0] & d[38:0]), units[1]};
    generate_bits = sum_second & carry_second;
    propagate_bits = sum_second ^ carry_second;
    for (int distance = 1; distance < 40; distance = 2 * distance) begin
      for (int i = 39; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return sum_second ^ carry_second
           ^ {generate_bits[38:0] | (propagate_bits[38:0] & {39{late}}), late};
  endfunction

  logic x_carry;
  logic y_carry;

  // X LANE
  // x - s0*(y >>> i) - s1*(y1 >>> (i+1)), with y1 = y + s0*(x >>> i)
  assign x_carry = low_carry(y_in[NEXT-1:0], x_in[SHIFT +: NEXT], ~direction[0]);
  assign x_out = add_four(
      x_in,
      linear ? x_term[0] ^ {40{x_negate[0]}} : shifted(y_in, SHIFT, direction[0]),
      linear ? x_term[1] ^ {40{x_negate[1]}} : shifted(y_in, NEXT, direction[1]),
      linear ? x_term[2] ^ {40{x_negate[2]}}
             : shifted(x_in, SHIFT + NEXT, direction[0] ~^ direction[1]),
      linear ? x_negate[1:0] : direction,
      linear ? x_negate[2] : x_carry ^ direction[1]);

  // Y LANE
  // y + s0*(x >>> i) + s1*(x1 >>> (i+1)), with x1 = x - s0*(y >>> i)
  assign y_carry = low_carry(x_in[NEXT-1:0], y_in[SHIFT +: NEXT], direction[0]);
  assign y_out = add_four(
      y_in,
      linear ? y_term[0] ^ {40{y_negate[0]}} : shifted(x_in, SHIFT, ~direction[0]),
      linear ? y_term[1] ^ {40{y_negate[1]}} : shifted(x_in, NEXT, ~direction[1]),
      linear ? y_term[2] ^ {40{y_negate[2]}}
             : shifted(y_in, SHIFT + NEXT, direction[0] ~^ direction[1]),
      linear ? y_negate[1:0] : ~direction,
      linear ? y_negate[2] : y_carry ^ ~direction[1]);

endmodule
