module chamois_bist_tb;

  localparam int WATCHDOG_CYCLES = 10000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int   errors = 0;
  int   clean_cycles = 0;

  always #0.5086 clk = ~clk;

  // FUNCTIONAL PORTS
  logic         history_ce = 1'b0;
  logic         history_we = 1'b0;
  logic [5:0]   history_addr = '0;
  logic [191:0] history_wdata = '0;
  logic [191:0] history_rdata;

  logic        factor_ren [3];
  logic [6:0]  factor_raddr [3];
  logic [63:0] factor_rdata [3];
  logic        factor_wen [3];
  logic [6:0]  factor_waddr [3];
  logic [63:0] factor_wdata [3];

  logic        weight_ce [2];
  logic        weight_we [2];
  logic [4:0]  weight_addr [2];
  logic [45:0] weight_wdata [2];
  logic [45:0] weight_rdata [2];

  // BIST
  logic         busy;
  logic [5:0]   done;
  logic [5:0]   fail;
  logic         pass;
  logic [41:0]  fail_address;
  logic         bist_active;

  logic         bist_history_ce;
  logic         bist_history_we;
  logic [5:0]   bist_history_addr;
  logic [255:0] bist_history_wdata;
  logic [255:0] bist_history_rdata;

  logic        bist_factor_ren [3];
  logic [6:0]  bist_factor_raddr [3];
  logic        bist_factor_wen [3];
  logic [6:0]  bist_factor_waddr [3];
  logic [63:0] bist_factor_wdata [3];
  logic [63:0] bist_factor_rdata [3];

  logic        bist_weight_ce [2];
  logic        bist_weight_we [2];
  logic [4:0]  bist_weight_addr [2];
  logic [45:0] bist_weight_wdata [2];
  logic [45:0] bist_weight_rdata [2];

  chamois_bist u_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .busy               (busy),
    .done               (done),
    .fail               (fail),
    .pass               (pass),
    .fail_address       (fail_address),
    .bist_history_ce    (bist_history_ce),
    .bist_history_we    (bist_history_we),
    .bist_history_addr  (bist_history_addr),
    .bist_history_wdata (bist_history_wdata),
    .bist_history_rdata (bist_history_rdata),
    .bist_factor0_ren   (bist_factor_ren[0]),
    .bist_factor0_raddr (bist_factor_raddr[0]),
    .bist_factor0_wen   (bist_factor_wen[0]),
    .bist_factor0_waddr (bist_factor_waddr[0]),
    .bist_factor0_wdata (bist_factor_wdata[0]),
    .bist_factor0_rdata (bist_factor_rdata[0]),
    .bist_factor1_ren   (bist_factor_ren[1]),
    .bist_factor1_raddr (bist_factor_raddr[1]),
    .bist_factor1_wen   (bist_factor_wen[1]),
    .bist_factor1_waddr (bist_factor_waddr[1]),
    .bist_factor1_wdata (bist_factor_wdata[1]),
    .bist_factor1_rdata (bist_factor_rdata[1]),
    .bist_factor2_ren   (bist_factor_ren[2]),
    .bist_factor2_raddr (bist_factor_raddr[2]),
    .bist_factor2_wen   (bist_factor_wen[2]),
    .bist_factor2_waddr (bist_factor_waddr[2]),
    .bist_factor2_wdata (bist_factor_wdata[2]),
    .bist_factor2_rdata (bist_factor_rdata[2]),
    .bist_weight0_ce    (bist_weight_ce[0]),
    .bist_weight0_we    (bist_weight_we[0]),
    .bist_weight0_addr  (bist_weight_addr[0]),
    .bist_weight0_wdata (bist_weight_wdata[0]),
    .bist_weight0_rdata (bist_weight_rdata[0]),
    .bist_weight1_ce    (bist_weight_ce[1]),
    .bist_weight1_we    (bist_weight_we[1]),
    .bist_weight1_addr  (bist_weight_addr[1]),
    .bist_weight1_wdata (bist_weight_wdata[1]),
    .bist_weight1_rdata (bist_weight_rdata[1]),
    .bist_active        (bist_active)
  );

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

  for (genvar b = 0; b < 3; b++) begin : g_factor
    chamois_factor_ram u_factor (
      .clk         (clk),
      .ren         (factor_ren[b]),
      .raddr       (factor_raddr[b]),
      .rdata       (factor_rdata[b]),
      .wen         (factor_wen[b]),
      .waddr       (factor_waddr[b]),
      .wdata       (factor_wdata[b]),
      .bist_active (bist_active),
      .bist_ren    (bist_factor_ren[b]),
      .bist_raddr  (bist_factor_raddr[b]),
      .bist_wen    (bist_factor_wen[b]),
      .bist_waddr  (bist_factor_waddr[b]),
      .bist_wdata  (bist_factor_wdata[b]),
      .bist_rdata  (bist_factor_rdata[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_weight
    chamois_weight_ram u_weight (
      .clk         (clk),
      .ce          (weight_ce[b]),
      .we          (weight_we[b]),
      .addr        (weight_addr[b]),
      .wdata       (weight_wdata[b]),
      .rdata       (weight_rdata[b]),
      .bist_active (bist_active),
      .bist_ce     (bist_weight_ce[b]),
      .bist_we     (bist_weight_we[b]),
      .bist_addr   (bist_weight_addr[b]),
      .bist_wdata  (bist_weight_wdata[b]),
      .bist_rdata  (bist_weight_rdata[b])
    );
  end

  // MARCH REFERENCE
  // Every macro port must carry exactly this sequence, one operation per cycle
  // from the first cycle of the run. The two-port factor banks read and write
  // a word in the same cycle.
  typedef struct packed {
    logic       write;
    logic       value;
    logic       checkerboard;
    logic [6:0] address;
  } march_op_t;

  localparam int WORDS [6] = '{64, 128, 128, 128, 32, 32};
  localparam int BITS [6] = '{256, 64, 64, 64, 46, 46};
  localparam bit TWO_PORT [6] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};

  int           issued [6];   // operations seen in this run
  logic         port_read [6];
  logic         port_write [6];
  logic [6:0]   port_raddr [6];
  logic [6:0]   port_waddr [6];
  logic [255:0] port_wdata [6];

  function automatic int march_length(input int m);
    return 20 * WORDS[m];
  endfunction

  // Operation k of macro m's run.
  function automatic march_op_t march_op(input int m, input int k);
    int words;
    int r;
    int j;
    march_op_t result;
    words = WORDS[m];
    r = k % (10 * words);
    result.checkerboard = k >= 10 * words;
    if (r < words) begin
      result.write = 1'b1;
      result.value = 1'b0;
      result.address = 7'(r);
    end else if (r < 9 * words) begin
      j = (r - words) % (2 * words);
      result.write = j % 2 == 1;
      result.value = result.write ^ ((r - words) / (2 * words) % 2 == 1);
      result.address = 7'((r < 5 * words) ? j / 2 : words - 1 - j / 2);
    end else begin
      result.write = 1'b0;
      result.value = 1'b0;
      result.address = 7'(words - 1 - (r - 9 * words));
    end
    return result;
  endfunction

  function automatic bit read_write_element(input int m, input int k);
    return k % (10 * WORDS[m]) >= WORDS[m] && k % (10 * WORDS[m]) < 9 * WORDS[m];
  endfunction

  function automatic logic [255:0] background(input int m, input bit value, input bit checkerboard);
    return {128{value, value ^ checkerboard}} & ((256'(1) << BITS[m]) - 256'(1));
  endfunction

  always_comb begin
    port_read[0] = bist_history_ce & ~bist_history_we;
    port_write[0] = bist_history_ce & bist_history_we;
    port_raddr[0] = 7'(bist_history_addr);
    port_waddr[0] = 7'(bist_history_addr);
    port_wdata[0] = bist_history_wdata;
    for (int b = 0; b < 3; b++) begin
      port_read[1 + b] = bist_factor_ren[b];
      port_write[1 + b] = bist_factor_wen[b];
      port_raddr[1 + b] = bist_factor_raddr[b];
      port_waddr[1 + b] = bist_factor_waddr[b];
      port_wdata[1 + b] = 256'(bist_factor_wdata[b]);
    end
    for (int b = 0; b < 2; b++) begin
      port_read[4 + b] = bist_weight_ce[b] & ~bist_weight_we[b];
      port_write[4 + b] = bist_weight_ce[b] & bist_weight_we[b];
      port_raddr[4 + b] = 7'(bist_weight_addr[b]);
      port_waddr[4 + b] = 7'(bist_weight_addr[b]);
      port_wdata[4 + b] = 256'(bist_weight_wdata[b]);
    end
  end

  function automatic void check_op(input int m, input bit write);
    march_op_t next;
    logic [6:0] address;
    address = write ? port_waddr[m] : port_raddr[m];
    if (issued[m] >= march_length(m)) begin
      $display("BENCH FAIL macro %0d: operation after the end of the March test", m);
      errors++;
      return;
    end
    next = march_op(m, issued[m]);
    issued[m]++;
    if (next.write != write || next.address != address) begin
      $display("BENCH FAIL macro %0d: %s at %0d, expected %s at %0d", m, write ? "write" : "read", address,
               next.write ? "write" : "read", next.address);
      errors++;
    end else if (write && port_wdata[m] !== background(m, next.value, next.checkerboard)) begin
      $display("BENCH FAIL macro %0d: write data %h at %0d", m, port_wdata[m], address);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (bist_active) begin
      for (int m = 0; m < 6; m++) begin
        if (port_read[m]) begin
          check_op(m, 1'b0);
        end
        if (TWO_PORT[m] && port_read[m] && !port_write[m] && read_write_element(m, issued[m] - 1)) begin
          $display("BENCH FAIL macro %0d: read and write of word %0d not in one cycle", m, port_raddr[m]);
          errors++;
        end
        if (port_write[m]) begin
          check_op(m, 1'b1);
        end
        if (!port_read[m] && !port_write[m] && issued[m] < march_length(m)) begin
          $display("BENCH FAIL macro %0d: idle cycle after %0d operations", m, issued[m]);
          errors++;
        end
      end
    end
  end

  // FUNCTIONAL TRAFFIC
  // While `noise` is set every functional port writes random words to random
  // addresses, which the BIST port must shut out.
  logic noise = 1'b0;

  always @(posedge clk) begin
    if (noise) begin
      history_ce <= 1'b1;
      history_we <= 1'b1;
      history_addr <= 6'($urandom);
      history_wdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int b = 0; b < 3; b++) begin
        factor_ren[b] <= 1'b1;
        factor_raddr[b] <= 7'($urandom);
        factor_wen[b] <= 1'b1;
        factor_waddr[b] <= 7'($urandom);
        factor_wdata[b] <= {$urandom, $urandom};
      end
      for (int b = 0; b < 2; b++) begin
        weight_ce[b] <= 1'b1;
        weight_we[b] <= 1'b1;
        weight_addr[b] <= 5'($urandom);
        weight_wdata[b] <= 46'({$urandom, $urandom});
      end
    end
  end

  task automatic quiet();
    history_ce = 1'b0;
    history_we = 1'b0;
    for (int b = 0; b < 3; b++) begin
      factor_ren[b] = 1'b0;
      factor_wen[b] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      weight_ce[b] = 1'b0;
      weight_we[b] = 1'b0;
    end
  endtask

  // BIST RUN
  // Pulses start, counts the cycles until busy falls and checks the results.
  // `second_start` pulses start again in the middle of the run.
  task automatic run_bist(input string name, input logic [5:0] expect_fail, input int expect_address,
                          input bit second_start, output int cycles);
    int m;
    for (m = 0; m < 6; m++) begin
      issued[m] = 0;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    if (!busy || !bist_active) begin
      $display("BENCH FAIL %s: busy %b, bist_active %b after start", name, busy, bist_active);
      errors++;
    end
    while (busy) begin
      if (bist_active !== 1'b1) begin
        $display("BENCH FAIL %s: bist_active low while busy", name);
        errors++;
      end
      if (second_start && cycles == 700) begin
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles++;
        continue;
      end
      @(negedge clk);
      cycles++;
      if (cycles > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL %s: BIST still busy after %0d cycles", name, cycles);
        $finish;
      end
    end
    if (bist_active !== 1'b0 || done !== 6'h3f || fail !== expect_fail || pass !== (expect_fail == 6'h00)) begin
      $display("BENCH FAIL %s: done %b, fail %b (expected %b), pass %b, bist_active %b", name, done, fail,
               expect_fail, pass, bist_active);
      errors++;
    end
    for (m = 0; m < 6; m++) begin
      if (issued[m] != march_length(m)) begin
        $display("BENCH FAIL %s: macro %0d ran %0d of %0d operations", name, m, issued[m], march_length(m));
        errors++;
      end
      if (fail_address[7*m +: 7] !== (expect_fail[m] ? 7'(expect_address) : 7'd0)) begin
        $display("BENCH FAIL %s: macro %0d first failing address %0d, expected %0d", name, m,
                 fail_address[7*m +: 7], expect_fail[m] ? expect_address : 0);
        errors++;
      end
    end
    $display("%s: %0d cycles, fail %b, first failing address %0d", name, cycles, fail,
             expect_fail == 0 ? 0 : expect_address);
  endtask

  task automatic plant(input string instance_name, input int address, input int bit_index, input bit value);
    chamois_macro_fault::enable = 1'b1;
    chamois_macro_fault::instance_name = instance_name;
    chamois_macro_fault::address = address;
    chamois_macro_fault::bit_index = bit_index;
    chamois_macro_fault::value = value;
  endtask

  task automatic fault_run(input string instance_name, input int macro, input int address, input int bit_index,
                           input bit value);
    int cycles;
    plant(instance_name, address, bit_index, value);
    run_bist($sformatf("%s word %0d bit %0d stuck at %0d", instance_name, address, bit_index, value),
             6'(1 << macro), address, 1'b0, cycles);
    chamois_macro_fault::enable = 1'b0;
  endtask

  // WRAPPER FUNCTIONAL PATH
  task automatic check_functional();
    logic [191:0] history_word;
    logic [63:0]  factor_word;
    logic [63:0]  factor_old;
    logic [45:0]  weight_word;

    history_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    factor_word = {$urandom, $urandom};
    weight_word = 46'({$urandom, $urandom});

    @(negedge clk);
    history_ce = 1'b1;
    history_we = 1'b1;
    history_addr = 6'd41;
    history_wdata = history_word;
    factor_wen[1] = 1'b1;
    factor_waddr[1] = 7'd100;
    factor_wdata[1] = factor_word;
    weight_ce[0] = 1'b1;
    weight_we[0] = 1'b1;
    weight_addr[0] = 5'd9;
    weight_wdata[0] = weight_word;
    @(negedge clk);
    history_we = 1'b0;
    weight_we[0] = 1'b0;
    factor_ren[1] = 1'b1;
    factor_raddr[1] = 7'd100;
    factor_wdata[1] = ~factor_word;
    @(negedge clk);
    quiet();
    factor_old = factor_rdata[1];
    if (history_rdata !== history_word || bist_history_rdata !== {64'b0, history_word}) begin
      $display("BENCH FAIL functional history read %h", bist_history_rdata);
      errors++;
    end
    if (weight_rdata[0] !== weight_word) begin
      $display("BENCH FAIL functional weight read %h, expected %h", weight_rdata[0], weight_word);
      errors++;
    end
    if (factor_old !== factor_word) begin
      $display("BENCH FAIL functional factor read during write %h, expected old %h", factor_old, factor_word);
      errors++;
    end
    @(negedge clk);
    factor_ren[1] = 1'b1;
    @(negedge clk);
    factor_ren[1] = 1'b0;
    if (factor_rdata[1] !== ~factor_word || bist_factor_rdata[1] !== ~factor_word) begin
      $display("BENCH FAIL functional factor read %h, expected %h", factor_rdata[1], ~factor_word);
      errors++;
    end
  endtask

  initial begin
    int cycles;

    for (int b = 0; b < 3; b++) begin
      factor_ren[b] = 1'b0;
      factor_raddr[b] = '0;
      factor_wen[b] = 1'b0;
      factor_waddr[b] = '0;
      factor_wdata[b] = '0;
    end
    for (int b = 0; b < 2; b++) begin
      weight_ce[b] = 1'b0;
      weight_we[b] = 1'b0;
      weight_addr[b] = '0;
      weight_wdata[b] = '0;
    end

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done !== 6'h00 || fail !== 6'h00 || fail_address !== '0) begin
      $display("BENCH FAIL after reset: busy %b, done %b, fail %b", busy, done, fail);
      errors++;
    end

    // Clean run with every functional port writing at random.
    noise = 1'b1;
    run_bist("clean", 6'h00, 0, 1'b0, clean_cycles);
    noise = 1'b0;
    quiet();
    check_functional();

    // A start in the middle of a run is ignored.
    run_bist("clean with a second start", 6'h00, 0, 1'b1, cycles);
    if (cycles != clean_cycles) begin
      $display("BENCH FAIL second start changed the duration to %0d cycles", cycles);
      errors++;
    end

    // One stuck bit in each macro, spare words and unused bits included.
    fault_run("u_history.u_macro", 0, 37, 230, 1'b1);
    fault_run("u_history.u_macro", 0, 63, 0, 1'b0);
    fault_run("g_factor[0].u_factor.u_macro", 1, 0, 63, 1'b1);
    fault_run("g_factor[1].u_factor.u_macro", 2, 119, 6, 1'b0);
    fault_run("g_factor[2].u_factor.u_macro", 3, 127, 33, 1'b1);
    fault_run("g_weight[0].u_weight.u_macro", 4, 31, 20, 1'b0);
    fault_run("g_weight[1].u_weight.u_macro", 5, 0, 45, 1'b1);

    // The memories pass again once the fault is gone.
    run_bist("clean after faults", 6'h00, 0, 1'b0, cycles);

    $display("BIST duration: %0d cycles from start to busy low", clean_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
