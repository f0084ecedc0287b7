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

  // FIRST STEP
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
        .x_negate  ({1'(n), first[0]}),
        .y_negate  ({1'(n), first[1]}),
        .x_term    (term),
        .y_term    (term),
        .x_in      (x_in),
        .y_in      (y_in),
        .x_out     (x_candidate[n]),
        .y_out     (y_candidate[n])
      );
    end
  end else begin : plain
    assign y_step_sign = 1'((y_in + ((linear ? term[0] : 40'($signed(x_in) >>> SHIFT))
                                     ^ {40{~y_sign}}) + 40'(first[1])) >> 39);

    for (genvar n = 0; n < 2; n++) begin : outcome
      chamois_cordic_pair #(.SHIFT(SHIFT)) u_pair (
        .linear    (linear),
        .direction ({1'(n), y_sign}),
        .x_negate  ({1'(n), first[0]}),
        .y_negate  ({1'(n), first[1]}),
        .x_term    (term),
        .y_term    (term),
        .x_in      (x_in),
        .y_in      (y_in),
        .x_out     (x_candidate[n]),
        .y_out     (y_candidate[n])
      );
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
