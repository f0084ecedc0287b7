// Carry-propagate add of a gain result and conversion to a saturated entry.
module chamois_entry_round (
  input  logic [39:0] sum,     // carry-save value, rounding 4 included
  input  logic [39:0] carry,
  output logic [31:0] entry
);

  logic [39:0] total;
  logic        fits;

  assign total = sum + carry;

  // The rounding 4 cannot wrap the total: no result of the units comes
  // within 2^38 of the top of the internal word.
  assign fits = (&total[39:34]) | ~(|total[39:34]);

  always_comb begin
    if (fits) begin
      entry = 32'(total >> 3);
    end else begin
      entry = total[39] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  end

endmodule
