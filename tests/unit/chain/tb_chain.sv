module tb_chain;
  import chamois_pkg::*;

  // CLOCK AND PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic [23:0] txb_data = '0;
  logic [2:0]  txb_index = '0;
  logic        txb_valid = 1'b0;
  logic [23:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [23:0] cancel_data;
  logic        cancel_valid;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        adapt_enable = 1'b1;
  logic        adapt_frame = 1'b0;
  logic        adapt_update = 1'b0;
  logic        adapt_flush = 1'b0;
  logic        adapt_swap = 1'b0;
  logic        adapt_ready;
  logic        adapt_overrun;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_pass;

  always #0.5 clk = !clk;

  chamois_chain dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .txb_data      (txb_data),
    .txb_index     (txb_index),
    .txb_valid     (txb_valid),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .cancel_data   (cancel_data),
    .cancel_valid  (cancel_valid),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .adapt_enable  (adapt_enable),
    .adapt_frame   (adapt_frame),
    .adapt_update  (adapt_update),
    .adapt_flush   (adapt_flush),
    .adapt_swap    (adapt_swap),
    .adapt_ready   (adapt_ready),
    .adapt_overrun (adapt_overrun),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_pass     (bist_pass)
  );

  // BENCH STATE
  int          errors = 0;
  int          seed = 1;
  int          cycle = 0;
  int          dump;
  string       weight_file;
  string       dump_file;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic int clamp_delay(input int value);
    return value < DELAY_MIN ? DELAY_MIN : value > DELAY_MAX ? DELAY_MAX : value;
  endfunction

  function automatic int sext(input logic [31:0] value, input int bits);
    logic [31:0] v;
    v = value << (32 - bits);
    return $signed(v) >>> (32 - bits);
  endfunction

  function automatic int saturate12(input longint value);
    return value > 2047 ? 2047 : value < -2048 ? -2048 : int'(value);
  endfunction

  // REFERENCE
  // The reference follows the chain's own observable events: acceptance by
  // adapt_ready from the first adapt_frame after a full clear, weights written
  // by the sequencer port, and the active bank.
  logic [23:0] history [0:4095][8];
  int          accepted = 0;          // samples written since the last full clear
  bit          framed = 1'b0;         // frame sample 0 taken since the last full clear
  int          delay_fields [8];      // as written to DELAY0/1
  int          ref_delays [8];        // in force
  logic [45:0] mirror [2][24];
  bit          ready_seen = 1'b0;
  int          slot_cycle = 99;
  bit          slot_accepted = 1'b0;
  bit          slot_clean = 1'b0;
  bit          replica_valid_next = 1'b0;
  longint      replica_next [2];
  int          h_next [24][2];
  logic [45:0] w_next [24];
  bit          replica_valid_cur;
  longint      replica_cur [2];
  int          h_cur [24][2];
  logic [45:0] w_cur [24];
  bit          expect_cancel = 1'b0;
  logic [23:0] expect_value;
  logic [23:0] rx_cur;
  int          checked = 0;
  int          checked_nonzero = 0;
  int          saturated = 0;
  int          regressors_checked = 0;
  int          replicas_checked = 0;
  int          clear_cycles [$];
  int          reset_release = 0;

  // SAMPLE DRIVER
  // Sample n's rx_valid is `gap` cycles after sample n-1's. Its eight beats
  // sit at distinct offsets from -12 to +12 cycles around its rx_valid.
  bit          frames_on = 1'b0;
  bit          skip_flush = 1'b0;
  int          frame_sample = 0;     // frame position of the next sample
  int          frames_started = 0;
  logic [23:0] cur_tx [8];
  logic [23:0] cur_rx;
  int          cur_offset [8];
  logic [23:0] next_tx [8];
  logic [23:0] next_rx;
  int          next_offset [8];
  int          offset_mode = 0;
  bit          channel_on = 1'b0;
  int          channel [24][2];      // true channel, Q3.20, for rx generation
  logic [23:0] true_history [0:1023][8];
  int          true_count = 0;

  // Full-scale corners turn up now and then.
  function automatic int random_value(input int level);
    int corner;
    corner = $urandom_range(15, 0);
    if (corner == 0)
      return -2048;
    if (corner == 1)
      return 2047;
    return $urandom_range(2 * level, 0) - level;
  endfunction

  function automatic logic [23:0] random_sample(input int level);
    return {12'(random_value(level)), 12'(random_value(level))};
  endfunction

  task automatic pick_offsets();
    int used [25];
    int candidate;
    for (int k = 0; k < 25; k++)
      used[k] = 0;
    for (int p = 0; p < 8; p++) begin
      case (offset_mode)
        0: begin
          do candidate = $urandom_range(24, 0); while (used[candidate]);
        end
        1: candidate = p;              // all before rx_valid: -12 to -5
        2: candidate = 17 + p;         // all after: +5 to +12
        default: candidate = 12 + p;   // 0 to +7
      endcase
      used[candidate] = 1;
      next_offset[p] = candidate - 12;
    end
  endtask

  // rx from the true channel over the transmit samples the bench has sent,
  // with the delays in force, plus a little noise
  function automatic logic [23:0] channel_rx();
    longint acc_i;
    longint acc_q;
    int index;
    int d;
    int h_i;
    int h_q;
    acc_i = 0;
    acc_q = 0;
    for (int t = 0; t < 24; t++) begin
      d = ref_delays[t / 3] + t % 3;
      index = true_count - d;
      if (index >= 0) begin
        h_i = sext(32'(true_history[index % 1024][t / 3][23:12]), 12);
        h_q = sext(32'(true_history[index % 1024][t / 3][11:0]), 12);
        acc_i += longint'(channel[t][0]) * h_i - longint'(channel[t][1]) * h_q;
        acc_q += longint'(channel[t][0]) * h_q + longint'(channel[t][1]) * h_i;
      end
    end
    return {12'(saturate12((acc_i >>> 20) + $urandom_range(8, 0) - 4)),
            12'(saturate12((acc_q >>> 20) + $urandom_range(8, 0) - 4))};
  endfunction

  task automatic prepare_next();
    for (int p = 0; p < 8; p++)
      next_tx[p] = random_sample($urandom_range(3, 0) == 0 ? 2047 : 700);
    next_rx = channel_on ? channel_rx() : random_sample(2047);
    pick_offsets();
  endtask

  task automatic send_sample(input int gap);
    bit frame;
    bit update;
    bit flush;
    bit swap;
    int next_position;
    next_position = frame_sample;
    frame = frames_on && next_position == 0;
    update = frames_on && next_position >= 8 && (next_position - 8) % 19 == 0
             && (next_position - 8) / 19 < 16;
    flush = frames_on && !skip_flush && next_position == 8 + 19 * 15;
    swap = frames_on && next_position == SWAP_SAMPLE;
    for (int p = 0; p < 8; p++) begin
      cur_tx[p] = next_tx[p];
      cur_offset[p] = next_offset[p];
    end
    cur_rx = next_rx;
    if (adapt_ready) begin
      for (int p = 0; p < 8; p++)
        true_history[true_count % 1024][p] = cur_tx[p];
      true_count++;
    end
    prepare_next();
    for (int c = 0; c < gap; c++) begin
      rx_valid = c == 0;
      rx_data = c == 0 ? cur_rx : 24'hx;
      adapt_frame = c == 0 && frame;
      adapt_update = c == 0 && update;
      adapt_flush = c == 0 && flush;
      adapt_swap = c == 0 && swap;
      txb_valid = 1'b0;
      txb_data = 24'hx;
      txb_index = 3'hx;
      for (int p = 0; p < 8; p++) begin
        if (cur_offset[p] >= 0 && cur_offset[p] == c) begin
          txb_valid = 1'b1;
          txb_data = cur_tx[p];
          txb_index = 3'(p);
        end
        if (next_offset[p] < 0 && next_offset[p] == c - gap) begin
          txb_valid = 1'b1;
          txb_data = next_tx[p];
          txb_index = 3'(p);
        end
      end
      if (c == 0 && frames_on && adapt_ready) begin
        frame_sample = (frame_sample + 1) % FRAME_SAMPLES;
        if (frame)
          frames_started++;
      end
      @(posedge clk);
      #0.2;
    end
  endtask

  initial begin
    prepare_next();
    for (int p = 0; p < 8; p++)
      next_offset[p] = p;   // nothing before the first rx_valid
    #0.2;
    forever
      send_sample($urandom_range(5, 0) == 0 ? 32 + $urandom_range(9, 0) : 32);
  end

  task automatic zero_mirror();
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 24; t++)
        mirror[b][t] = '0;
  endtask

  task automatic latch_delays(output bit changed);
    changed = 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (ref_delays[p] != clamp_delay(delay_fields[p]))
        changed = 1'b1;
      ref_delays[p] = clamp_delay(delay_fields[p]);
    end
  endtask

  // replica of the sample after the current one, as its slot reads it
  task automatic compute_next(input bit bank);
    longint acc_i;
    longint acc_q;
    int index;
    int w_i;
    int w_q;
    acc_i = 0;
    acc_q = 0;
    for (int t = 0; t < 24; t++) begin
      index = accepted - ref_delays[t / 3] - t % 3;   // accepted counts the current sample
      if (index >= 0) begin
        h_next[t][0] = sext(32'(history[index % 4096][t / 3][23:12]), 12);
        h_next[t][1] = sext(32'(history[index % 4096][t / 3][11:0]), 12);
      end else begin
        h_next[t][0] = 0;
        h_next[t][1] = 0;
      end
      w_next[t] = mirror[bank][t];
      w_i = sext(32'(mirror[bank][t][45:23]), 23);
      w_q = sext(32'(mirror[bank][t][22:0]), 23);
      acc_i += longint'(w_i) * h_next[t][0] - longint'(w_q) * h_next[t][1];
      acc_q += longint'(w_i) * h_next[t][1] + longint'(w_q) * h_next[t][0];
    end
    replica_next[0] = (acc_i + (64'sd1 <<< 19)) >>> 20;
    replica_next[1] = (acc_q + (64'sd1 <<< 19)) >>> 20;
  endtask

  always @(negedge clk) begin
    bit changed;
    int value [2];

    // weight mirror
    if (dut.wt_wen && !dut.bist_active)
      mirror[!dut.active_bank][dut.wt_addr] = dut.wt_wdata;

    // full clear ends
    if (adapt_ready && !ready_seen) begin
      clear_cycles.push_back(cycle - reset_release);
      accepted = 0;
      framed = 1'b0;
      zero_mirror();
      latch_delays(changed);
      replica_valid_next = 1'b0;
    end
    ready_seen = adapt_ready;
    if (bist_busy || !rst_n) begin
      ready_seen = 1'b0;
      replica_valid_next = 1'b0;
      slot_accepted = 1'b0;
    end

    // cancelled sample of the previous cycle
    if (expect_cancel) begin
      if (!cancel_valid)
        fail("cancel_valid missing");
      else if (cancel_data !== expect_value)
        fail($sformatf("cancel %h expected %h", cancel_data, expect_value));
      checked++;
      if (replica_valid_cur && (replica_cur[0] != 0 || replica_cur[1] != 0))
        checked_nonzero++;
      if (expect_value[23:12] == 12'h7ff || expect_value[23:12] == 12'h800
          || expect_value[11:0] == 12'h7ff || expect_value[11:0] == 12'h800)
        saturated++;
      if (replica_valid_cur) begin
        $fwrite(dump, "%0d %0d %0d %0d", sext(32'(rx_cur[23:12]), 12), sext(32'(rx_cur[11:0]), 12),
                sext(32'(cancel_data[23:12]), 12), sext(32'(cancel_data[11:0]), 12));
        for (int t = 0; t < 24; t++)
          $fwrite(dump, " %0d %0d %0d %0d", sext(32'(w_cur[t][45:23]), 23), sext(32'(w_cur[t][22:0]), 23),
                  h_cur[t][0], h_cur[t][1]);
        $fwrite(dump, "\n");
      end
    end else if (cancel_valid && rst_n) begin
      fail("unexpected cancel_valid");
    end
    expect_cancel = 1'b0;

    // regressor handed to the sequencer at an update sample
    if (dut.update_start) begin
      regressors_checked++;
      for (int t = 0; t < 24; t++) begin
        if (sext(32'(dut.regressor[24*t+12 +: 12]), 12) != h_cur[t][0]
            || sext(32'(dut.regressor[24*t +: 12]), 12) != h_cur[t][1])
          fail($sformatf("regressor tap %0d %h expected %0d %0d", t, dut.regressor[24*t +: 24],
                         h_cur[t][0], h_cur[t][1]));
      end
      if (dut.desired !== rx_cur)
        fail($sformatf("desired %h expected %h", dut.desired, rx_cur));
    end

    // a sample arrives
    if (rx_valid && rst_n) begin
      expect_cancel = 1'b1;
      rx_cur = rx_data;
      replica_valid_cur = adapt_ready && replica_valid_next;
      for (int k = 0; k < 2; k++)
        replica_cur[k] = replica_next[k];
      for (int t = 0; t < 24; t++) begin
        h_cur[t][0] = h_next[t][0];
        h_cur[t][1] = h_next[t][1];
        w_cur[t] = w_next[t];
      end
      for (int k = 0; k < 2; k++)
        value[k] = saturate12(sext(32'(rx_data[23 - 12*k -: 12]), 12)
                              - (replica_valid_cur ? replica_cur[k] : 0));
      expect_value = {12'(value[0]), 12'(value[1])};

      // the replica itself, which saturation would hide
      if (replica_valid_cur) begin
        replicas_checked++;
        if (sext(32'(dut.u_mac.acc_real[39:20]), 20) != replica_cur[0]
            || sext(32'(dut.u_mac.acc_imag[39:20]), 20) != replica_cur[1])
          fail($sformatf("replica %0d %0d expected %0d %0d", sext(32'(dut.u_mac.acc_real[39:20]), 20),
                         sext(32'(dut.u_mac.acc_imag[39:20]), 20), replica_cur[0], replica_cur[1]));
      end
      replica_valid_next = 1'b0;
      slot_accepted = adapt_ready && (adapt_frame || framed);
      slot_clean = 1'b1;
      if (slot_accepted) begin
        framed = 1'b1;
        for (int p = 0; p < 8; p++)
          history[accepted % 4096][p] = cur_tx[p];
        accepted++;
        if (adapt_frame) begin
          latch_delays(changed);
          if (changed) begin
            zero_mirror();
            slot_clean = 1'b0;
          end
        end
      end
      slot_cycle = 0;
    end else begin
      slot_cycle++;
    end

    // the slot reads the active bank from cycle 3
    if (slot_cycle == 3 && slot_accepted) begin
      compute_next(dut.active_bank);
      replica_valid_next = slot_clean;
    end
  end

  // REGISTER ACCESS
  int weight_read_worst = 0;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int start;
    @(posedge clk);
    #0.2;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    start = cycle;
    @(posedge clk);
    #0.2;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 8'hx;
    cfg_wdata = 32'hx;
    while (!cfg_ack) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("no cfg_ack for %h", address));
        break;
      end
    end
    if (address >= 8'h40 && !write && cycle - start > weight_read_worst)
      weight_read_worst = cycle - start;
    result = cfg_rdata;
    @(posedge clk);
    #0.2;
    if (cfg_ack)
      fail("cfg_ack longer than one cycle");
  endtask

  task automatic cfg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h expected %h (mask %h)", address, value, expected, mask));
  endtask

  int d [8];

  task automatic write_delays();
    for (int p = 0; p < 8; p++)
      delay_fields[p] = d[p];
    cfg_write_word(8'h08, {2'b0, 6'(d[3]), 2'b0, 6'(d[2]), 2'b0, 6'(d[1]), 2'b0, 6'(d[0])});
    cfg_write_word(8'h0c, {2'b0, 6'(d[7]), 2'b0, 6'(d[6]), 2'b0, 6'(d[5]), 2'b0, 6'(d[4])});
  endtask

  // A weight read returns the bank active at its access. Near a swap either
  // bank may be seen.
  task automatic check_weight(input int t, input bit imag);
    logic [31:0] value;
    bit bank_before;
    logic [45:0] seen [2];
    bit match;
    bank_before = dut.active_bank;
    seen[0] = mirror[bank_before][t];
    seen[1] = mirror[!bank_before][t];
    cfg_access(1'b0, 8'(8'h40 + 8 * t + (imag ? 4 : 0)), '0, value);
    match = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (k == 0 || dut.active_bank != bank_before) begin
        if (value == 32'(sext(32'(imag ? seen[k][22:0] : seen[k][45:23]), 23)))
          match = 1'b1;
      end
    end
    if (!match)
      fail($sformatf("WEIGHT_%s%0d reads %h expected %h", imag ? "Q" : "I", t, value,
                     32'(sext(32'(imag ? seen[0][22:0] : seen[0][45:23]), 23))));
  endtask

  task automatic write_weight_file(input int scale, input bit extreme);
    int fd;
    int w_i;
    int w_q;
    fd = $fopen(weight_file, "w");
    for (int t = 0; t < 24; t++) begin
      w_i = $urandom_range(2 * scale, 0) - scale;
      w_q = $urandom_range(2 * scale, 0) - scale;
      if (extreme && t % 7 == 3) begin
        w_i = -4194304;
        w_q = 4194303;
      end
      if (extreme && t % 7 == 5) begin
        w_i = 4194303;
        w_q = -4194304;
      end
      $fdisplay(fd, "%h", {23'(w_i), 23'(w_q)});
    end
    $fclose(fd);
  endtask

  // frame position of the sample whose rx_valid came last
  function automatic int current_position();
    return (frame_sample + FRAME_SAMPLES - 2) % FRAME_SAMPLES;
  endfunction

  task automatic wait_frame_sample(input int position);
    while (current_position() != position)
      @(negedge clk);
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (!adapt_ready) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("adapt_ready stays low");
        break;
      end
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    int reads;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("weights=%s", weight_file))
      weight_file = "weights.hex";
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "replica.txt";
    dump = $fopen(dump_file, "w");
    for (int p = 0; p < 8; p++) begin
      delay_fields[p] = DELAY_DEFAULT;
      ref_delays[p] = DELAY_DEFAULT;
    end
    for (int t = 0; t < 24; t++) begin
      channel[t][0] = 0;
      channel[t][1] = 0;
    end
    zero_mirror();

    // reset and full clear, with samples passing through
    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reset_release = cycle;
    wait_ready();

    // register defaults
    cfg_expect(8'h00, '1, 32'h0000_0006);
    cfg_expect(8'h04, '1, DELTA_DEFAULT);
    cfg_expect(8'h08, '1, 32'h0202_0202);
    cfg_expect(8'h0c, '1, 32'h0202_0202);
    cfg_expect(8'h10, 32'h0000_000f, 32'h0);
    cfg_expect(8'h30, '1, 32'h0);
    for (int t = 0; t < 24; t += 5) begin
      check_weight(t, 1'b0);
      check_weight(t, 1'b1);
    end

    // settings read as written and used clamped
    cfg_write_word(8'h00, 32'hffff_fff1);
    cfg_expect(8'h00, '1, 32'h0000_0001);
    if (dut.forget !== 4'd3)
      fail($sformatf("forget %0d for CONFIG 1", dut.forget));
    cfg_write_word(8'h00, 32'h0000_000f);
    if (dut.forget !== 4'd8)
      fail($sformatf("forget %0d for CONFIG 15", dut.forget));
    cfg_write_word(8'h00, 32'h0000_0005);
    if (dut.forget !== 4'd5)
      fail($sformatf("forget %0d for CONFIG 5", dut.forget));
    cfg_write_word(8'h04, 32'h0040_0000);
    cfg_expect(8'h04, '1, 32'h0040_0000);
    cfg_write_word(8'h10, 32'hffff_ffff);
    cfg_write_word(8'h40, 32'h1234_5678);
    cfg_expect(8'h40, '1, 32'h0);
    d[0] = 0; d[1] = 61; d[2] = 63; d[3] = 5; d[4] = 2; d[5] = 60; d[6] = 17; d[7] = 33;
    write_delays();
    cfg_expect(8'h08, '1, 32'h053f_3d00);
    cfg_expect(8'h0c, '1, 32'h2111_3c02);
    if (dut.delays !== {6'd2, 6'd2, 6'd2, 6'd2, 6'd2, 6'd2, 6'd2, 6'd2})
      fail("delays changed before a frame");

    // frame 0: new delays with a factor clear, then weights from the flush
    channel_on = 1'b0;
    write_weight_file(1 << 18, 1'b0);
    offset_mode = 0;
    frames_on = 1'b1;
    wait_frame_sample(0);
    repeat (2) @(negedge clk);
    if (dut.delays !== {6'd33, 6'd17, 6'd60, 6'd2, 6'd5, 6'd60, 6'd60, 6'd2})
      fail($sformatf("delays in force %h", dut.delays));
    cfg_expect(8'h10, 32'h0000_000f, 32'h1);   // factor clear still running
    reads = 0;
    while (current_position() < 509) begin
      check_weight($urandom_range(23, 0), $urandom_range(1, 0));
      reads++;
    end
    if (dut.active_bank !== 1'b1)
      fail("no swap at frame sample 508");

    // frame 1: the new weights cancel, read back under MAC traffic
    offset_mode = 1;
    wait_frame_sample(100);
    offset_mode = 2;
    for (int t = 0; t < 24; t++) begin
      check_weight(t, 1'b0);
      check_weight(t, 1'b1);
    end
    wait_frame_sample(200);
    offset_mode = 3;
    write_weight_file(1 << 20, 1'b1);
    wait_frame_sample(400);
    offset_mode = 0;
    cfg_expect(8'h10, 32'h0000_ff0f, 32'h0000_1000);
    wait_frame_sample(509);
    cfg_expect(8'h10, 32'hffff_ff0f, 32'h0002_1000);

    // frame 2 without a flush: the swap is an overrun
    skip_flush = 1'b1;
    wait_frame_sample(0);
    wait_frame_sample(509);
    skip_flush = 1'b0;
    cfg_expect(8'h10, 32'hffff_000f, 32'h0002_0008);
    cfg_write_word(8'h10, 32'h0000_0008);
    cfg_expect(8'h10, 32'h0000_000f, 32'h0000_0000);

    // frame 3: the same delays keep the weights, then BIST mid-frame
    wait_frame_sample(300);
    for (int t = 0; t < 24; t += 7)
      check_weight(t, 1'b0);
    @(posedge clk);
    #0.2;
    bist_start = 1'b1;
    @(posedge clk);
    #0.2;
    bist_start = 1'b0;
    frames_on = 1'b0;
    frame_sample = 0;
    repeat (3) @(negedge clk);
    if (!bist_busy || adapt_ready)
      fail("BIST not running");
    cfg_expect(8'h10, 32'h0000_0007, 32'h0000_0002);
    @(posedge clk);
    #0.2;
    bist_start = 1'b1;                        // ignored while running
    @(posedge clk);
    #0.2;
    bist_start = 1'b0;
    while (bist_busy)
      @(negedge clk);
    reset_release = cycle;
    wait_ready();
    if (!bist_pass)
      fail("BIST failed");
    cfg_expect(8'h14, 32'h0000_3f3f, 32'h0000_3f00);
    cfg_expect(8'h10, 32'h0000_0007, 32'h0000_0004);
    for (int m = 0; m < 6; m++)
      cfg_expect(8'(8'h18 + 4 * m), '1, 32'h0);
    for (int t = 0; t < 24; t++)
      check_weight(t, $urandom_range(1, 0));

    // frame 4 after BIST with a channel to cancel
    channel_on = 1'b1;
    for (int t = 0; t < 24; t++) begin
      channel[t][0] = $urandom_range(1 << 19, 0) - (1 << 18);
      channel[t][1] = $urandom_range(1 << 19, 0) - (1 << 18);
    end
    d[0] = 3; d[1] = 4; d[2] = 5; d[3] = 6; d[4] = 7; d[5] = 8; d[6] = 9; d[7] = 10;
    write_delays();
    frames_on = 1'b1;
    wait_frame_sample(509);
    wait_frame_sample(100);

    frames_on = 1'b0;
    repeat (200) @(negedge clk);
    $fclose(dump);

    if (checked_nonzero < 400)
      fail($sformatf("only %0d samples with a replica", checked_nonzero));
    if (saturated == 0)
      fail("no saturated sample");
    if (regressors_checked < 40)
      fail($sformatf("only %0d regressors checked", regressors_checked));
    foreach (clear_cycles[k]) begin
      if (clear_cycles[k] > 128)
        fail($sformatf("full clear took %0d cycles", clear_cycles[k]));
    end
    if (weight_read_worst > 40)
      fail($sformatf("weight read took %0d cycles", weight_read_worst));
    $display("checked %0d cancelled samples, %0d with a replica, %0d saturated, %0d regressors, %0d replicas",
             checked, checked_nonzero, saturated, regressors_checked, replicas_checked);
    foreach (clear_cycles[k])
      $display("full clear %0d: %0d cycles", k, clear_cycles[k]);
    $display("slowest weight read %0d cycles, frames %0d", weight_read_worst, frames_started);
    $display("errors %0d", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("ERROR time-out");
    $display("errors %0d", errors + 1);
    $finish;
  end

endmodule
