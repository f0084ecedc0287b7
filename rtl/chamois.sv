// Chamois-SIC top level: eight receive-chain partitions, the south strip, the register port and test control.
module chamois
  import chamois_pkg::*;
(
  // south edge
  input  logic                 tx_valid,
  input  logic                 rx_valid,
  output logic                 cancel_valid,
  input  logic [CHAINS*24-1:0] tx_data,
  input  logic [CHAINS*24-1:0] rx_data,
  output logic [CHAINS*24-1:0] cancel_data,

  // west edge
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          reg_addr,         // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  input  logic                 scan_enable,
  input  logic [3:0]           shift_clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [33:0]          scan_in,          // bits 33:32 are stitched by scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output logic [33:0]          scan_out
);

  // clocks and resets
  logic                 strip_clk;
  logic                 core_clk;
  logic                 register_clk;
  logic [CHAINS-1:0]    partition_clk;
  logic                 strip_rst_n;
  logic                 core_rst_n;
  logic                 register_rst_n;
  logic                 shift_select;

  // register access
  logic                 access_valid;
  logic                 access_write;
  logic [9:0]           access_word;
  logic [31:0]          access_wdata;
  logic                 access_done;
  logic [31:0]          access_rdata;

  // top registers and status
  logic [CHAINS-1:0]    adapt_enable;
  logic                 bist_write;
  logic                 test_write;
  logic                 test_data;
  logic                 scan_mode;
  logic [CHAINS-1:0]    overrun_clear;
  logic [CHAINS-1:0]    overrun;
  logic [31:0]          frame_count;
  logic                 running;
  logic                 bist_start;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_pass;
  logic                 chains_ready;
  logic                 chains_settled;
  logic                 chains_bist_busy;
  logic                 chains_bist_pass;
  logic [CHAINS-1:0]    chains_overrun;
  logic [3:0]           power_index;
  logic [31:0]          power;

  // sample strobe and commands
  logic                 sample_valid;
  logic                 adapt_frame;
  logic                 adapt_update;
  logic                 adapt_flush;
  logic                 adapt_swap;
  logic                 sample_counted;
  logic                 sample_first;
  logic                 sample_last;
  logic                 meter_valid;
  logic [23:0]          meter_sample;

  // partition ports
  logic [CHAINS-1:0]    chain_rst_n;
  logic [CHAINS-1:0]    txb_valid;
  logic [CHAINS*3-1:0]  txb_index;
  logic [CHAINS*24-1:0] txb_data;
  logic [CHAINS-1:0]    chain_rx_valid;
  logic [CHAINS*24-1:0] chain_rx_data;
  logic [CHAINS-1:0]    chain_cancel_valid;
  logic [CHAINS*24-1:0] chain_cancel_data;
  logic [CHAINS-1:0]    cfg_req;
  logic [CHAINS-1:0]    cfg_write;
  logic [CHAINS*8-1:0]  cfg_addr;
  logic [CHAINS*32-1:0] cfg_wdata;
  logic [CHAINS-1:0]    cfg_ack;
  logic [CHAINS*32-1:0] cfg_rdata;
  logic [CHAINS-1:0]    chain_adapt_enable;
  logic [CHAINS-1:0]    chain_adapt_frame;
  logic [CHAINS-1:0]    chain_adapt_update;
  logic [CHAINS-1:0]    chain_adapt_flush;
  logic [CHAINS-1:0]    chain_adapt_swap;
  logic [CHAINS-1:0]    adapt_ready;
  logic [CHAINS-1:0]    adapt_overrun;
  logic [CHAINS-1:0]    chain_bist_start;
  logic [CHAINS-1:0]    chain_bist_busy;
  logic [CHAINS-1:0]    chain_bist_pass;

  // TEST CONTROL
  chamois_test_control u_test_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_enable      (scan_enable),
    .shift_clk        (shift_clk),
    .strip_clk        (strip_clk),
    .core_clk         (core_clk),
    .register_clk     (register_clk),
    .partition_clk    (partition_clk),
    .strip_rst_n      (strip_rst_n),
    .core_rst_n       (core_rst_n),
    .register_rst_n   (register_rst_n),
    .shift_select     (shift_select),
    .test_write       (test_write),
    .test_data        (test_data),
    .scan_mode        (scan_mode),
    .bist_write       (bist_write),
    .chains_ready     (chains_ready),
    .chains_bist_busy (chains_bist_busy),
    .chains_bist_pass (chains_bist_pass),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .chains_settled   (chains_settled)
  );

  // REGISTER PORT
  chamois_register_port u_register_port (
    .reg_clk       (register_clk),
    .reg_rst_n     (register_rst_n),
    .reg_rst_pin_n (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_word      (reg_addr[11:2]),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  chamois_register_bus u_register_bus (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .adapt_enable        (adapt_enable),
    .bist_write          (bist_write),
    .test_write          (test_write),
    .test_data           (test_data),
    .overrun_clear       (overrun_clear),
    .power_index         (power_index),
    .power               (power),
    .running             (running),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .frame_count         (frame_count),
    .overrun             (overrun),
    .scan_mode           (scan_mode),
    .bist_start          (bist_start),
    .chain_bist_start    (chain_bist_start),
    .chain_cfg_req       (cfg_req),
    .chain_cfg_write     (cfg_write),
    .chain_cfg_addr      (cfg_addr),
    .chain_cfg_wdata     (cfg_wdata),
    .chain_cfg_ack       (cfg_ack),
    .chain_cfg_rdata     (cfg_rdata),
    .chain_adapt_ready   (adapt_ready),
    .chain_adapt_overrun (adapt_overrun),
    .chain_bist_busy     (chain_bist_busy),
    .chain_bist_pass     (chain_bist_pass),
    .chains_ready        (chains_ready),
    .chains_bist_busy    (chains_bist_busy),
    .chains_bist_pass    (chains_bist_pass),
    .chains_overrun      (chains_overrun)
  );

  // SCHEDULER AND METER
  chamois_scheduler u_scheduler (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sample_valid   (sample_valid),
    .chains_settled (chains_settled),
    .bist_start     (bist_start),
    .chain_overrun  (chains_overrun),
    .overrun_clear  (overrun_clear),
    .adapt_frame    (adapt_frame),
    .adapt_update   (adapt_update),
    .adapt_flush    (adapt_flush),
    .adapt_swap     (adapt_swap),
    .sample_counted (sample_counted),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .running        (running),
    .frame_count    (frame_count),
    .overrun        (overrun)
  );

  chamois_meter u_meter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_enable    (shift_select),
    .sample_valid   (sample_valid),
    .sample_counted (sample_counted),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .stream_valid   (meter_valid),
    .stream_sample  (meter_sample),
    .read_index     (power_index),
    .read_power     (power)
  );

  // SOUTH STRIP
  chamois_broadcast u_broadcast (
    .clk       (strip_clk),
    .rst_n     (strip_rst_n),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .txb_valid (txb_valid),
    .txb_index (txb_index),
    .txb_data  (txb_data)
  );

  chamois_receive u_receive (
    .clk                (strip_clk),
    .rst_n              (strip_rst_n),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .cancel_valid       (cancel_valid),
    .cancel_data        (cancel_data),
    .sample_valid       (sample_valid),
    .adapt_frame        (adapt_frame),
    .adapt_update       (adapt_update),
    .adapt_flush        (adapt_flush),
    .adapt_swap         (adapt_swap),
    .adapt_enable       (adapt_enable),
    .chain_rst_n        (chain_rst_n),
    .chain_rx_valid     (chain_rx_valid),
    .chain_rx_data      (chain_rx_data),
    .chain_adapt_enable (chain_adapt_enable),
    .chain_adapt_frame  (chain_adapt_frame),
    .chain_adapt_update (chain_adapt_update),
    .chain_adapt_flush  (chain_adapt_flush),
    .chain_adapt_swap   (chain_adapt_swap),
    .chain_cancel_valid (chain_cancel_valid),
    .chain_cancel_data  (chain_cancel_data),
    .meter_valid        (meter_valid),
    .meter_sample       (meter_sample)
  );

  // Scan chains of the top are inserted after synthesis.
  assign scan_out[33:32] = '0;

  // PARTITIONS
  chamois_chain u_chain0 (
    .clk           (partition_clk[0]),
    .rst_n         (chain_rst_n[0]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .txb_data      (txb_data[23:0]),
    .txb_index     (txb_index[2:0]),
    .txb_valid     (txb_valid[0]),
    .rx_data       (chain_rx_data[23:0]),
    .rx_valid      (chain_rx_valid[0]),
    .cancel_data   (chain_cancel_data[23:0]),
    .cancel_valid  (chain_cancel_valid[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[7:0]),
    .cfg_wdata     (cfg_wdata[31:0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .adapt_enable  (chain_adapt_enable[0]),
    .adapt_frame   (chain_adapt_frame[0]),
    .adapt_update  (chain_adapt_update[0]),
    .adapt_flush   (chain_adapt_flush[0]),
    .adapt_swap    (chain_adapt_swap[0]),
    .adapt_ready   (adapt_ready[0]),
    .adapt_overrun (adapt_overrun[0]),
    .bist_start    (chain_bist_start[0]),
    .bist_busy     (chain_bist_busy[0]),
    .bist_pass     (chain_bist_pass[0])
  );

  chamois_chain u_chain1 (
    .clk           (partition_clk[1]),
    .rst_n         (chain_rst_n[1]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .txb_data      (txb_data[47:24]),
    .txb_index     (txb_index[5:3]),
    .txb_valid     (txb_valid[1]),
    .rx_data       (chain_rx_data[47:24]),
    .rx_valid      (chain_rx_valid[1]),
    .cancel_data   (chain_cancel_data[47:24]),
    .cancel_valid  (chain_cancel_valid[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[15:8]),
    .cfg_wdata     (cfg_wdata[63:32]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .adapt_enable  (chain_adapt_enable[1]),
    .adapt_frame   (chain_adapt_frame[1]),
    .adapt_update  (chain_adapt_update[1]),
    .adapt_flush   (chain_adapt_flush[1]),
    .adapt_swap    (chain_adapt_swap[1]),
    .adapt_ready   (adapt_ready[1]),
    .adapt_overrun (adapt_overrun[1]),
    .bist_start    (chain_bist_start[1]),
    .bist_busy     (chain_bist_busy[1]),
    .bist_pass     (chain_bist_pass[1])
  );

  chamois_chain u_chain2 (
    .clk           (partition_clk[2]),
    .rst_n         (chain_rst_n[2]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .txb_data      (txb_data[71:48]),
    .txb_index     (txb_index[8:6]),
    .txb_valid     (txb_valid[2]),
    .rx_data       (chain_rx_data[71:48]),
    .rx_valid      (chain_rx_valid[2]),
    .cancel_data   (chain_cancel_data[71:48]),
    .cancel_valid  (chain_cancel_valid[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[23:16]),
    .cfg_wdata     (cfg_wdata[95:64]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .adapt_enable  (chain_adapt_enable[2]),
    .adapt_frame   (chain_adapt_frame[2]),
    .adapt_update  (chain_adapt_update[2]),
    .adapt_flush   (chain_adapt_flush[2]),
    .adapt_swap    (chain_adapt_swap[2]),
    .adapt_ready   (adapt_ready[2]),
    .adapt_overrun (adapt_overrun[2]),
    .bist_start    (chain_bist_start[2]),
    .bist_busy     (chain_bist_busy[2]),
    .bist_pass     (chain_bist_pass[2])
  );

  chamois_chain u_chain3 (
    .clk           (partition_clk[3]),
    .rst_n         (chain_rst_n[3]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .txb_data      (txb_data[95:72]),
    .txb_index     (txb_index[11:9]),
    .txb_valid     (txb_valid[3]),
    .rx_data       (chain_rx_data[95:72]),
    .rx_valid      (chain_rx_valid[3]),
    .cancel_data   (chain_cancel_data[95:72]),
    .cancel_valid  (chain_cancel_valid[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[31:24]),
    .cfg_wdata     (cfg_wdata[127:96]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .adapt_enable  (chain_adapt_enable[3]),
    .adapt_frame   (chain_adapt_frame[3]),
    .adapt_update  (chain_adapt_update[3]),
    .adapt_flush   (chain_adapt_flush[3]),
    .adapt_swap    (chain_adapt_swap[3]),
    .adapt_ready   (adapt_ready[3]),
    .adapt_overrun (adapt_overrun[3]),
    .bist_start    (chain_bist_start[3]),
    .bist_busy     (chain_bist_busy[3]),
    .bist_pass     (chain_bist_pass[3])
  );

  chamois_chain u_chain4 (
    .clk           (partition_clk[4]),
    .rst_n         (chain_rst_n[4]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .txb_data      (txb_data[119:96]),
    .txb_index     (txb_index[14:12]),
    .txb_valid     (txb_valid[4]),
    .rx_data       (chain_rx_data[119:96]),
    .rx_valid      (chain_rx_valid[4]),
    .cancel_data   (chain_cancel_data[119:96]),
    .cancel_valid  (chain_cancel_valid[4]),
    .cfg_req       (cfg_req[4]),
    .cfg_write     (cfg_write[4]),
    .cfg_addr      (cfg_addr[39:32]),
    .cfg_wdata     (cfg_wdata[159:128]),
    .cfg_ack       (cfg_ack[4]),
    .cfg_rdata     (cfg_rdata[159:128]),
    .adapt_enable  (chain_adapt_enable[4]),
    .adapt_frame   (chain_adapt_frame[4]),
    .adapt_update  (chain_adapt_update[4]),
    .adapt_flush   (chain_adapt_flush[4]),
    .adapt_swap    (chain_adapt_swap[4]),
    .adapt_ready   (adapt_ready[4]),
    .adapt_overrun (adapt_overrun[4]),
    .bist_start    (chain_bist_start[4]),
    .bist_busy     (chain_bist_busy[4]),
    .bist_pass     (chain_bist_pass[4])
  );

  chamois_chain u_chain5 (
    .clk           (partition_clk[5]),
    .rst_n         (chain_rst_n[5]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .txb_data      (txb_data[143:120]),
    .txb_index     (txb_index[17:15]),
    .txb_valid     (txb_valid[5]),
    .rx_data       (chain_rx_data[143:120]),
    .rx_valid      (chain_rx_valid[5]),
    .cancel_data   (chain_cancel_data[143:120]),
    .cancel_valid  (chain_cancel_valid[5]),
    .cfg_req       (cfg_req[5]),
    .cfg_write     (cfg_write[5]),
    .cfg_addr      (cfg_addr[47:40]),
    .cfg_wdata     (cfg_wdata[191:160]),
    .cfg_ack       (cfg_ack[5]),
    .cfg_rdata     (cfg_rdata[191:160]),
    .adapt_enable  (chain_adapt_enable[5]),
    .adapt_frame   (chain_adapt_frame[5]),
    .adapt_update  (chain_adapt_update[5]),
    .adapt_flush   (chain_adapt_flush[5]),
    .adapt_swap    (chain_adapt_swap[5]),
    .adapt_ready   (adapt_ready[5]),
    .adapt_overrun (adapt_overrun[5]),
    .bist_start    (chain_bist_start[5]),
    .bist_busy     (chain_bist_busy[5]),
    .bist_pass     (chain_bist_pass[5])
  );

  chamois_chain u_chain6 (
    .clk           (partition_clk[6]),
    .rst_n         (chain_rst_n[6]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .txb_data      (txb_data[167:144]),
    .txb_index     (txb_index[20:18]),
    .txb_valid     (txb_valid[6]),
    .rx_data       (chain_rx_data[167:144]),
    .rx_valid      (chain_rx_valid[6]),
    .cancel_data   (chain_cancel_data[167:144]),
    .cancel_valid  (chain_cancel_valid[6]),
    .cfg_req       (cfg_req[6]),
    .cfg_write     (cfg_write[6]),
    .cfg_addr      (cfg_addr[55:48]),
    .cfg_wdata     (cfg_wdata[223:192]),
    .cfg_ack       (cfg_ack[6]),
    .cfg_rdata     (cfg_rdata[223:192]),
    .adapt_enable  (chain_adapt_enable[6]),
    .adapt_frame   (chain_adapt_frame[6]),
    .adapt_update  (chain_adapt_update[6]),
    .adapt_flush   (chain_adapt_flush[6]),
    .adapt_swap    (chain_adapt_swap[6]),
    .adapt_ready   (adapt_ready[6]),
    .adapt_overrun (adapt_overrun[6]),
    .bist_start    (chain_bist_start[6]),
    .bist_busy     (chain_bist_busy[6]),
    .bist_pass     (chain_bist_pass[6])
  );

  chamois_chain u_chain7 (
    .clk           (partition_clk[7]),
    .rst_n         (chain_rst_n[7]),
    .scan_enable   (shift_select),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .txb_data      (txb_data[191:168]),
    .txb_index     (txb_index[23:21]),
    .txb_valid     (txb_valid[7]),
    .rx_data       (chain_rx_data[191:168]),
    .rx_valid      (chain_rx_valid[7]),
    .cancel_data   (chain_cancel_data[191:168]),
    .cancel_valid  (chain_cancel_valid[7]),
    .cfg_req       (cfg_req[7]),
    .cfg_write     (cfg_write[7]),
    .cfg_addr      (cfg_addr[63:56]),
    .cfg_wdata     (cfg_wdata[255:224]),
    .cfg_ack       (cfg_ack[7]),
    .cfg_rdata     (cfg_rdata[255:224]),
    .adapt_enable  (chain_adapt_enable[7]),
    .adapt_frame   (chain_adapt_frame[7]),
    .adapt_update  (chain_adapt_update[7]),
    .adapt_flush   (chain_adapt_flush[7]),
    .adapt_swap    (chain_adapt_swap[7]),
    .adapt_ready   (adapt_ready[7]),
    .adapt_overrun (adapt_overrun[7]),
    .bist_start    (chain_bist_start[7]),
    .bist_busy     (chain_bist_busy[7]),
    .bist_pass     (chain_bist_pass[7])
  );

endmodule
