module fakeram7_64x256 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0] addr_in,
  input [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];
  string path;

  initial path = $sformatf("%m");

  function automatic [255:0] stored(input [5:0] word, input [255:0] data);
    stored = data;
    if (chamois_macro_fault::hits(path, int'(word)))
      stored = (data & ~(256'(1) << chamois_macro_fault::bit_index))
             | (256'(chamois_macro_fault::value) << chamois_macro_fault::bit_index);
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= stored(addr_in, wd_in);
    else if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
