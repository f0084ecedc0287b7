// Carry-propagate add of a gain result and conversion to a saturated entry.
module chamois_entry_round (
  input  logic [39:0] sum,     // carry-save value, rounding 4 included
  input  logic [39:0] carry,
  output logic [31:0] entry
);

  logic [39:0] total;
  logic        wrapped;
  logic        fits;

  assign total = sum + carry;

  // A value within 4 of the top wraps when the rounding 4 is added, and the
  // total then lies in the lowest four codes, which no other value reaches.
  assign wrapped = total[39:2] == {1'b1, 37'd0};
  assign fits = (&total[39:34]) | ~(|total[39:34]);

  always_comb begin
    if (wrapped) begin
      entry = 32'h7fff_ffff;
    end else if (fits) begin
      entry = 32'(total >> 3);
    end else begin
      entry = total[39] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  end

endmodule
