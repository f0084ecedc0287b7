// Port-only partition for synthesis of the top alone.
(* blackbox *)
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
endmodule
