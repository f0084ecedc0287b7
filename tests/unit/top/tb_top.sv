`timescale 1ns/1ps

// Smoke test of the top level with partition stand-ins.
module tb_top;

  import chamois_pkg::*;

  localparam int LATENCY = 5;
  localparam real CLK_PERIOD_NS = 1.0172;
  localparam real REG_PERIOD_NS = 8.138;
  localparam real SHIFT_PERIOD_NS = 5.0;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FRAME_ADDR = 12'h00C;
  localparam logic [11:0] OVERRUN_ADDR = 12'h010;
  localparam logic [11:0] TEST_ADDR = 12'h014;
  localparam logic [11:0] POWER_ADDR = 12'h040;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tx_valid = 1'b0;
  logic rx_valid = 1'b0;
  logic cancel_valid;
  logic [191:0] tx_data = '0;
  logic [191:0] rx_data = '0;
  logic [191:0] cancel_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_enable = 1'b0;
  logic [3:0] shift_clk = '0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  chamois dut (
    .tx_valid     (tx_valid),
    .rx_valid     (rx_valid),
    .cancel_valid (cancel_valid),
    .tx_data      (tx_data),
    .rx_data      (rx_data),
    .cancel_data  (cancel_data),
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_enable  (scan_enable),
    .shift_clk    (shift_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RESULT
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 30)
        $display("[%0t] ERROR %s", $time, what);
    end
  endtask

  // CLOCKS
  bit clk_on = 1'b1;
  bit reg_clk_on = 1'b1;
  longint cycle = 0;

  initial begin
    #0.3;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      if (clk_on)
        clk = ~clk;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (reg_clk_on)
        reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CHAIN PORTS
  // Chain k's ports, gathered for the checks.
  logic [7:0] c_rx_valid;
  logic [7:0] c_cancel_valid;
  logic [7:0] c_ready;
  logic [7:0] c_enable;
  logic [7:0] c_frame;
  logic [7:0] c_update;
  logic [7:0] c_flush;
  logic [7:0] c_swap;
  logic [191:0] c_rx_data;
  logic [191:0] c_cancel_data;

  assign c_rx_valid = dut.chain_rx_valid;
  assign c_cancel_valid = dut.chain_cancel_valid;
  assign c_ready = dut.adapt_ready;
  assign c_enable = dut.chain_adapt_enable;
  assign c_frame = dut.chain_adapt_frame;
  assign c_update = dut.chain_adapt_update;
  assign c_flush = dut.chain_adapt_flush;
  assign c_swap = dut.chain_adapt_swap;
  assign c_rx_data = dut.chain_rx_data;
  assign c_cancel_data = dut.chain_cancel_data;

  function automatic int standin_errors();
    return dut.u_chain0.errors + dut.u_chain1.errors + dut.u_chain2.errors + dut.u_chain3.errors
           + dut.u_chain4.errors + dut.u_chain5.errors + dut.u_chain6.errors + dut.u_chain7.errors;
  endfunction

  // REGISTER PORT
  int reg_timeout = 200;
  bit reg_release_check = 1'b1;
  int reg_cycles = 0;
  int reg_cycles_max = 0;
  bit reg_busy = 1'b0;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int waited;
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    check(reg_ack === 1'b0, $sformatf("reg_ack high before a request to %03h", addr));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : $urandom;
    waited = 0;
    acked = 1'b0;
    while (waited < reg_timeout) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
    end
    rdata = reg_rdata;
    reg_cycles = waited;
    if (acked && waited > reg_cycles_max)
      reg_cycles_max = waited;
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    if (acked && reg_release_check) begin
      waited = 0;
      while (reg_ack === 1'b1 && waited < 8) begin
        @(negedge reg_clk);
        check(reg_rdata === rdata, $sformatf("reg_rdata of %03h changed while reg_ack was high", addr));
        waited++;
      end
      check(reg_ack === 1'b0, $sformatf("reg_ack of %03h still high after reg_req fell", addr));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit acked;
    reg_access(1'b0, addr, '0, value, acked);
    check(acked, $sformatf("no reg_ack for a read of %03h", addr));
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, value, unused, acked);
    check(acked, $sformatf("no reg_ack for a write of %03h", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    check(value === expected, $sformatf("%s: %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  function automatic logic [11:0] chain_addr(input int c, input int offset);
    return 12'(256 * (c + 1) + offset);
  endfunction

  // SAMPLE STREAM
  // samples waiting for their cancelled sample
  longint pending_cycle [$];
  logic [191:0] pending_expected [$];
  bit pending_maybe [$];
  bit streaming = 1'b0;
  bit saturate_rx = 1'b0;
  int samples_sent = 0;
  logic [191:0] last_tx;
  bit last_tx_known = 1'b0;
  longint maybe_until = -1;
  int gap = 0;

  function automatic logic [191:0] random_bus();
    logic [191:0] value;
    for (int w = 0; w < 6; w++)
      value[32*w +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [191:0] standin_cancel(input logic [191:0] rx, input logic [191:0] tx);
    logic [191:0] value;
    for (int k = 0; k < 8; k++) begin
      value[24*k + 12 +: 12] = rx[24*k + 12 +: 12] - tx[24*k + 12 +: 12];
      value[24*k +: 12] = rx[24*k +: 12] - tx[24*k +: 12];
    end
    return value;
  endfunction

  // One sample every 32 cycles, with an occasional longer gap.
  initial begin
    logic [191:0] tx;
    logic [191:0] rx;
    forever begin
      @(negedge clk);
      tx_valid = 1'b0;
      rx_valid = 1'b0;
      tx_data = random_bus();
      rx_data = random_bus();
      if (!streaming) begin
        gap = 0;
      end else if (gap > 0) begin
        gap--;
      end else begin
        tx = random_bus();
        rx = saturate_rx ? {8{24'h800800}} : random_bus();
        pending_cycle.push_back(cycle);
        pending_expected.push_back(standin_cancel(rx, last_tx));
        pending_maybe.push_back(!last_tx_known || !rst_n || cycle <= maybe_until);
        tx_data = tx;
        rx_data = rx;
        tx_valid = 1'b1;
        rx_valid = 1'b1;
        last_tx = tx;
        last_tx_known = 1'b1;
        samples_sent++;
        gap = ($urandom_range(0, 15) == 0) ? $urandom_range(32, 40) - 1 : 31;
      end
    end
  end

  // Cancelled samples: exactly LATENCY cycles after their receive sample, with
  // the value that the chain returned.
  longint latency_max = 0;
  int cancelled = 0;
  int exact = 0;
  logic [191:0] returned;

  always @(posedge clk)
    for (int k = 0; k < 8; k++)
      if (c_cancel_valid[k])
        returned[24*k +: 24] <= c_cancel_data[24*k +: 24];

  task automatic pop_pending();
    void'(pending_cycle.pop_front());
    void'(pending_expected.pop_front());
    void'(pending_maybe.pop_front());
  endtask

  initial begin
    longint sent;
    forever begin
      @(negedge clk);
      while (pending_cycle.size() > 0 && pending_maybe[0] && pending_cycle[0] + LATENCY < cycle)
        pop_pending();
      if (pending_cycle.size() > 0 && pending_cycle[0] + LATENCY < cycle) begin
        check(1'b0, $sformatf("no cancelled sample for the receive sample of cycle %0d", pending_cycle[0]));
        pop_pending();
      end
      if (cancel_valid === 1'b1) begin
        if (pending_cycle.size() == 0 || pending_cycle[0] + LATENCY != cycle) begin
          check(1'b0, $sformatf("cancel_valid at cycle %0d without a receive sample %0d cycles before",
                                cycle, LATENCY));
        end else begin
          sent = pending_cycle[0];
          if (cycle - sent > latency_max)
            latency_max = cycle - sent;
          check(cancel_data === returned, "cancel_data differs from the chains' cancelled samples");
          if (!pending_maybe[0]) begin
            check(cancel_data === pending_expected[0],
                  $sformatf("cancelled sample of cycle %0d: %h, expected %h", sent, cancel_data,
                            pending_expected[0]));
            exact++;
          end
          cancelled++;
          pop_pending();
        end
      end
    end
  end

  // COMMANDS AT THE PARTITIONS
  // Every partition sees each sample and its commands in the same cycle, with
  // the receive sample of the pins and the enable of CONTROL.
  logic [191:0] rx_history [8];
  int position = -1;                      // frame sample of the last sample at the partitions
  int frames_started = 0;
  int command_count [4];
  logic [7:0] control_value = 8'hFF;
  bit expect_start = 1'b0;
  longint rx_cycle [$];
  logic [191:0] rx_sent [$];
  bit enable_check = 1'b1;
  logic run_d1;
  logic run_d2;
  longint rx_power [8];
  longint cancel_power [8];
  logic [31:0] power_expected [2][8];
  int power_frames = 0;

  always @(posedge clk)
    if (rx_valid === 1'b1 && rst_n) begin
      rx_cycle.push_back(cycle);
      rx_sent.push_back(rx_data);
    end

  function automatic bit update_sample(input int s);
    for (int u = 0; u < UPDATES_PER_FRAME; u++)
      if (s == FIRST_UPDATE_SAMPLE + u * UPDATE_SPACING_SAMPLES)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint square_sum(input logic [23:0] value);
    longint i;
    longint q;
    i = $signed(value[23:12]);
    q = $signed(value[11:0]);
    return i * i + q * q;
  endfunction

  always @(posedge clk) begin
    if (c_rx_valid != 8'h00) begin
      check(c_rx_valid == 8'hFF, $sformatf("rx_valid at the partitions %b", c_rx_valid));
      check(c_frame == {8{c_frame[0]}} && c_update == {8{c_update[0]}} && c_flush == {8{c_flush[0]}}
            && c_swap == {8{c_swap[0]}}, "partitions see different commands");
      check(!enable_check || c_enable == control_value,
            $sformatf("adapt_enable %02h, CONTROL %02h", c_enable, control_value));
      while (rx_cycle.size() > 0 && rx_cycle[0] + 3 < cycle) begin
        void'(rx_cycle.pop_front());
        void'(rx_sent.pop_front());
      end
      if (rx_cycle.size() == 0 || rx_cycle[0] + 3 != cycle) begin
        check(1'b0, "rx_valid at the partitions not 3 cycles after the pins");
      end else begin
        check(c_rx_data == rx_sent[0], "rx_data at the partitions differs from the pins");
        void'(rx_cycle.pop_front());
        void'(rx_sent.pop_front());
      end

      // A sample sent while the scheduler is stopped starts a frame or carries nothing.
      if (!run_d2) begin
        position = -1;
        check(c_update == 8'h00 && c_flush == 8'h00 && c_swap == 8'h00, "commands while stopped");
        if (c_frame[0]) begin
          check(expect_start, "first frame started before the partitions were ready");
          position = 0;
          expect_start = 1'b0;
        end
      end else begin
        position = (position + 1) % FRAME_SAMPLES;
        check(c_frame[0] == (position == FRAME_SAMPLES - 1),
              $sformatf("adapt_frame %0d at frame sample %0d", c_frame[0], position));
        check(c_update[0] == update_sample(position + 1),
              $sformatf("adapt_update %0d at frame sample %0d", c_update[0], position));
        check(c_flush[0] == (position == FIRST_UPDATE_SAMPLE + 15 * UPDATE_SPACING_SAMPLES - 1),
              $sformatf("adapt_flush %0d at frame sample %0d", c_flush[0], position));
        check(c_swap[0] == (position == SWAP_SAMPLE - 1),
              $sformatf("adapt_swap %0d at frame sample %0d", c_swap[0], position));
      end
      if (position == 0)
        frames_started++;
      command_count[0] += c_frame[0];
      command_count[1] += c_update[0];
      command_count[2] += c_flush[0];
      command_count[3] += c_swap[0];

      // meters, from what the partitions received
      if (position >= 0) begin
        for (int k = 0; k < 8; k++) begin
          if (position == 0)
            rx_power[k] = 0;
          rx_power[k] += square_sum(c_rx_data[24*k +: 24]);
        end
      end
    end
    run_d1 <= dut.running;
    run_d2 <= run_d1;
    if (c_cancel_valid[0] && position >= 0) begin
      for (int k = 0; k < 8; k++) begin
        if (position == 0)
          cancel_power[k] = 0;
        cancel_power[k] += square_sum(c_cancel_data[24*k +: 24]);
        if (position == FRAME_SAMPLES - 1) begin
          power_expected[0][k] = rx_power[k] > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(rx_power[k]);
          power_expected[1][k] = cancel_power[k] > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(cancel_power[k]);
        end
      end
      if (position == FRAME_SAMPLES - 1)
        power_frames++;
    end
  end

  task automatic wait_sample(input int target);
    while (position != target)
      @(negedge clk);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(STATUS_ADDR, status);
      if (status[2:1] == 2'b00)
        break;
      polls++;
      check(polls < 100, "clear or BIST never ends");
      if (polls >= 100)
        break;
    end
    // the scheduler trusts the partitions only after its settling time
    repeat (80) @(negedge clk);
  endtask

  task automatic check_powers(input string when);
    logic [31:0] value;
    for (int k = 0; k < 8; k++) begin
      reg_read(POWER_ADDR + 12'(8 * k), value);
      check(value === power_expected[0][k], $sformatf("%s: RX_POWER%0d %08h, expected %08h", when, k, value,
                                                     power_expected[0][k]));
      reg_read(POWER_ADDR + 12'(8 * k + 4), value);
      check(value === power_expected[1][k], $sformatf("%s: CANCEL_POWER%0d %08h, expected %08h", when, k,
                                                     value, power_expected[1][k]));
    end
  endtask

  // reg_ack never rises while reg_rst_n is low.
  logic reg_ack_last = 1'b0;

  always @(negedge reg_clk) begin
    check(reg_rst_n || reg_ack !== 1'b1 || reg_ack_last === 1'b1, "reg_ack rose during reg_rst_n");
    reg_ack_last = reg_ack;
  end

  int abandoned_count = 0;

  always @(posedge dut.u_register_port.abandoned)
    abandoned_count++;

  // EDGE COUNTS
  int edges_core = 0;
  int edges_strip = 0;
  int edges_register = 0;
  int edges_partition [8];
  longint first_core_edge = -1;

  always @(posedge dut.core_clk) begin
    edges_core++;
    if (first_core_edge < 0)
      first_core_edge = cycle;
  end
  always @(posedge dut.strip_clk) edges_strip++;
  always @(posedge dut.register_clk) edges_register++;
  for (genvar k = 0; k < 8; k++) begin : g_edges
    always @(posedge dut.partition_clk[k]) edges_partition[k]++;
  end

  task automatic clear_edges();
    edges_core = 0;
    edges_strip = 0;
    edges_register = 0;
    for (int k = 0; k < 8; k++)
      edges_partition[k] = 0;
    first_core_edge = -1;
  endtask

  // Shift clock k rises at k quarters of the shift period.
  task automatic shift_pulses(input int count);
    for (int step = 0; step < 4 * count + 2; step++) begin
      if (step < 4 * count)
        shift_clk[step % 4] = 1'b1;
      if (step >= 2)
        shift_clk[(step - 2) % 4] = 1'b0;
      #(SHIFT_PERIOD_NS / 4.0);
    end
    #(SHIFT_PERIOD_NS);
  endtask

  // TEST SEQUENCE
  logic [31:0] value;
  logic [31:0] previous;
  bit acked;
  longint fall_cycle;

  initial begin
    for (int k = 0; k < 8; k++)
      edges_partition[k] = 0;

    // POWER-UP AND TOP REGISTERS
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_expect(ID_ADDR, 32'h4348_4D53, "ID");
    reg_expect(CONTROL_ADDR, 32'h0000_00FF, "CONTROL after reset");
    reg_expect(FRAME_ADDR, 32'h0, "FRAME after reset");
    reg_expect(OVERRUN_ADDR, 32'h0, "OVERRUN after reset");
    reg_expect(TEST_ADDR, 32'h0, "TEST after reset");
    reg_expect(POWER_ADDR, 32'h0, "RX_POWER0 before a frame");
    reg_expect(POWER_ADDR + 12'h03C, 32'h0, "CANCEL_POWER7 before a frame");
    reg_write_word(CONTROL_ADDR, 32'h0000_005A);
    control_value = 8'h5A;
    reg_expect(CONTROL_ADDR, 32'h0000_005A, "CONTROL written");
    check(dut.chain_adapt_enable == 8'h5A, "adapt_enable does not follow CONTROL");
    reg_write_word(CONTROL_ADDR, 32'h0000_00FF);
    control_value = 8'hFF;
    reg_write_word(ID_ADDR, 32'h0);
    reg_expect(ID_ADDR, 32'h4348_4D53, "ID after a write");
    reg_expect(12'h018, 32'h0, "unmapped top word");
    reg_expect(12'h0FC, 32'h0, "unmapped top word");
    reg_write_word(12'h900, 32'hFFFF_FFFF);
    reg_expect(12'h900, 32'h0, "unmapped address");
    reg_expect(12'hF04, 32'h0, "unmapped address");
    $display("[%0t] top registers done, longest access %0d reg_clk cycles", $time, reg_cycles_max);

    // PARTITION REGISTERS
    for (int c = 0; c < 8; c++)
      reg_write_word(chain_addr(c, 8'h08), 32'h0A0B_0000 + 32'(c));
    for (int c = 7; c >= 0; c--)
      reg_expect(chain_addr(c, 8'h08), 32'h0A0B_0000 + 32'(c), $sformatf("chain %0d DELAY0", c));
    reg_write_word(chain_addr(6, 8'h7C), 32'h1234_5678);
    reg_expect(chain_addr(6, 8'h7E), 32'h1234_5678, "chain 6 word 0x7C, byte address bits ignored");
    $display("[%0t] partition registers done, longest access %0d reg_clk cycles", $time, reg_cycles_max);

    // FRAMES
    wait_ready();
    reg_read(STATUS_ADDR, value);
    check(value == 32'h0, $sformatf("STATUS %08h before the first sample", value));
    expect_start = 1'b1;
    streaming = 1'b1;
    wait_sample(100);
    reg_read(STATUS_ADDR, value);
    check(value == 32'h1, $sformatf("STATUS %08h while frames run", value));
    reg_expect(FRAME_ADDR, 32'd1, "FRAME in the first frame");
    reg_write_word(chain_addr(2, 8'h00), 32'h10);
    wait_sample(FRAME_SAMPLES - 2);
    saturate_rx = 1'b1;
    wait_sample(10);
    check(power_frames == 1, "no meter frame in the bench");
    check_powers("after frame 0");
    reg_expect(OVERRUN_ADDR, 32'h04, "OVERRUN after a missed swap");
    reg_read(chain_addr(2, 8'h10), value);
    check(value[3] == 1'b1, $sformatf("chain 2 STATUS %08h without its overrun", value));
    reg_write_word(OVERRUN_ADDR, 32'h04);
    reg_expect(OVERRUN_ADDR, 32'h0, "OVERRUN cleared");
    reg_read(chain_addr(2, 8'h10), value);
    check(value[3] == 1'b0, $sformatf("chain 2 STATUS %08h, overrun not cleared through OVERRUN", value));
    reg_write_word(chain_addr(2, 8'h00), 32'h0);
    reg_expect(FRAME_ADDR, 32'd2, "FRAME in the second frame");
    wait_sample(FRAME_SAMPLES - 1);
    saturate_rx = 1'b0;
    wait_sample(10);
    check(power_frames == 2, "no second meter frame in the bench");
    check(power_expected[0][3] == 32'hFFFF_FFFF, "bench: saturating frame does not saturate");
    check_powers("after frame 1");
    reg_expect(FRAME_ADDR, 32'd3, "FRAME in the third frame");
    reg_expect(OVERRUN_ADDR, 32'h0, "OVERRUN after clean swaps");
    $display("[%0t] frames done: %0d started, commands frame %0d update %0d flush %0d swap %0d", $time,
             frames_started, command_count[0], command_count[1], command_count[2], command_count[3]);

    // BIST
    maybe_until = cycle + 3000;
    reg_write_word(CONTROL_ADDR, 32'h0000_01FF);
    reg_read(STATUS_ADDR, value);
    check(value[2] == 1'b1 && value[0] == 1'b0, $sformatf("STATUS %08h after BIST_START", value));
    reg_expect(CONTROL_ADDR, 32'h0000_00FF, "CONTROL reads BIST_START as 0");
    expect_start = 1'b1;
    wait_ready();
    reg_read(STATUS_ADDR, value);
    check(value[4:2] == 3'b110, $sformatf("STATUS %08h after a passing BIST", value));
    wait_sample(40);
    reg_read(FRAME_ADDR, value);
    check(value == 32'd4, $sformatf("FRAME %0d after BIST", value));
    reg_write_word(chain_addr(5, 8'h00), 32'h20);
    maybe_until = cycle + 3000;
    reg_write_word(CONTROL_ADDR, 32'h0000_01FF);
    expect_start = 1'b1;
    wait_ready();
    reg_read(STATUS_ADDR, value);
    check(value[4:2] == 3'b010, $sformatf("STATUS %08h after a failing BIST", value));
    reg_write_word(chain_addr(5, 8'h00), 32'h0);
    $display("[%0t] BIST done", $time);

    // CORE RESET
    // A read issued while the core is in reset is held and done after it.
    wait_sample(50);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        maybe_until = cycle + 400;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge clk);
        reg_read(CONTROL_ADDR, value);
        check(value == 32'hFF, $sformatf("CONTROL %08h read across a core reset", value));
      end
    join
    check(reg_cycles > 3, "read across the core reset was not held");
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 2; j++)
        power_expected[j][k] = 0;
    expect_start = 1'b1;
    wait_ready();
    reg_expect(FRAME_ADDR, 32'd1, "FRAME after a core reset");
    reg_expect(POWER_ADDR + 12'h008, 32'h0, "RX_POWER1 after a core reset");
    $display("[%0t] core reset done", $time);

    // REGISTER RESET
    // A write cut by reg_rst_n is done whole or not at all, and reg_ack is low after it.
    enable_check = 1'b0;
    for (int delay = 1; delay <= 12; delay++) begin
      reg_read(CONTROL_ADDR, previous);
      fork
        begin
          reg_timeout = delay;
          reg_access(1'b1, CONTROL_ADDR, 32'h0000_0033 + 32'(delay), value, acked);
          reg_timeout = 200;
        end
        begin
          repeat (delay + 1) @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (5) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      repeat (2) @(negedge reg_clk);
      check(reg_ack === 1'b0, "reg_ack high after reg_rst_n");
      reg_read(CONTROL_ADDR, value);
      check(value == previous || value == 32'h33 + 32'(delay),
            $sformatf("CONTROL %08h after a cut write, previously %08h", value, previous));
      control_value = value[7:0];
      reg_write_word(CONTROL_ADDR, 32'h0000_00FF);
      control_value = 8'hFF;
    end
    enable_check = 1'b1;

    // A slow partition write cut by reg_rst_n, with the next access right
    // behind it while the core may still be busy with the cut one.
    reg_write_word(chain_addr(6, 8'h08), 32'h0A0B_0006);
    for (int delay = 2; delay <= 9; delay++) begin
      reg_read(chain_addr(7, 8'h80), previous);
      fork
        begin
          reg_timeout = delay;
          reg_access(1'b1, chain_addr(7, 8'h80), 32'h7700_0000 + 32'(delay), value, acked);
          reg_timeout = 200;
        end
        begin
          repeat (delay + 1) @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      reg_expect(chain_addr(6, 8'h08), 32'h0A0B_0006, "read right after a cut partition write");
      reg_read(chain_addr(7, 8'h80), value);
      check(value == previous || value == 32'h7700_0000 + 32'(delay),
            $sformatf("chain 7 word 0x80 %08h after a cut write, previously %08h", value, previous));
    end
    $display("[%0t] %0d accesses abandoned by register resets", $time, abandoned_count);
    reg_expect(ID_ADDR, 32'h4348_4D53, "ID after register resets");
    $display("[%0t] register resets done", $time);

    // SCAN MODE
    streaming = 1'b0;
    repeat (40) @(negedge clk);
    // The clocks stop as soon as scan mode is set, so the write may stay
    // unacknowledged, or its acknowledge may stay high.
    reg_timeout = 30;
    reg_release_check = 1'b0;
    reg_access(1'b1, TEST_ADDR, 32'h1, value, acked);
    reg_timeout = 200;
    reg_release_check = 1'b1;
    check(dut.scan_mode === 1'b1, "scan mode not set by TEST");
    @(negedge clk);
    force dut.test_write = 1'b1;
    force dut.test_data = 1'b0;
    repeat (3) @(negedge clk);
    release dut.test_write;
    release dut.test_data;
    check(dut.scan_mode === 1'b1, "a TEST write cleared scan mode");

    repeat (20) @(negedge clk);
    clear_edges();
    repeat (100) @(negedge clk);
    check(edges_core == 0 && edges_strip == 0 && edges_register == 0 && edges_partition[0] == 0,
          "clocks run in scan mode before a capture");

    scan_enable = 1'b1;
    repeat (20) @(negedge clk);
    clear_edges();
    shift_pulses(3);
    check(edges_strip == 3 && edges_core == 3 && edges_register == 3,
          $sformatf("shift edges: strip %0d core %0d register %0d", edges_strip, edges_core, edges_register));
    for (int k = 0; k < 8; k++)
      check(edges_partition[k] == 3, $sformatf("partition %0d: %0d shift edges", k, edges_partition[k]));

    scan_enable = 1'b0;
    fall_cycle = cycle;
    clear_edges();
    repeat (300) @(negedge clk);
    check(edges_core == 2 && edges_strip == 2, $sformatf("capture edges: core %0d strip %0d", edges_core,
                                                        edges_strip));
    check(first_core_edge - fall_cycle >= 8, $sformatf("capture pulse %0d cycles after the fall",
                                                       first_core_edge - fall_cycle));
    check(edges_register == 2, $sformatf("capture edges: register %0d", edges_register));
    for (int k = 0; k < 8; k++)
      check(edges_partition[k] == 2, $sformatf("partition %0d: %0d capture edges", k, edges_partition[k]));
    $display("[%0t] capture: first core pulse %0d cycles after the fall of scan_enable", $time,
             first_core_edge - fall_cycle);

    // Leaving scan mode takes both resets.
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    check(dut.scan_mode === 1'b0, "scan mode after rst_n");
    reg_expect(TEST_ADDR, 32'h0, "TEST after leaving scan mode");
    reg_expect(ID_ADDR, 32'h4348_4D53, "ID after leaving scan mode");

    // RESULT
    check(standin_errors() == 0, $sformatf("%0d errors in the partition stand-ins", standin_errors()));
    $display("cancelled samples %0d, %0d checked against the stand-in formula, latency %0d cycles",
             cancelled, exact, latency_max);
    $display("longest register access %0d reg_clk cycles", reg_cycles_max);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
