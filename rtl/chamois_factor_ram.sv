// Factor bank memory with its BIST port.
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

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // PORT SELECT
  assign macro_ren = bist_active ? bist_ren : ren;
  assign macro_raddr = bist_active ? bist_raddr : raddr;
  assign macro_wen = bist_active ? bist_wen : wen;
  assign macro_waddr = bist_active ? bist_waddr : waddr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  assign rdata = macro_rdata;
  assign bist_rdata = macro_rdata;

endmodule
