// CORDIC gain removal, 10 shifted terms of v summed in carry-save form.
module chamois_gain #(
  parameter bit ROUND = 1'b0   // add 4, the rounding of a later to_entry
) (
  input  logic        scale,   // 1: scale(v), 0: v + w
  input  logic [39:0] v,
  input  logic [39:0] w,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  localparam int TERMS = 10;
  localparam int SHIFTS [TERMS] = '{1, 3, 6, 9, 12, 14, 16, 20, 23, 28};
  localparam bit NEGATIVE [TERMS] = '{0, 0, 1, 1, 1, 0, 0, 1, 1, 0};

  // Every term is written with its sign bit flipped and no sign extension,
  // which moves -2^(39-k) per term into one constant. A negated term is the
  // complement plus one, and the ones go into the constant too.
  function automatic logic [39:0] scale_constant();
    logic [39:0] total;
    total = ROUND ? 40'd4 : 40'd0;
    for (int j = 0; j < TERMS; j++) begin
      total = total - (40'd1 << (39 - SHIFTS[j]));
      if (NEGATIVE[j]) begin
        total = total + 40'd1;
      end
    end
    return total;
  endfunction

  localparam logic [39:0] SCALE_CONSTANT = scale_constant();
  localparam logic [39:0] PASS_CONSTANT = ROUND ? 40'd4 : 40'd0;

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b,
                                           input logic [39:0] c);
    return {a ^ b ^ c, (a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
  endfunction

  logic [39:0] terms [TERMS+1];
  logic [39:0] level1 [8];
  logic [39:0] level2 [6];
  logic [39:0] level3 [4];
  logic [39:0] level4 [3];

  // TERMS
  for (genvar j = 0; j < TERMS; j++) begin : term
    logic [39:0] scaled;
    if (NEGATIVE[j]) begin : negative
      assign scaled = 40'({v[39], ~v[38:SHIFTS[j]]});
    end else begin : positive
      assign scaled = 40'({~v[39], v[38:SHIFTS[j]]});
    end
    if (j == 0) begin : first
      assign terms[j] = scale ? scaled : v;
    end else if (j == 1) begin : second
      assign terms[j] = scale ? scaled : w;
    end else begin : other
      assign terms[j] = scaled & {40{scale}};
    end
  end
  assign terms[TERMS] = scale ? SCALE_CONSTANT : PASS_CONSTANT;

  // CARRY-SAVE TREE
  for (genvar j = 0; j < 3; j++) begin : row1
    assign {level1[2*j], level1[2*j+1]} = compress(terms[3*j], terms[3*j+1], terms[3*j+2]);
  end
  assign level1[6] = terms[9];
  assign level1[7] = terms[TERMS];

  for (genvar j = 0; j < 2; j++) begin : row2
    assign {level2[2*j], level2[2*j+1]} = compress(level1[3*j], level1[3*j+1], level1[3*j+2]);
  end
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar j = 0; j < 2; j++) begin : row3
    assign {level3[2*j], level3[2*j+1]} = compress(level2[3*j], level2[3*j+1], level2[3*j+2]);
  end

  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {sum, carry} = compress(level4[0], level4[1], level4[2]);

endmodule
