module fakeram_32x46 (
  input clk,
  input ce_in,
  input we_in,
  input [4:0] addr_in,
  input [45:0] wd_in,
  output reg [45:0] rd_out
);

  reg [45:0] mem [0:31];
  string path;

  initial path = $sformatf("%m");

  function automatic [45:0] stored(input [4:0] word, input [45:0] data);
    stored = data;
    if (chamois_macro_fault::hits(path, int'(word)))
      stored = (data & ~(46'(1) << chamois_macro_fault::bit_index))
             | (46'(chamois_macro_fault::value) << chamois_macro_fault::bit_index);
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= stored(addr_in, wd_in);
    else if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
