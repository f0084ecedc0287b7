module tb_sequencer;
  import chamois_pkg::*;

  localparam int FRAME_CYCLES = FRAME_SAMPLES * SAMPLE_CYCLES;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic                      rst_n;
  logic                      bist_running = 1'b0;
  logic [3:0]                forget;
  logic [31:0]               delta;
  logic                      factor_clear;
  logic                      factor_clear_busy;
  logic                      update_start;
  logic [TAPS*24-1:0]        regressor;
  logic [23:0]               desired;
  logic                      flush_start;
  logic                      swap;
  logic                      frame_edge;
  logic                      active_bank;
  logic                      overrun;
  logic [7:0]                updates_last_frame;
  logic [15:0]               swap_count;
  logic [2:0]                fb_ren;
  logic [20:0]               fb_raddr;
  logic [191:0]              fb_rdata;
  logic [2:0]                fb_wen;
  logic [20:0]               fb_waddr;
  logic [191:0]              fb_wdata;
  logic                      wt_wen;
  logic [4:0]                wt_addr;
  logic [45:0]               wt_wdata;

  chamois_sequencer dut (.*);

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FACTOR BANKS
  // Read data is unknown in cycles without a read, to catch a late use.
  logic [63:0] bank [3][128];
  int errors = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      fb_rdata[b*64 +: 64] <= fb_ren[b] ? bank[b][fb_raddr[b*7 +: 7]] : 'x;
      if (fb_wen[b]) begin
        bank[b][fb_waddr[b*7 +: 7]] <= fb_wdata[b*64 +: 64];
      end
      if (fb_ren[b] && fb_wen[b] && fb_raddr[b*7 +: 7] == fb_waddr[b*7 +: 7]) begin
        $display("ERROR cycle %0d: bank %0d word %0d read while written", cycle, b,
                 fb_raddr[b*7 +: 7]);
        errors++;
      end
    end
  end

  // One write source per cycle: the clear waits for the passes and their
  // diagonals. A write lost to a collision shows in the factor dump.
  always @(posedge clk) begin
    if (rst_n && int'(dut.boundary_write) + int'(dut.rotation_write) + int'(dut.clear_write) > 1) begin
      $display("ERROR cycle %0d: factor written by two sources", cycle);
      errors++;
    end
  end

  // PASS DURATION
  // With updates 608 cycles apart, three slots hold a pass only if it ends
  // within three update periods.
  longint pass_begin [3];
  longint longest_pass = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (dut.slot_start[s]) begin
        pass_begin[s] = cycle;
      end
      if (dut.slot_done[s] && !dut.slot_flush[s] && cycle - pass_begin[s] > longest_pass) begin
        longest_pass = cycle - pass_begin[s];
      end
    end
  end

  // WEIGHT BANKS
  logic [45:0] weight [2][32];

  always @(posedge clk) begin
    if (wt_wen) begin
      weight[!active_bank][wt_addr] <= wt_wdata;
    end
  end

  // LOG
  int log_file;
  int weights_seen = 0;
  longint last_update_cycle;
  longint worst_flush = 0;
  longint busy_since_update = 0;
  int missed_swaps = 0;

  function automatic int sample(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.update_accept) begin
        $fwrite(log_file, "update %0d", forget);
        for (int t = 0; t < TAPS; t++) begin
          $fwrite(log_file, " %0d %0d", sample(regressor[t*24+12 +: 12]),
                  sample(regressor[t*24 +: 12]));
        end
        $fwrite(log_file, " %0d %0d\n", sample(desired[23:12]), sample(desired[11:0]));
        last_update_cycle = cycle;
        busy_since_update = 0;
      end
      if (dut.s2_rotation) begin
        busy_since_update++;
      end
      if (dut.flush_begin) begin
        $fwrite(log_file, "flush %0d\n", forget);
      end
      if (factor_clear) begin
        $fwrite(log_file, "clear %0d\n", delta);
      end
      if (swap) begin
        $fwrite(log_file, "swap %0d\n", dut.flush_done);
        if (!dut.flush_done) begin
          missed_swaps++;
        end
      end
      if (wt_wen) begin
        $fwrite(log_file, "weight %0d %0d %0d\n", wt_addr, int'(signed'(wt_wdata[45:23])),
                int'(signed'(wt_wdata[22:0])));
        weights_seen++;
        if (weights_seen % TAPS == 0) begin
          $display("flush %0d: last update to last weight %0d cycles, rotation unit busy %0d",
                   weights_seen / TAPS - 1, cycle - last_update_cycle,
                   busy_since_update * ROTATION_CYCLES);
          if (cycle - last_update_cycle > worst_flush) begin
            worst_flush = cycle - last_update_cycle;
          end
        end
      end
    end
  end

  // STIMULUS HELPERS
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [11:0] random_sample(input int level);
    int value;
    case (level)
      0: value = 0;
      1: value = $urandom_range(0, 4095) - 2048;
      2: value = $urandom_range(0, 255) - 128;
      default: value = $urandom_range(0, 15) - 8;
    endcase
    return 12'(value);
  endfunction

  task automatic new_regressor(input bit sparse);
    int level;
    for (int t = 0; t < TAPS; t++) begin
      level = 1;
      if (sparse) begin
        level = $urandom_range(0, 3);
      end
      regressor[t*24 +: 24] = {random_sample(level), random_sample(level)};
    end
    desired = {random_sample(1), random_sample(1)};
  endtask

  task automatic pulse_clear();
    @(posedge clk);
    factor_clear <= 1'b1;
    @(posedge clk);
    factor_clear <= 1'b0;
  endtask

  task automatic wait_idle();
    while (dut.slot_busy != '0 || factor_clear_busy || dut.flush_active) begin
      @(posedge clk);
    end
    tick(4);
  endtask

  task automatic dump_factor();
    for (int i = 0; i < TAPS; i++) begin
      for (int j = i; j < COLUMNS; j++) begin
        int linear;
        logic [63:0] entry;
        linear = 25 * i - i * (i - 1) / 2 + j - i;
        entry = bank[linear % 3][linear / 3];
        $fwrite(log_file, "factor %0d %0d %0d %0d\n", i, j, int'(signed'(entry[63:32])),
                int'(signed'(entry[31:0])));
      end
    end
  endtask

  // FRAMES
  // Frame schedule of the specification: updates at samples 8 + 19u, the
  // flush with the last update and the swap at sample 508.
  task automatic run_frames(input int frames);
    longint frame_begin;
    for (int f = 0; f < frames; f++) begin
      @(posedge clk);
      frame_begin = cycle;
      frame_edge <= 1'b1;
      @(posedge clk);
      frame_edge <= 1'b0;
      if (f >= 2 && updates_last_frame != 8'(UPDATES_PER_FRAME)) begin
        $display("ERROR frame %0d: %0d updates in the last frame", f, updates_last_frame);
        errors++;
      end
      for (int u = 0; u < UPDATES_PER_FRAME; u++) begin
        tick(int'(frame_begin + SAMPLE_CYCLES * (FIRST_UPDATE_SAMPLE + UPDATE_SPACING_SAMPLES * u)
                  - cycle) - 1);
        new_regressor(f % 2 == 1);
        forget <= 4'(FORGET_DEFAULT);
        update_start <= 1'b1;
        flush_start <= u == UPDATES_PER_FRAME - 1;
        @(posedge clk);
        update_start <= 1'b0;
        flush_start <= 1'b0;
      end
      tick(int'(frame_begin + SAMPLE_CYCLES * SWAP_SAMPLE - cycle) - 1);
      swap <= 1'b1;
      @(posedge clk);
      swap <= 1'b0;
      tick(int'(frame_begin + FRAME_CYCLES - cycle) - 1);
    end
    $display("worst last update to last weight %0d cycles", worst_flush);
    $display("longest update pass %0d cycles (%0d per row)", longest_pass, longest_pass / TAPS);
    if (missed_swaps != 0) begin
      $display("ERROR %0d swaps found the flush unfinished", missed_swaps);
      errors++;
    end
    if (swap_count != 16'(frames)) begin
      $display("ERROR swap count %0d after %0d frames", swap_count, frames);
      errors++;
    end
  endtask

  // STRESS
  // Random commands at random times, with update bursts that leave no slot
  // free, flushes in flight with updates and clears behind passes.
  task automatic run_stress(input int cycles);
    int gap;
    int updates_since_flush = 0;
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      case ($urandom_range(0, 9))
        0, 1, 2: gap = $urandom_range(1, 20);
        3, 4, 5, 6: gap = $urandom_range(20, 400);
        default: gap = $urandom_range(400, 1500);
      endcase
      tick(gap);
      forget <= 4'($urandom_range(3, 8));
      new_regressor($urandom_range(0, 1) == 1);
      case ($urandom_range(0, 39))
        0: begin
          delta <= 32'($urandom_range(1, 1 << 24));
          factor_clear <= 1'b1;
        end
        1, 2, 3: begin
          flush_start <= updates_since_flush > 0 || $urandom_range(0, 3) == 0;
          update_start <= $urandom_range(0, 1) == 1;
          updates_since_flush = 0;
        end
        4, 5: swap <= 1'b1;
        6: frame_edge <= 1'b1;
        default: begin
          update_start <= 1'b1;
          updates_since_flush++;
        end
      endcase
      @(posedge clk);
      factor_clear <= 1'b0;
      flush_start <= 1'b0;
      update_start <= 1'b0;
      swap <= 1'b0;
      frame_edge <= 1'b0;
    end
  endtask

  // MAIN
  initial begin
    string mode;
    string log_name;
    int seed;
    int count;
    if (!$value$plusargs("mode=%s", mode)) mode = "frames";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 3;
    if (!$value$plusargs("log=%s", log_name)) log_name = "sequencer.log";
    $display("latencies: boundary %0d, rotation %0d; intervals: boundary %0d, rotation %0d",
             BOUNDARY_LATENCY, ROTATION_LATENCY, BOUNDARY_INTERVAL, ROTATION_CYCLES);
    void'($urandom(seed));
    log_file = $fopen(log_name, "w");

    rst_n = 1'b0;
    forget = 4'(FORGET_DEFAULT);
    delta = DELTA_DEFAULT;
    factor_clear = 1'b0;
    update_start = 1'b0;
    flush_start = 1'b0;
    swap = 1'b0;
    frame_edge = 1'b0;
    regressor = '0;
    desired = '0;
    tick(20);
    rst_n <= 1'b1;
    tick(4);
    pulse_clear();
    tick(2);
    while (factor_clear_busy) @(posedge clk);

    if (mode == "frames") begin
      run_frames(count);
    end else begin
      run_stress(count);
    end

    wait_idle();
    dump_factor();
    $fclose(log_file);
    $display("swaps %0d updates_last_frame %0d errors %0d", swap_count, updates_last_frame,
             errors);
    $finish;
  end

endmodule
