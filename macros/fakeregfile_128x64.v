module fakeregfile_128x64 (
  input rclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wclk,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  string path;

  initial path = $sformatf("%m");

  function automatic [63:0] stored(input [6:0] word, input [63:0] data);
    stored = data;
    if (chamois_macro_fault::hits(path, int'(word)))
      stored = (data & ~(64'(1) << chamois_macro_fault::bit_index))
             | (64'(chamois_macro_fault::value) << chamois_macro_fault::bit_index);
  endfunction

  // A read of the word written on the same edge returns the old data.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= stored(waddr_in, (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
  end

endmodule
