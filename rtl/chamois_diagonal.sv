// Bank and word of the diagonal entry of a factor row.
module chamois_diagonal (
  input  logic [4:0] row,
  output logic [1:0] bank,
  output logic [6:0] word
);

  logic [8:0] address;                      // {word, bank}

  // Row 24 names the first spare word, the entry after the last diagonal.
  always_comb begin
    case (row)
      5'd0: address = {7'd0, 2'd0};
      5'd1: address = {7'd8, 2'd1};
      5'd2: address = {7'd16, 2'd1};
      5'd3: address = {7'd24, 2'd0};
      5'd4: address = {7'd31, 2'd1};
      5'd5: address = {7'd38, 2'd1};
      5'd6: address = {7'd45, 2'd0};
      5'd7: address = {7'd51, 2'd1};
      5'd8: address = {7'd57, 2'd1};
      5'd9: address = {7'd63, 2'd0};
      5'd10: address = {7'd68, 2'd1};
      5'd11: address = {7'd73, 2'd1};
      5'd12: address = {7'd78, 2'd0};
      5'd13: address = {7'd82, 2'd1};
      5'd14: address = {7'd86, 2'd1};
      5'd15: address = {7'd90, 2'd0};
      5'd16: address = {7'd93, 2'd1};
      5'd17: address = {7'd96, 2'd1};
      5'd18: address = {7'd99, 2'd0};
      5'd19: address = {7'd101, 2'd1};
      5'd20: address = {7'd103, 2'd1};
      5'd21: address = {7'd105, 2'd0};
      5'd22: address = {7'd106, 2'd1};
      5'd23: address = {7'd107, 2'd1};
      default: address = {7'd108, 2'd0};
    endcase
  end

  assign word = address[8:2];
  assign bank = address[1:0];

endmodule
