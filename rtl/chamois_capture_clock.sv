// Capture clock controller: two pulses after each counted fall of scan_enable in scan mode.
module chamois_capture_clock (
  input  logic clk,          // free-running
  input  logic rst_n,        // synchronised to clk
  input  logic scan_mode,    // synchronised to clk
  input  logic scan_enable,  // from the pin
  output logic gated_clk
);

  localparam logic [3:0] FIRST_PULSE = 4'd8;
  localparam logic [3:0] BURST_DONE = 4'd10;

  logic       scan_enable_sync;
  logic       scan_enable_last;
  logic [3:0] count;
  logic       enable;

  chamois_sync u_scan_enable_sync (
    .clk (clk),
    .d   (scan_enable),
    .q   (scan_enable_sync)
  );

  // FALL COUNTER
  // The count restarts at every fall and stays at BURST_DONE until the next one.
  always_ff @(posedge clk) begin
    scan_enable_last <= scan_enable_sync;
    if (!scan_mode)
      count <= '0;
    else if (scan_enable_last && !scan_enable_sync)
      count <= 4'd1;
    else if (count != '0 && count != BURST_DONE)
      count <= count + 4'd1;
  end

  // GATE
  always_ff @(posedge clk)
    enable <= !rst_n || !scan_mode || count == FIRST_PULSE || count == FIRST_PULSE + 4'd1;

  chamois_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

endmodule
