// History memory stand-in.
module chamois_history_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [191:0] wdata,
  output logic [191:0] rdata,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);
  logic [255:0] mem [64];
  logic [255:0] out;
  always_ff @(posedge clk) begin
    if (bist_active ? bist_ce : ce) begin
      if (bist_active ? bist_we : we)
        mem[bist_active ? bist_addr : addr] <= bist_active ? bist_wdata : {64'b0, wdata};
      else
        out <= mem[bist_active ? bist_addr : addr];
    end
  end
  assign rdata = out[191:0];
  assign bist_rdata = out;
endmodule
