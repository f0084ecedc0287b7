// Two vectoring micro-rotations, or two division steps, with the second direction taken late.
module chamois_vector_pair #(
  parameter int SHIFT = 2,         // first micro-rotation i, the second is i+1
  parameter bit TURN = 1'b0        // quadrant turn before micro-rotation 0
) (
  input  logic             linear,     // two division steps on each lane
  input  logic [1:0][39:0] term,       // divisor terms of the two steps
  input  logic [39:0]      x_in,
  input  logic [39:0]      y_in,
  output logic [39:0]      x_out,
  output logic [39:0]      y_out,
  output logic [1:0]       direction,  // set for s = +1
  output logic [1:0]       x_digit,    // set for digit +1
  output logic [1:0]       y_digit
);

  // Both outcomes of the second direction are added in parallel, and the
  // sign of the first step picks one. A chain of two adds does not fit the
  // clock. In a division the lanes hold two remainders and each lane takes
  // its own digits.
  localparam int NEXT = SHIFT + 1;

  logic             x_sign;
  logic             y_sign;
  logic             x_step_sign;   // sign of each lane after the first step
  logic             y_step_sign;
  logic [1:0]       first;
  logic [1:0][39:0] x_candidate;
  logic [1:0][39:0] y_candidate;

  assign x_sign = x_in[39];
  assign y_sign = y_in[39];
  assign first = {~y_sign, ~x_sign};

  // OUTCOMES
  if (TURN) begin : turn
    logic [1:0] quadrant;

    // y1 of the turn: y + s0*x unturned, -x - y or x - y turned
    assign quadrant = {x_sign & y_sign, x_sign};
    assign y_step_sign = 1'((40'(linear ? y_in : y_in ^ {40{x_sign}})
                             + ((linear ? term[0] : x_in) ^ {40{~y_sign}})
                             + 40'(first[1]) + 40'(!linear && x_sign)) >> 39);

    for (genvar n = 0; n < 2; n++) begin : outcome
      chamois_turn_pair u_pair (
        .linear    (linear),
        .quadrant  (quadrant),
        .direction ({1'(n), y_sign}),
        .x_negate  ({1'b0, 1'(n), first[0]}),
        .y_negate  ({1'b0, 1'(n), first[1]}),
        .x_term    ({40'd0, term}),
        .y_term    ({40'd0, term}),
        .x_in      (x_in),
        .y_in      (y_in),
        .x_out     (x_candidate[n]),
        .y_out     (y_candidate[n])
      );
    end
  end else begin : plain
    logic x_carry;
    logic y_carry;

    // The two outcomes of a fused pair as in the rotation cell, with the
    // second direction fixed to each value.
    function automatic logic low_carry(input logic [NEXT-1:0] base,
                                       input logic [NEXT-1:0] other, input logic invert);
      logic [NEXT:0] total;
      total = {1'b0, base} + {1'b0, other ^ {NEXT{invert}}} + (NEXT+1)'(invert);
      return total[NEXT];
    endfunction

    function automatic logic [39:0] shifted(input logic [39:0] value, input int distance,
                                            input logic invert);
      return 40'($signed(value) >>> distance) ^ {40{invert}};
    endfunction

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

    assign y_step_sign = 1'((y_in + ((linear ? term[0] : 40'($signed(x_in) >>> SHIFT))
                                     ^ {40{~y_sign}}) + 40'(first[1])) >> 39);
    assign x_carry = low_carry(y_in[NEXT-1:0], x_in[SHIFT +: NEXT], ~y_sign);
    assign y_carry = low_carry(x_in[NEXT-1:0], y_in[SHIFT +: NEXT], y_sign);

    for (genvar n = 0; n < 2; n++) begin : outcome
      localparam bit SECOND = 1'(n);

      assign x_candidate[n] = add_four(
          x_in,
          linear ? term[0] ^ {40{first[0]}} : shifted(y_in, SHIFT, y_sign),
          linear ? term[1] ^ {40{SECOND}} : shifted(y_in, NEXT, SECOND),
          linear ? 40'd0 : shifted(x_in, SHIFT + NEXT, y_sign ~^ SECOND),
          {SECOND, linear ? first[0] : y_sign},
          ~linear & (x_carry ^ SECOND));

      assign y_candidate[n] = add_four(
          y_in,
          (linear ? term[0] : 40'($signed(x_in) >>> SHIFT)) ^ {40{first[1]}},
          linear ? term[1] ^ {40{SECOND}} : shifted(x_in, NEXT, ~SECOND),
          linear ? 40'd0 : shifted(y_in, SHIFT + NEXT, y_sign ~^ SECOND),
          {linear ? SECOND : ~SECOND, first[1]},
          ~linear & (y_carry ^ ~SECOND));
    end
  end

  // The x remainder after the first step is needed in a division only.
  assign x_step_sign = 1'((x_in + (term[0] ^ {40{first[0]}}) + 40'(first[0])) >> 39);

  // SELECTION
  assign direction = {y_step_sign, y_sign};
  assign x_digit = {~x_step_sign, first[0]};
  assign y_digit = {~y_step_sign, first[1]};
  assign x_out = x_candidate[linear ? x_digit[1] : direction[1]];
  assign y_out = y_candidate[linear ? y_digit[1] : direction[1]];

endmodule
