// Forgetting scale beta(v) = v - (v >>> (m+1)) of an entry, in internal format.
module chamois_forget #(
  parameter bit ROUND = 1'b0   // add 4, the rounding of a later to_entry
) (
  input  logic [3:0]  forget,
  input  logic [31:0] entry,
  output logic [39:0] scaled
);

  logic [39:0] value;
  logic [39:0] decay;

  assign value = {{5{entry[31]}}, entry, 3'b000};

  always_comb begin
    case (forget)
      4'd0, 4'd1, 4'd2, 4'd3: decay = 40'($signed(value) >>> 4);
      4'd4: decay = 40'($signed(value) >>> 5);
      4'd5: decay = 40'($signed(value) >>> 6);
      4'd6: decay = 40'($signed(value) >>> 7);
      4'd7: decay = 40'($signed(value) >>> 8);
      default: decay = 40'($signed(value) >>> 9);
    endcase
  end

  // The low three bits of value are zero, so the rounding 4 is an OR.
  assign scaled = (value | (ROUND ? 40'd4 : 40'd0)) - decay;

endmodule
