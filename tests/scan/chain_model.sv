// Shift model of the partition's four scan chains, for top-level runs without its netlist.
module chamois_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [23:0] txb_data,
  input  logic [2:0]  txb_index,
  input  logic        txb_valid,
  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  output logic [23:0] cancel_data,
  output logic        cancel_valid,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        adapt_enable,
  input  logic        adapt_frame,
  input  logic        adapt_update,
  input  logic        adapt_flush,
  input  logic        adapt_swap,
  output logic        adapt_ready,
  output logic        adapt_overrun,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_pass
);

  localparam int MAX_LENGTH = 8192;

  // The lengths are those of chains 0 to 3, which every copy shares.
  int length [4];
  int position [4];
  bit stages [4][MAX_LENGTH];

  initial
    for (int k = 0; k < 4; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]))
        $fatal(1, "no +length%0d", k);
      if (length[k] < 1 || length[k] > MAX_LENGTH)
        $fatal(1, "chain length %0d out of range", length[k]);
      position[k] = 0;
    end

  // Each chain is a ring of its length, and the output is the bit taken
  // length - 1 edges before. Every scan flop inverts, so the output is
  // inverted when the length is odd.
  always @(posedge clk)
    if (scan_enable)
      for (int k = 0; k < 4; k++) begin
        stages[k][position[k]] = scan_in[k];
        position[k] = (position[k] + 1) % length[k];
        scan_out[k] <= stages[k][position[k]] ^ length[k][0];
      end

  assign cancel_data = '0;
  assign cancel_valid = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign adapt_ready = 1'b0;
  assign adapt_overrun = 1'b0;
  assign bist_busy = 1'b0;
  assign bist_pass = 1'b0;

endmodule
