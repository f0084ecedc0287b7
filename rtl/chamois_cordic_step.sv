// One CORDIC micro-rotation, or one linear step, on a pair of 40-bit lanes.
module chamois_cordic_step #(
  parameter int SHIFT = 0
) (
  input  logic        linear,      // add the terms instead of rotating
  input  logic        direction,   // set for s = +1
  input  logic        x_negate,    // linear: subtract x_term
  input  logic        y_negate,
  input  logic [39:0] x_term,
  input  logic [39:0] y_term,
  input  logic [39:0] x_in,
  input  logic [39:0] y_in,
  output logic [39:0] x_out,
  output logic [39:0] y_out
);

  logic [39:0] x_operand;
  logic [39:0] y_operand;
  logic        x_subtract;
  logic        y_subtract;

  // OPERANDS
  assign x_operand = linear ? x_term : 40'($signed(y_in) >>> SHIFT);
  assign y_operand = linear ? y_term : 40'($signed(x_in) >>> SHIFT);
  assign x_subtract = linear ? x_negate : direction;
  assign y_subtract = linear ? y_negate : ~direction;

  // ADDERS
  assign x_out = x_in + (x_operand ^ {40{x_subtract}}) + 40'(x_subtract);
  assign y_out = y_in + (y_operand ^ {40{y_subtract}}) + 40'(y_subtract);

endmodule
