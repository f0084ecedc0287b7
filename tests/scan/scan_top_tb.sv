// Shift and capture test of the top's 34 scan chains on the placed netlists.
module scan_top_tb;
  import scan_check_pkg::*;

  localparam int CHAINS = 34;
  localparam int MAX_CYCLES = 8192;
  localparam realtime CLK_HALF = 0.5086ns;
  localparam realtime REG_CLK_HALF = 4.069ns;
  localparam realtime QUARTER = 1.25ns;
  localparam realtime SHIFT_PERIOD = 5ns;
  localparam logic [11:0] TEST_ADDRESS = 12'h014;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_enable = 1'b0;
  logic [3:0]   shift_clk = '0;
  logic [33:0]  scan_in = '0;
  logic [33:0]  scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(REG_CLK_HALF) reg_clk = !reg_clk;

  chamois dut (
    .tx_valid     (1'b0),
    .rx_valid     (1'b0),
    .cancel_valid (),
    .tx_data      (192'd0),
    .rx_data      (192'd0),
    .cancel_data  (),
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_enable  (scan_enable),
    .shift_clk    (shift_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Partitions k and k+4 share shift_clk[k]; the strip chain shifts on
  // shift_clk[1] and the column chain on shift_clk[3].
  function automatic int shift_clock(input int index);
    if (index < 32)
      return (index / 4) % 4;
    return index == 32 ? 1 : 3;
  endfunction

  int expected [CHAINS];
  // Shift clocks of each chain's first and last flop, from the chain check
  int head [CHAINS];
  int tail [CHAINS];
  // The simulator mixed up the members of an array of queues, so the streams
  // are fixed arrays.
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int driven [CHAINS];
  int received [CHAINS];

  // SCAN ENABLE PROTOCOL
  // The shift constraints give scan_enable two shift cycles to settle, which
  // holds only if no shift clock rises in the two tester cycles after it
  // changes. $realtime is copied to a variable before any arithmetic,
  // because the simulator rounds it to the time unit inside an expression.
  realtime enable_changed = -2 * SHIFT_PERIOD;
  logic enable_level = 1'b0;
  int protocol_errors = 0;

  // The simulator took @(scan_enable) for combinational logic, so both edges
  // are named.
  always @(posedge scan_enable or negedge scan_enable) begin
    enable_changed = $realtime;
    enable_level = scan_enable;
  end

  // A change in the same time step may not have been recorded yet, which
  // the level shows. The comparison is in whole picoseconds, so that exactly
  // two cycles pass.
  for (genvar clock = 0; clock < 4; clock++) begin : g_protocol
    always @(posedge shift_clk[clock]) begin
      realtime elapsed;
      elapsed = $realtime;
      elapsed = scan_enable !== enable_level ? 0.0 : elapsed - enable_changed;
      if ($rtoi(elapsed * 1000.0 + 0.5) < $rtoi(2 * SHIFT_PERIOD * 1000.0 + 0.5)) begin
        protocol_errors++;
        $display("scan_enable protocol: shift_clk[%0d] rises %0.3f ns after scan_enable changed", clock, elapsed);
      end
    end
  end

  // CAPTURE PULSES
  // Rising edges at each partition's clock pin while counting.
  bit counting = 1'b0;
  int pulses [8];
  always @(posedge dut.u_chain0.clk) if (counting) pulses[0]++;
  always @(posedge dut.u_chain1.clk) if (counting) pulses[1]++;
  always @(posedge dut.u_chain2.clk) if (counting) pulses[2]++;
  always @(posedge dut.u_chain3.clk) if (counting) pulses[3]++;
  always @(posedge dut.u_chain4.clk) if (counting) pulses[4]++;
  always @(posedge dut.u_chain5.clk) if (counting) pulses[5]++;
  always @(posedge dut.u_chain6.clk) if (counting) pulses[6]++;
  always @(posedge dut.u_chain7.clk) if (counting) pulses[7]++;

  // At a shift clock's falling edge, reads the outputs of the chains that
  // end on it and drives the next inputs of those that start on it.
  task automatic serve(input int clock);
    for (int index = 0; index < CHAINS; index++) begin
      if (tail[index] == clock) begin
        seen[index][received[index]] = scan_out[index];
        received[index]++;
      end
      if (head[index] == clock) begin
        driven[index]++;
        scan_in[index] = sent[index][driven[index]];
      end
    end
  endtask

  // Shift cycles of 5 ns, shift_clk[k] rising at 1.25k ns and high for half
  // the period.
  task automatic shift(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int quarter = 0; quarter < 4; quarter++) begin
        int falling;
        falling = (quarter + 2) % 4;
        if (cycle > 0 || quarter >= 2) begin
          shift_clk[falling] = 1'b0;
          serve(falling);
        end
        shift_clk[quarter] = 1'b1;
        #(QUARTER);
      end
    shift_clk[2] = 1'b0;
    serve(2);
    #(QUARTER);
    shift_clk[3] = 1'b0;
    serve(3);
    #(QUARTER);
  endtask

  initial begin
    int cycles;
    int failures;
    int clock;

    cycles = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), expected[index]))
        $fatal(1, "no +length%0d", index);
      // The simulator clears the argument of a plusarg that is not given.
      head[index] = shift_clock(index);
      tail[index] = shift_clock(index);
      if ($value$plusargs($sformatf("head%0d=%%d", index), clock))
        head[index] = clock;
      if ($value$plusargs($sformatf("tail%0d=%%d", index), clock))
        tail[index] = clock;
      cycles = expected[index] + SETTLED > cycles ? expected[index] + SETTLED : cycles;
    end
    if (cycles >= MAX_CYCLES)
      $fatal(1, "chains longer than %0d", MAX_CYCLES - SETTLED);
    for (int index = 0; index < CHAINS; index++)
      for (int t = 0; t <= cycles; t++)
        sent[index][t] = 1'($urandom);

    // RESET
    repeat (32) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // SCAN MODE
    // TEST[0] set through the register port. Scan mode stops the free
    // clocks of the register port, so the acknowledge may never come.
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = TEST_ADDRESS;
    reg_wdata = 32'd1;
    repeat (40) @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    #(2 * SHIFT_PERIOD);

    // SHIFT
    // Two empty shift cycles stand on each side of every change of
    // scan_enable. +late_scan_enable leaves one before the first pulse, which
    // the protocol check must find.
    scan_enable = 1'b1;
    #(($test$plusargs("late_scan_enable") ? 1 : 2) * SHIFT_PERIOD);
    for (int index = 0; index < CHAINS; index++)
      scan_in[index] = sent[index][0];
    shift(cycles);
    #(2 * SHIFT_PERIOD);

    // CAPTURE
    counting = 1'b1;
    scan_enable = 1'b0;
    repeat (100) @(posedge clk);
    counting = 1'b0;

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
      failures += judge($sformatf("chamois chain %0d", index), length, inverted, expected[index]);
    end
    for (int partition = 0; partition < 8; partition++) begin
      $display("u_chain%0d: %0d capture pulses (expected 2)", partition, pulses[partition]);
      failures += int'(pulses[partition] != 2);
    end
    if (protocol_errors != 0)
      $display("scan_enable protocol: %0d violations", protocol_errors);
    else
      $display("scan_enable protocol: no shift pulse within two cycles of a change");
    failures += int'(protocol_errors != 0);
    $display("%0d shift cycles", cycles);
    if (failures != 0)
      $display("SCAN FAIL: %0d checks", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
