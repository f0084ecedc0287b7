// One receive chain: replica, cancellation, adaptation and its memories.
module chamois_chain
  import chamois_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_enable,      // stitched by scan insertion
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  // settings and status
  logic [3:0]   forget;
  logic [31:0]  delta;
  logic [47:0]  delay_settings;
  logic [47:0]  delays;
  logic         clear_busy;
  logic [7:0]   updates_last_frame;
  logic [15:0]  swap_count;

  // slot control
  logic         slot_start;
  logic         kill;
  logic         capture;
  logic         desired_load;
  logic         replica_valid;
  logic         history_read_next;
  logic         history_write_next;
  logic         history_clear_next;
  logic [5:0]   history_clear_address;

  // samples and weights
  logic [23:0]  sample;
  logic [4:0]   sample_tap;
  logic         sample_valid;
  logic [TAPS*24-1:0] regressor;
  logic [23:0]  desired;
  logic [45:0]  weight;
  logic         weight_request;
  logic [4:0]   weight_tap;
  logic         weight_grant;
  logic         weight_return;
  logic         weight_return_bank;

  // sequencer
  logic         factor_clear;
  logic         factor_clear_busy;
  logic         frame_edge;
  logic         update_start;
  logic         flush_start;
  logic         swap;
  logic         active_bank;
  logic [FACTOR_BANKS-1:0]             fb_ren;
  logic [FACTOR_BANKS*7-1:0]           fb_raddr;
  logic [FACTOR_BANKS*FACTOR_BITS-1:0] fb_rdata;
  logic [FACTOR_BANKS-1:0]             fb_wen;
  logic [FACTOR_BANKS*7-1:0]           fb_waddr;
  logic [FACTOR_BANKS*FACTOR_BITS-1:0] fb_wdata;
  logic         wt_wen;
  logic [4:0]   wt_addr;
  logic [45:0]  wt_wdata;

  // memory ports
  logic         history_ce;
  logic         history_we;
  logic [5:0]   history_addr;
  logic [191:0] history_wdata;
  logic [191:0] history_rdata;
  logic [1:0]   weight_ce;
  logic [1:0]   weight_we;
  logic [4:0]   weight0_addr;
  logic [4:0]   weight1_addr;
  logic [45:0]  weight_wdata;
  logic [45:0]  weight0_rdata;
  logic [45:0]  weight1_rdata;

  // BIST
  logic         bist_active;
  logic         bist_running;
  logic [5:0]   bist_done;
  logic [5:0]   bist_fail;
  logic [41:0]  bist_fail_address;
  logic         bist_history_ce;
  logic         bist_history_we;
  logic [5:0]   bist_history_addr;
  logic [255:0] bist_history_wdata;
  logic [255:0] bist_history_rdata;
  logic [2:0]   bist_factor_ren;
  logic [20:0]  bist_factor_raddr;
  logic [2:0]   bist_factor_wen;
  logic [20:0]  bist_factor_waddr;
  logic [191:0] bist_factor_wdata;
  logic [191:0] bist_factor_rdata;
  logic [1:0]   bist_weight_ce;
  logic [1:0]   bist_weight_we;
  logic [9:0]   bist_weight_addr;
  logic [91:0]  bist_weight_wdata;
  logic [91:0]  bist_weight_rdata;

  assign scan_out = '0;
  assign bist_running = bist_busy || bist_active;

  // CONTROL
  chamois_chain_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .forget             (forget),
    .delta              (delta),
    .delay_settings     (delay_settings),
    .clear_busy         (clear_busy),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_address  (bist_fail_address),
    .overrun            (adapt_overrun),
    .updates_last_frame (updates_last_frame),
    .swap_count         (swap_count),
    .weight_request     (weight_request),
    .weight_tap         (weight_tap),
    .weight_grant       (weight_grant),
    .weight             (weight)
  );

  chamois_slot_control u_slot_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rx_valid              (rx_valid),
    .adapt_enable          (adapt_enable),
    .adapt_frame           (adapt_frame),
    .adapt_update          (adapt_update),
    .adapt_flush           (adapt_flush),
    .adapt_swap            (adapt_swap),
    .adapt_ready           (adapt_ready),
    .clear_busy            (clear_busy),
    .delay_settings        (delay_settings),
    .delays                (delays),
    .bist_running          (bist_running),
    .factor_clear_busy     (factor_clear_busy),
    .active_bank           (active_bank),
    .factor_clear          (factor_clear),
    .frame_edge            (frame_edge),
    .update_start          (update_start),
    .flush_start           (flush_start),
    .swap                  (swap),
    .slot_start            (slot_start),
    .kill                  (kill),
    .capture               (capture),
    .desired_load          (desired_load),
    .replica_valid         (replica_valid),
    .history_read_next     (history_read_next),
    .history_write_next    (history_write_next),
    .history_clear_next    (history_clear_next),
    .history_clear_address (history_clear_address),
    .weight_request        (weight_request),
    .weight_tap            (weight_tap),
    .weight_grant          (weight_grant),
    .flush_write           (wt_wen),
    .flush_address         (wt_addr),
    .flush_data            (wt_wdata),
    .weight_ce             (weight_ce),
    .weight_we             (weight_we),
    .weight0_addr          (weight0_addr),
    .weight1_addr          (weight1_addr),
    .weight_wdata          (weight_wdata),
    .weight_return         (weight_return),
    .weight_return_bank    (weight_return_bank)
  );

  // DATAPATH
  chamois_history u_history_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .txb_data      (txb_data),
    .txb_index     (txb_index),
    .txb_valid     (txb_valid),
    .slot_start    (slot_start),
    .read_next     (history_read_next),
    .write_next    (history_write_next),
    .clear_next    (history_clear_next),
    .clear_address (history_clear_address),
    .kill          (kill),
    .delays        (delays),
    .history_ce    (history_ce),
    .history_we    (history_we),
    .history_addr  (history_addr),
    .history_wdata (history_wdata),
    .history_rdata (history_rdata),
    .sample        (sample),
    .sample_tap    (sample_tap),
    .sample_valid  (sample_valid)
  );

  chamois_mac u_mac (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample             (sample),
    .sample_tap         (sample_tap),
    .sample_valid       (sample_valid),
    .weight0_rdata      (weight0_rdata),
    .weight1_rdata      (weight1_rdata),
    .weight_return      (weight_return),
    .weight_return_bank (weight_return_bank),
    .weight             (weight),
    .replica_valid      (replica_valid),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .cancel_data        (cancel_data),
    .cancel_valid       (cancel_valid)
  );

  chamois_regressor u_regressor (
    .clk          (clk),
    .sample       (sample),
    .sample_tap   (sample_tap),
    .sample_valid (sample_valid),
    .capture      (capture),
    .rx_data      (rx_data),
    .desired_load (desired_load),
    .regressor    (regressor),
    .desired      (desired)
  );

  // ADAPTATION
  chamois_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_running       (bist_running),
    .forget             (forget),
    .delta              (delta),
    .factor_clear       (factor_clear),
    .factor_clear_busy  (factor_clear_busy),
    .update_start       (update_start),
    .regressor          (regressor),
    .desired            (desired),
    .flush_start        (flush_start),
    .swap               (swap),
    .frame_edge         (frame_edge),
    .active_bank        (active_bank),
    .overrun            (adapt_overrun),
    .updates_last_frame (updates_last_frame),
    .swap_count         (swap_count),
    .fb_ren             (fb_ren),
    .fb_raddr           (fb_raddr),
    .fb_rdata           (fb_rdata),
    .fb_wen             (fb_wen),
    .fb_waddr           (fb_waddr),
    .fb_wdata           (fb_wdata),
    .wt_wen             (wt_wen),
    .wt_addr            (wt_addr),
    .wt_wdata           (wt_wdata)
  );

  // MEMORIES
  chamois_history_ram u_history (
    .clk         (clk),
    .ce          (history_ce),
    .we          (history_we),
    .addr        (history_addr),
    .wdata       (history_wdata),
    .rdata       (history_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_history_ce),
    .bist_we     (bist_history_we),
    .bist_addr   (bist_history_addr),
    .bist_wdata  (bist_history_wdata),
    .bist_rdata  (bist_history_rdata)
  );

  chamois_factor_ram u_factor0 (
    .clk         (clk),
    .ren         (fb_ren[0]),
    .raddr       (fb_raddr[0 +: 7]),
    .rdata       (fb_rdata[0 +: FACTOR_BITS]),
    .wen         (fb_wen[0]),
    .waddr       (fb_waddr[0 +: 7]),
    .wdata       (fb_wdata[0 +: FACTOR_BITS]),
    .bist_active (bist_active),
    .bist_ren    (bist_factor_ren[0]),
    .bist_raddr  (bist_factor_raddr[0 +: 7]),
    .bist_wen    (bist_factor_wen[0]),
    .bist_waddr  (bist_factor_waddr[0 +: 7]),
    .bist_wdata  (bist_factor_wdata[0 +: FACTOR_BITS]),
    .bist_rdata  (bist_factor_rdata[0 +: FACTOR_BITS])
  );

  chamois_factor_ram u_factor1 (
    .clk         (clk),
    .ren         (fb_ren[1]),
    .raddr       (fb_raddr[7 +: 7]),
    .rdata       (fb_rdata[FACTOR_BITS +: FACTOR_BITS]),
    .wen         (fb_wen[1]),
    .waddr       (fb_waddr[7 +: 7]),
    .wdata       (fb_wdata[FACTOR_BITS +: FACTOR_BITS]),
    .bist_active (bist_active),
    .bist_ren    (bist_factor_ren[1]),
    .bist_raddr  (bist_factor_raddr[7 +: 7]),
    .bist_wen    (bist_factor_wen[1]),
    .bist_waddr  (bist_factor_waddr[7 +: 7]),
    .bist_wdata  (bist_factor_wdata[FACTOR_BITS +: FACTOR_BITS]),
    .bist_rdata  (bist_factor_rdata[FACTOR_BITS +: FACTOR_BITS])
  );

  chamois_factor_ram u_factor2 (
    .clk         (clk),
    .ren         (fb_ren[2]),
    .raddr       (fb_raddr[14 +: 7]),
    .rdata       (fb_rdata[2*FACTOR_BITS +: FACTOR_BITS]),
    .wen         (fb_wen[2]),
    .waddr       (fb_waddr[14 +: 7]),
    .wdata       (fb_wdata[2*FACTOR_BITS +: FACTOR_BITS]),
    .bist_active (bist_active),
    .bist_ren    (bist_factor_ren[2]),
    .bist_raddr  (bist_factor_raddr[14 +: 7]),
    .bist_wen    (bist_factor_wen[2]),
    .bist_waddr  (bist_factor_waddr[14 +: 7]),
    .bist_wdata  (bist_factor_wdata[2*FACTOR_BITS +: FACTOR_BITS]),
    .bist_rdata  (bist_factor_rdata[2*FACTOR_BITS +: FACTOR_BITS])
  );

  chamois_weight_ram u_weight0 (
    .clk         (clk),
    .ce          (weight_ce[0]),
    .we          (weight_we[0]),
    .addr        (weight0_addr),
    .wdata       (weight_wdata),
    .rdata       (weight0_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_weight_ce[0]),
    .bist_we     (bist_weight_we[0]),
    .bist_addr   (bist_weight_addr[0 +: 5]),
    .bist_wdata  (bist_weight_wdata[0 +: 46]),
    .bist_rdata  (bist_weight_rdata[0 +: 46])
  );

  chamois_weight_ram u_weight1 (
    .clk         (clk),
    .ce          (weight_ce[1]),
    .we          (weight_we[1]),
    .addr        (weight1_addr),
    .wdata       (weight_wdata),
    .rdata       (weight1_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_weight_ce[1]),
    .bist_we     (bist_weight_we[1]),
    .bist_addr   (bist_weight_addr[5 +: 5]),
    .bist_wdata  (bist_weight_wdata[46 +: 46]),
    .bist_rdata  (bist_weight_rdata[46 +: 46])
  );

  // MEMORY BIST
  chamois_bist u_bist (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (bist_start),
    .busy                (bist_busy),
    .done                (bist_done),
    .fail                (bist_fail),
    .pass                (bist_pass),
    .fail_address        (bist_fail_address),
    .bist_active         (bist_active),
    .bist_history_ce     (bist_history_ce),
    .bist_history_we     (bist_history_we),
    .bist_history_addr   (bist_history_addr),
    .bist_history_wdata  (bist_history_wdata),
    .bist_history_rdata  (bist_history_rdata),
    .bist_factor0_ren    (bist_factor_ren[0]),
    .bist_factor0_raddr  (bist_factor_raddr[0 +: 7]),
    .bist_factor0_wen    (bist_factor_wen[0]),
    .bist_factor0_waddr  (bist_factor_waddr[0 +: 7]),
    .bist_factor0_wdata  (bist_factor_wdata[0 +: FACTOR_BITS]),
    .bist_factor0_rdata  (bist_factor_rdata[0 +: FACTOR_BITS]),
    .bist_factor1_ren    (bist_factor_ren[1]),
    .bist_factor1_raddr  (bist_factor_raddr[7 +: 7]),
    .bist_factor1_wen    (bist_factor_wen[1]),
    .bist_factor1_waddr  (bist_factor_waddr[7 +: 7]),
    .bist_factor1_wdata  (bist_factor_wdata[FACTOR_BITS +: FACTOR_BITS]),
    .bist_factor1_rdata  (bist_factor_rdata[FACTOR_BITS +: FACTOR_BITS]),
    .bist_factor2_ren    (bist_factor_ren[2]),
    .bist_factor2_raddr  (bist_factor_raddr[14 +: 7]),
    .bist_factor2_wen    (bist_factor_wen[2]),
    .bist_factor2_waddr  (bist_factor_waddr[14 +: 7]),
    .bist_factor2_wdata  (bist_factor_wdata[2*FACTOR_BITS +: FACTOR_BITS]),
    .bist_factor2_rdata  (bist_factor_rdata[2*FACTOR_BITS +: FACTOR_BITS]),
    .bist_weight0_ce     (bist_weight_ce[0]),
    .bist_weight0_we     (bist_weight_we[0]),
    .bist_weight0_addr   (bist_weight_addr[0 +: 5]),
    .bist_weight0_wdata  (bist_weight_wdata[0 +: 46]),
    .bist_weight0_rdata  (bist_weight_rdata[0 +: 46]),
    .bist_weight1_ce     (bist_weight_ce[1]),
    .bist_weight1_we     (bist_weight_we[1]),
    .bist_weight1_addr   (bist_weight_addr[5 +: 5]),
    .bist_weight1_wdata  (bist_weight_wdata[46 +: 46]),
    .bist_weight1_rdata  (bist_weight_rdata[46 +: 46])
  );

endmodule
