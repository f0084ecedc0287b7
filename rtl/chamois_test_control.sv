// Scan mode, capture clocks, clock muxes, reset synchronisers and the BIST summary.
module chamois_test_control
  import chamois_pkg::*;
(
  // pins
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              scan_enable,
  input  logic [3:0]        shift_clk,

  // clocks and resets of the top and the partitions
  output logic              strip_clk,
  output logic              core_clk,
  output logic              register_clk,
  output logic [CHAINS-1:0] partition_clk,
  output logic              strip_rst_n,
  output logic              core_rst_n,
  output logic              register_rst_n,
  output logic              shift_select,

  // TEST register
  input  logic              test_write,
  input  logic              test_data,
  output logic              scan_mode,

  // BIST
  input  logic              bist_write,
  input  logic              chains_ready,
  input  logic              chains_bist_busy,
  input  logic              chains_bist_pass,
  output logic              bist_start,
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_pass,
  output logic              chains_settled
);

  // Cycles after a reset or BIST start before the partitions' status is trusted.
  localparam logic [5:0] SETTLE_CYCLES = 6'd63;

  logic       test_rst_n;
  logic       register_scan_mode;
  logic       core_gated_clk;
  logic       register_gated_clk;
  logic [5:0] settle;

  // SCAN MODE
  // Clocked by the free-running clk with a reset synchroniser of its own, and
  // off the scan chains, so that no pattern can clear it.
  chamois_sync u_test_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (test_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!test_rst_n)
      scan_mode <= 1'b0;
    else if (test_write && !scan_mode)
      scan_mode <= test_data;
  end

  chamois_sync u_scan_mode_sync (
    .clk (reg_clk),
    .d   (scan_mode),
    .q   (register_scan_mode)
  );

  assign shift_select = scan_enable && scan_mode;

  // CAPTURE CLOCKS
  chamois_capture_clock u_core_capture (
    .clk         (clk),
    .rst_n       (test_rst_n),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .gated_clk   (core_gated_clk)
  );

  chamois_capture_clock u_register_capture (
    .clk         (reg_clk),
    .rst_n       (register_rst_n),
    .scan_mode   (register_scan_mode),
    .scan_enable (scan_enable),
    .gated_clk   (register_gated_clk)
  );

  // CLOCK MUXES
  // The strip group shifts on shift_clk[1], the core group and the reg_clk
  // flops on shift_clk[3], partitions k and k+4 on shift_clk[k].
  chamois_clock_mux u_strip_clock_mux (
    .clk0    (core_gated_clk),
    .clk1    (shift_clk[1]),
    .select  (shift_select),
    .clk_out (strip_clk)
  );

  chamois_clock_mux u_core_clock_mux (
    .clk0    (core_gated_clk),
    .clk1    (shift_clk[3]),
    .select  (shift_select),
    .clk_out (core_clk)
  );

  chamois_clock_mux u_register_clock_mux (
    .clk0    (register_gated_clk),
    .clk1    (shift_clk[3]),
    .select  (shift_select),
    .clk_out (register_clk)
  );

  for (genvar k = 0; k < CHAINS; k++) begin : g_partition
    chamois_clock_mux u_partition_clock_mux (
      .clk0    (core_gated_clk),
      .clk1    (shift_clk[k % 4]),
      .select  (shift_select),
      .clk_out (partition_clk[k])
    );
  end

  // RESETS
  // The register side's synchroniser runs on the free reg_clk, because its
  // output also opens the reg_clk capture gate.
  chamois_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  always_ff @(posedge strip_clk)
    strip_rst_n <= core_rst_n;

  chamois_sync u_register_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (register_rst_n)
  );

  // BIST
  // A start while a run is in progress is ignored. The run ends once the
  // settling time has passed and no partition reports BIST busy.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      settle <= SETTLE_CYCLES;
    end else begin
      bist_start <= bist_write && !bist_busy;
      if (bist_write && !bist_busy) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        settle <= SETTLE_CYCLES;
      end else begin
        if (settle != '0)
          settle <= settle - 6'd1;
        if (bist_busy && settle == '0 && !chains_bist_busy) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_pass <= chains_bist_pass;
        end
      end
    end
  end

  assign chains_settled = settle == '0 && chains_ready;

endmodule
