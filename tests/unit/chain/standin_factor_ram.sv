// Factor memory stand-in.
module chamois_factor_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_active,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);
  logic [63:0] mem [128];
  logic [63:0] out;
  always_ff @(posedge clk) begin
    if (bist_active ? bist_ren : ren)
      out <= mem[bist_active ? bist_raddr : raddr];
    if (bist_active ? bist_wen : wen)
      mem[bist_active ? bist_waddr : waddr] <= bist_active ? bist_wdata : wdata;
  end
  assign rdata = out;
  assign bist_rdata = out;
endmodule
