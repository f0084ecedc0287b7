// Weight memory stand-in.
module chamois_weight_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [4:0]  bist_addr,
  input  logic [45:0] bist_wdata,
  output logic [45:0] bist_rdata
);
  logic [45:0] mem [32];
  logic [45:0] out;
  always_ff @(posedge clk) begin
    if (bist_active ? bist_ce : ce) begin
      if (bist_active ? bist_we : we)
        mem[bist_active ? bist_addr : addr] <= bist_active ? bist_wdata : wdata;
      else
        out <= mem[bist_active ? bist_addr : addr];
    end
  end
  assign rdata = out;
  assign bist_rdata = out;
endmodule
