// Sum of four 40-bit operands and three unit bits, modulo 2^40.
module chamois_sum4 (
  input  logic [39:0] a,
  input  logic [39:0] b,
  input  logic [39:0] c,
  input  logic [39:0] d,
  input  logic [2:0]  units,   // units[2] is the carry in of the final add, the latest input
  output logic [39:0] sum
);

  logic [39:0] sum_first;
  logic [39:0] carry_first;
  logic [39:0] sum_second;
  logic [39:0] carry_second;

  // Two carry-save rows. The free low bit of each carry row takes a unit.
  assign sum_first = a ^ b ^ c;
  assign carry_first = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), units[0]};
  assign sum_second = sum_first ^ carry_first ^ d;
  assign carry_second = {(sum_first[38:0] & carry_first[38:0]) | (sum_first[38:0] & d[38:0])
                         | (carry_first[38:0] & d[38:0]), units[1]};

  assign sum = sum_second + carry_second + 40'(units[2]);

endmodule
