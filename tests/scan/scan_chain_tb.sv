// Shift test of the partition's four scan chains on its placed netlist.
module scan_chain_tb;
  import scan_check_pkg::*;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 8192;
  localparam realtime HALF = 2.5ns;

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  chamois_chain dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_enable   (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .txb_data      (24'd0),
    .txb_index     (3'd0),
    .txb_valid     (1'b0),
    .rx_data       (24'd0),
    .rx_valid      (1'b0),
    .cancel_data   (),
    .cancel_valid  (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .adapt_enable  (1'b0),
    .adapt_frame   (1'b0),
    .adapt_update  (1'b0),
    .adapt_flush   (1'b0),
    .adapt_swap    (1'b0),
    .adapt_ready   (),
    .adapt_overrun (),
    .bist_start    (1'b0),
    .bist_busy     (),
    .bist_pass     ()
  );

  int expected [CHAINS];
  // The simulator mixed up the members of an array of queues, so the streams
  // are fixed arrays.
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  initial begin
    int cycles;
    int failures;

    // PATTERN
    cycles = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), expected[index]))
        $fatal(1, "no +length%0d", index);
      cycles = expected[index] + SETTLED > cycles ? expected[index] + SETTLED : cycles;
    end
    if (cycles >= MAX_CYCLES)
      $fatal(1, "chains longer than %0d", MAX_CYCLES - SETTLED);
    for (int index = 0; index < CHAINS; index++)
      for (int t = 0; t <= cycles; t++)
        sent[index][t] = 1'($urandom);

    // SHIFT
    // Inputs change and outputs are read at the falling edge.
    for (int index = 0; index < CHAINS; index++)
      scan_in[index] = sent[index][0];
    #(HALF);
    for (int t = 0; t < cycles; t++) begin
      clk = 1'b1;
      #(HALF);
      clk = 1'b0;
      for (int index = 0; index < CHAINS; index++) begin
        seen[index][t] = scan_out[index];
        scan_in[index] = sent[index][t + 1];
      end
      #(HALF);
    end

    // CHECK
    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      bit inverted;
      int length;
      bit sent_stream[$];
      bit seen_stream[$];
      sent_stream.delete();
      seen_stream.delete();
      for (int t = 0; t < cycles; t++) begin
        sent_stream.push_back(sent[index][t]);
        seen_stream.push_back(seen[index][t]);
      end
      length = measure(sent_stream, seen_stream, inverted);
      failures += judge($sformatf("chamois_chain chain %0d", index), length, inverted, expected[index]);
    end
    $display("%0d shift cycles", cycles);
    if (failures != 0)
      $display("SCAN FAIL: %0d chains", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
