`timescale 1ns/1ps

module chamois_tb;

  // SIZES AND MAP
  localparam int CHAINS = 8;
  localparam int TAPS = 24;
  localparam int FRAME_SAMPLES = 512;
  localparam int SAMPLE_CYCLES = 32;
  localparam int SWAP_SAMPLE = 508;
  localparam int FIRST_UPDATE_SAMPLE = 8;
  localparam int UPDATE_SPACING = 19;
  localparam int UPDATES = 16;
  localparam int LATENCY = 5;                   // rx_valid to cancel_valid
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_POWERS = 256;
  localparam int MAX_WRITES = 64;
  localparam real REG_PERIOD_NS = 8.138;
  localparam real FAST_REG_PERIOD_NS = 2.6;     // runs that mainly read results
  localparam int ACK_GRACE = 5;                 // reg_clk cycles an ack may trail a core reset
  localparam int CLEAR_SAMPLES = 4;             // a clear's 128 cycles in samples

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FRAME_ADDR = 12'h00C;
  localparam logic [11:0] OVERRUN_ADDR = 12'h010;
  localparam logic [11:0] TEST_ADDR = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4348_4D53;

  localparam int CONFIG_OFFSET = 'h00;
  localparam int DELTA_OFFSET = 'h04;
  localparam int DELAY0_OFFSET = 'h08;
  localparam int DELAY1_OFFSET = 'h0C;
  localparam int CHAIN_STATUS_OFFSET = 'h10;
  localparam int BIST_OFFSET = 'h14;
  localparam int BIST_ADDR_OFFSET = 'h18;
  localparam int WEIGHT_OFFSET = 'h40;

  localparam logic [31:0] CONFIG_DEFAULT = 32'd6;
  localparam logic [31:0] DELTA_DEFAULT = 32'h0020_0000;
  localparam logic [31:0] DELAY_DEFAULT = 32'h0202_0202;

  // Expectation kinds of a sample in flight
  localparam int EXACT = 0;                     // equals the model's cancelled sample
  localparam int PASS = 1;                      // equals the receive sample
  localparam int MAYBE = 2;                     // near a core reset: may be dropped, any value
  localparam int DROPPED = 3;                   // arrived while rst_n was low

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_RANDOM = 2;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic tx_valid = 1'b0;
  logic rx_valid = 1'b0;
  logic [191:0] tx_data = '0;
  logic [191:0] rx_data = '0;
  logic cancel_valid;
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
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tx_valid(tx_valid),
    .rx_valid(rx_valid),
    .cancel_valid(cancel_valid),
    .tx_data(tx_data),
    .rx_data(rx_data),
    .cancel_data(cancel_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_enable(scan_enable),
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULT
  bit failed = 1'b0;
  string test_name = "";

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endfunction

  // A deviation that leaves the rest of the run meaningful fails the run at its end.
  string deferred = "";

  function automatic void fail_later(input string reason);
    $display("[%0d ns] deviation: %s", longint'($realtime), reason);
    if (deferred.len() == 0)
      deferred = reason;
  endfunction

  function automatic void note(input string text);
    $display("[%0d ns] %s", longint'($realtime), text);
  endfunction

  // CLOCKS
  real clk_period_ns = 1.0172;
  real reg_period_ns = REG_PERIOD_NS;
  real reg_offset_ns = 1.3;
  bit clocks_on = 1'b0;
  longint cycle = 0;

  initial begin : clock_core
    real start;
    longint edges;
    wait (clocks_on);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin : clock_register
    real start;
    longint edges;
    wait (clocks_on);
    start = $realtime + reg_offset_ns;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * reg_period_ns / 2.0 - $realtime);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  real watchdog_us = 0.0;

  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
  end

  // CASE DATA
  string case_name = "";
  int case_samples = 0;
  int model_samples = 0;                        // case samples that come from the model
  logic [191:0] case_tx [MAX_SAMPLES];
  logic [191:0] case_rx [MAX_SAMPLES];
  logic [191:0] case_cancel [MAX_SAMPLES];
  logic [31:0] case_control = 32'hFF;
  logic [31:0] case_config [CHAINS];
  logic [31:0] case_delta [CHAINS];
  logic [31:0] case_delay0 [CHAINS];
  logic [31:0] case_delay1 [CHAINS];
  int write_count = 0;
  int write_sample [MAX_WRITES];
  int write_chain [MAX_WRITES];
  int write_offset [MAX_WRITES];
  logic [31:0] write_value [MAX_WRITES];
  int event_count = 0;
  int event_sample [MAX_EVENTS];
  int event_chain [MAX_EVENTS];
  logic [31:0] event_weight [MAX_EVENTS][2*TAPS];
  int power_count = 0;
  int power_frame [MAX_POWERS];
  int power_chain [MAX_POWERS];
  logic [31:0] power_rx [MAX_POWERS];
  logic [31:0] power_cancel [MAX_POWERS];

  function automatic void default_settings();
    for (int c = 0; c < CHAINS; c++) begin
      case_config[c] = CONFIG_DEFAULT;
      case_delta[c] = DELTA_DEFAULT;
      case_delay0[c] = DELAY_DEFAULT;
      case_delay1[c] = DELAY_DEFAULT;
    end
    case_control = 32'hFF;
    write_count = 0;
  endfunction

  function automatic int open_case_file(input string name);
    int fd;
    fd = $fopen({"tests/cases/", case_name, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("cannot read tests/cases/%s/%s", case_name, name));
    return fd;
  endfunction

  // Splits a line into whitespace-separated words.
  function automatic int split(input string line, output string words [64]);
    int count;
    string word;
    count = 0;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0 && count < 64) begin
          words[count] = word;
          count++;
        end
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0 && count < 64) begin
      words[count] = word;
      count++;
    end
    return count;
  endfunction

  function automatic int offset_of(input string register);
    case (register)
      "config": return CONFIG_OFFSET;
      "delta": return DELTA_OFFSET;
      "delay0": return DELAY0_OFFSET;
      "delay1": return DELAY1_OFFSET;
      default: fail({"unknown register in case.cfg: ", register});
    endcase
    return 0;
  endfunction

  // limit: case samples to use, all when zero
  task automatic load_case(input string name, input int limit = 0);
    int fd;
    int count;
    int code;
    string line;
    string words [64];
    int n;

    case_name = name;
    default_settings();
    case_samples = -1;

    fd = open_case_file("case.cfg");
    while ($fgets(line, fd) > 0) begin
      count = split(line, words);
      if (count == 0 || words[0][0] == "#")
        continue;
      if (words[0] == "samples" && count == 2) begin
        case_samples = words[1].atoi();
      end else if (words[0] == "control" && count == 2) begin
        case_control = words[1].atohex();
      end else if (words[0] == "chain" && count == 10) begin
        n = words[1].atoi();
        case_config[n] = words[3].atohex();
        case_delta[n] = words[5].atohex();
        case_delay0[n] = words[7].atohex();
        case_delay1[n] = words[9].atohex();
      end else if (words[0] == "write" && count == 6 && write_count < MAX_WRITES) begin
        write_sample[write_count] = words[1].atoi();
        write_chain[write_count] = words[3].atoi();
        write_offset[write_count] = offset_of(words[4]);
        write_value[write_count] = words[5].atohex();
        write_count++;
      end else begin
        fail({"unreadable line in case.cfg: ", line});
      end
    end
    $fclose(fd);
    if (case_samples <= 0 || case_samples > MAX_SAMPLES)
      fail($sformatf("case %s: sample count %0d", name, case_samples));

    fd = open_case_file("samples.hex");
    n = 0;
    while (n < case_samples && $fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      code = $sscanf(line, "%h %h %h", case_tx[n], case_rx[n], case_cancel[n]);
      if (code != 3)
        fail($sformatf("case %s: samples.hex line of sample %0d unreadable", name, n));
      n++;
    end
    $fclose(fd);
    if (n != case_samples)
      fail($sformatf("case %s: %0d samples in samples.hex, %0d in case.cfg", name, n, case_samples));
    if (limit > 0 && limit < case_samples)
      case_samples = limit;
    model_samples = case_samples;

    fd = open_case_file("weights.hex");
    event_count = 0;
    while ($fgets(line, fd) > 0) begin
      count = split(line, words);
      if (count == 0 || words[0][0] == "#")
        continue;
      if (count != 2 + 2 * TAPS || event_count == MAX_EVENTS)
        fail({"unreadable line in weights.hex: ", line});
      event_sample[event_count] = words[0].atoi();
      event_chain[event_count] = words[1].atoi();
      for (int w = 0; w < 2 * TAPS; w++)
        event_weight[event_count][w] = words[2 + w].atohex();
      event_count++;
    end
    $fclose(fd);

    fd = open_case_file("power.hex");
    power_count = 0;
    while ($fgets(line, fd) > 0) begin
      count = split(line, words);
      if (count == 0 || words[0][0] == "#")
        continue;
      if (count != 4 || power_count == MAX_POWERS)
        fail({"unreadable line in power.hex: ", line});
      power_frame[power_count] = words[0].atoi();
      power_chain[power_count] = words[1].atoi();
      power_rx[power_count] = words[2].atohex();
      power_cancel[power_count] = words[3].atohex();
      power_count++;
    end
    $fclose(fd);
    note($sformatf("case %s: %0d samples, %0d weight events, %0d meter frames, %0d writes",
                   name, case_samples, event_count, power_count, write_count));
  endtask

  // Model weight word w (2t for I, 2t+1 for Q) of chain c while sample s is cancelled.
  function automatic logic [31:0] model_weight(input int c, input int s, input int w);
    logic [31:0] value;
    value = '0;
    for (int e = 0; e < event_count; e++)
      if (event_chain[e] == c && event_sample[e] <= s)
        value = event_weight[e][w];
    return value;
  endfunction

  function automatic bit model_power(input int c, input int frame, input bit cancelled,
                                     output logic [31:0] value);
    for (int p = 0; p < power_count; p++)
      if (power_chain[p] == c && power_frame[p] == frame) begin
        value = cancelled ? power_cancel[p] : power_rx[p];
        return 1'b1;
      end
    value = '0;
    return 1'b0;
  endfunction

  // ROUNDING TIES
  // Case samples appended after the model's, whose replicas the bench computes from the active
  // weights. Each chain gets four samples whose accumulator lands exactly on a rounding step of
  // the replica (I or Q, on the step or one below it), so that an error of a single unit in the
  // accumulator shows in the cancelled sample.
  localparam longint ACC_MASK = 64'hFF_FFFF_FFFF;
  localparam longint STEP_MASK = 64'hF_FFFF;
  localparam longint HALF_STEP = 64'h8_0000;

  longint tie_weight [CHAINS][2*TAPS];
  int tie_delay [CHAINS][8];
  int tie_re [MAX_SAMPLES][8];                  // transmit samples of the case as integers
  int tie_im [MAX_SAMPLES][8];
  // The loops below run to this variable rather than to a constant. Verilator unrolls loops
  // with constant bounds, which made the C++ of these functions take over half an hour to compile.
  int transmitters = 8;

  // Accumulator of chain c at sample n, I or Q, wrapped to 40 bits and sign-extended.
  function automatic longint accumulator(input int c, input int n, input bit imag);
    longint sum;
    longint h_re;
    longint h_im;
    longint w_re;
    longint w_im;
    int index;
    sum = 0;
    for (int t = 0; t < 3 * transmitters; t++) begin
      index = n - tie_delay[c][t / 3] - t % 3;
      if (index >= 0) begin
        h_re = tie_re[index][t / 3];
        h_im = tie_im[index][t / 3];
        w_re = tie_weight[c][2*t];
        w_im = tie_weight[c][2*t+1];
        sum += imag ? w_re * h_im + w_im * h_re : w_re * h_re - w_im * h_im;
      end
    end
    sum &= ACC_MASK;
    if (sum[39])
      sum -= ACC_MASK + 1;
    return sum;
  endfunction

  function automatic longint replica_of(input longint acc);
    return (acc + HALF_STEP) >>> 20;
  endfunction

  function automatic logic [11:0] saturate12(input longint value);
    if (value > 2047)
      return 12'h7FF;
    if (value < -2048)
      return 12'h800;
    return 12'(value);
  endfunction

  // Inverse of an odd number modulo 2^20
  function automatic longint odd_inverse(input longint a);
    longint x;
    x = a;
    repeat (5)
      x = (x * (2 - a * x)) & STEP_MASK;
    return x;
  endfunction

  // A sample x of 12 bits with a * x = r modulo 2^20, the smallest in magnitude
  function automatic bit solve_step(input longint a, input longint r, output longint x);
    int shift;
    longint modulus;
    longint low;
    a &= STEP_MASK;
    r &= STEP_MASK;
    if (a == 0) begin
      x = 0;
      return r == 0;
    end
    shift = 0;
    while (!a[shift])
      shift++;
    if ((r & ((longint'(1) << shift) - 1)) != 0)
      return 1'b0;
    modulus = longint'(1) << (20 - shift);
    low = ((r >> shift) * odd_inverse(a >> shift)) & (modulus - 1);
    if (low <= 2047 && (modulus - low > 2048 || low <= modulus - low))
      x = low;
    else if (modulus - low <= 2048)
      x = low - modulus;
    else
      return 1'b0;
    return 1'b1;
  endfunction

  // Sets transmitter p of case sample n so that the accumulator of chain c at sample t ends in
  // `target` modulo 2^20; the other transmitters of sample n are already set.
  function automatic bit place_tie(input int c, input int n, input int p, input int t, input bit imag,
                                   input longint target);
    longint w_re;
    longint w_im;
    longint rest;
    longint free;
    longint fixed_part;
    longint other;
    tie_re[n][p] = 0;
    tie_im[n][p] = 0;
    rest = accumulator(c, t, imag);
    w_re = tie_weight[c][2*(3*p)];
    w_im = tie_weight[c][2*(3*p)+1];
    // I: re*w_re - im*w_im, Q: re*w_im + im*w_re, with the imaginary part tried from zero outwards
    for (int step = 0; step < 4096; step++) begin
      other = (step % 2) ? -longint'((step + 1) / 2) : longint'(step / 2);
      if (other > 2047)
        continue;
      fixed_part = imag ? other * w_re : -other * w_im;
      if (!solve_step(imag ? w_im : w_re, target - rest - fixed_part, free))
        continue;
      tie_re[n][p] = int'(free);
      tie_im[n][p] = int'(other);
      if (replica_of(accumulator(c, t, 1'b0)) >= -1900 && replica_of(accumulator(c, t, 1'b0)) <= 1900 &&
          replica_of(accumulator(c, t, 1'b1)) >= -1900 && replica_of(accumulator(c, t, 1'b1)) <= 1900)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void noise_sample(input int n, input int amplitude);
    for (int p = 0; p < transmitters; p++) begin
      tie_re[n][p] = int'($urandom_range(2 * amplitude)) - amplitude;
      tie_im[n][p] = int'($urandom_range(2 * amplitude)) - amplitude;
    end
  endfunction

  // Appends the tie samples to the case, with receive samples near the replicas and the
  // cancelled samples they must give.
  task automatic append_rounding_ties();
    int first;
    int n;
    int last_target;
    int nearest;
    bit placed;
    longint replica;
    logic [23:0] rx;
    logic [23:0] expected;

    first = case_samples;
    for (int i = 0; i < write_count; i++)
      if (write_sample[i] >= first - 1)
        fail("bench: a case write falls among the tie samples");
    for (int c = 0; c < CHAINS; c++) begin
      for (int w = 0; w < 2 * TAPS; w++)
        tie_weight[c][w] = longint'($signed(model_weight(c, first - 1, w)));
      for (int p = 0; p < transmitters; p++) begin
        tie_delay[c][p] = p < 4 ? int'(case_delay0[c][8*p +: 6]) : int'(case_delay1[c][8*(p-4) +: 6]);
        tie_delay[c][p] = tie_delay[c][p] < 2 ? 2 : tie_delay[c][p] > 60 ? 60 : tie_delay[c][p];
      end
    end
    for (int s = 0; s < first; s++)
      for (int p = 0; p < transmitters; p++) begin
        tie_re[s][p] = int'($signed(case_tx[s][24*p + 12 +: 12]));
        tie_im[s][p] = int'($signed(case_tx[s][24*p +: 12]));
      end

    // tie samples: chain c, I or Q, on the step or one below it
    n = first;
    last_target = first;
    for (int c = 0; c < CHAINS; c++)
      for (int kind = 0; kind < 4; kind++) begin
        nearest = 0;
        for (int p = 1; p < transmitters; p++)
          if (tie_delay[c][p] < tie_delay[c][nearest])
            nearest = p;
        placed = 1'b0;
        for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
          noise_sample(n, 400);
          placed = place_tie(c, n, nearest, n + tie_delay[c][nearest], kind[0],
                             HALF_STEP - longint'(kind[1]));
        end
        if (!placed)
          fail($sformatf("bench: no rounding tie found for chain %0d", c));
        if (n + tie_delay[c][nearest] > last_target)
          last_target = n + tie_delay[c][nearest];
        n++;
      end
    for (; n <= last_target; n++)
      noise_sample(n, 400);
    for (int e = 0; e < event_count; e++)
      if (event_sample[e] >= first && event_sample[e] < n)
        fail("bench: a weight event falls among the tie samples");
    for (int s = first; s < n; s++)
      for (int p = 0; p < transmitters; p++)
        case_tx[s][24*p +: 24] = {12'(tie_re[s][p]), 12'(tie_im[s][p])};

    // receive samples a little off the replicas, so that no cancelled sample saturates
    for (int s = first; s < n; s++)
      for (int c = 0; c < CHAINS; c++) begin
        for (int part = 0; part < 2; part++) begin
          replica = replica_of(accumulator(c, s, part[0]));
          rx[12*(1-part) +: 12] = saturate12(replica + longint'($urandom_range(32)) - 16);
          expected[12*(1-part) +: 12] = saturate12(longint'($signed(rx[12*(1-part) +: 12])) - replica);
        end
        case_rx[s][24*c +: 24] = rx;
        case_cancel[s][24*c +: 24] = expected;
      end
    case_samples = n;
    note($sformatf("%0d rounding tie samples after case sample %0d", n - first, first - 1));
  endtask

  // SAMPLE STREAM
  int source = SOURCE_OFF;
  bit stream_exact = 1'b1;                      // case samples against the model, else pass-through
  bit hold_data = 1'b0;                         // hold the bus between samples, else noise next to each sample
  int next_index = 0;                           // next case sample
  int sent_index = -1;                          // last case sample driven
  longint sent_cycle [MAX_SAMPLES];
  int samples_sent = 0;
  int sample_phase = 0;
  longint maybe_until = -1;                     // samples up to this cycle may be dropped
  int random_left = 0;                          // noise samples allowed before a swap could use them
  int full_scale_chain = -1;                    // chain whose case receive samples are (-2048, -2048)
  int pause_index [2] = '{-1, -1};              // case samples followed by a longer gap
  int pause_cycles [2] = '{0, 0};
  int pause_left = 0;
  bit tx_quiet = 1'b0;                          // noise samples with silent transmitters
  longint noise_power [CHAINS];                 // receive power of the noise samples since the last clear of it

  typedef struct packed {
    longint cycle;
    int index;
    logic [191:0] rx;
    logic [191:0] expected;
    logic [1:0] kind;
  } pending_t;

  pending_t pending [$];

  function automatic logic [191:0] noise_bus();
    logic [191:0] value;
    for (int w = 0; w < 6; w++)
      value[32*w +: 32] = $urandom;
    return value;
  endfunction

  initial begin : sample_driver
    pending_t entry;
    logic [191:0] tx;
    logic [191:0] rx;
    forever begin
      @(negedge clk);
      tx_valid = 1'b0;
      rx_valid = 1'b0;
      if (!hold_data && source != SOURCE_OFF && (sample_phase == 1 || sample_phase == SAMPLE_CYCLES - 1)) begin
        tx_data = noise_bus();
        rx_data = noise_bus();
      end
      if (source == SOURCE_CASE && next_index >= case_samples)
        source = SOURCE_OFF;
      if (source == SOURCE_OFF) begin
        sample_phase = 0;
      end else begin
        // A pause holds the stream at phase 0, one cycle at a time.
        if (sample_phase == 0 && pause_left > 0) begin
          pause_left--;
          sample_phase = -1;
        end else if (sample_phase == 0) begin
          entry.cycle = cycle;
          if (source == SOURCE_CASE) begin
            tx = case_tx[next_index];
            rx = case_rx[next_index];
            entry.expected = stream_exact ? case_cancel[next_index] : rx;
            if (full_scale_chain >= 0) begin
              rx[24*full_scale_chain +: 24] = {2{12'h800}};
              entry.expected[24*full_scale_chain +: 24] = {2{12'h800}};
            end
            entry.index = next_index;
            entry.kind = stream_exact ? EXACT : PASS;
            sent_cycle[next_index] = cycle;
            sent_index = next_index;
            foreach (pause_index[k])
              if (pause_index[k] == next_index)
                pause_left = pause_cycles[k];
            next_index++;
          end else begin
            if (random_left <= 0)
              fail("bench: noise samples would reach a swap");
            random_left--;
            tx = tx_quiet ? '0 : noise_bus();
            rx = noise_bus();
            for (int c = 0; c < CHAINS; c++)
              noise_power[c] += longint'($signed(rx[24*c+12 +: 12])) ** 2
                                + longint'($signed(rx[24*c +: 12])) ** 2;
            entry.index = -1;
            entry.kind = PASS;
            entry.expected = rx;
          end
          if (!rst_n)
            entry.kind = DROPPED;
          else if (cycle <= maybe_until)
            entry.kind = MAYBE;
          entry.rx = rx;
          tx_data = tx;
          rx_data = rx;
          tx_valid = 1'b1;
          rx_valid = 1'b1;
          pending.push_back(entry);
          samples_sent++;
        end
        sample_phase = (sample_phase == SAMPLE_CYCLES - 1) ? 0 : sample_phase + 1;
      end
    end
  end

  task automatic wait_sent(input int index);
    while (sent_index < index) begin
      if (source != SOURCE_CASE)
        fail($sformatf("waiting for case sample %0d with the stream stopped at %0d", index, sent_index));
      @(negedge clk);
    end
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = samples_sent + count;
    while (samples_sent < target)
      @(negedge clk);
  endtask

  task automatic stop_stream();
    source = SOURCE_OFF;
    repeat (LATENCY + 2) @(negedge clk);
    if (pending.size() != 0)
      fail($sformatf("%0d samples still without a cancelled sample", pending.size()));
  endtask

  // Noise samples, passed through until the first swap of the frames that start after them.
  task automatic start_noise_stream();
    random_left = 480;
    @(negedge clk);
    sample_phase = 0;
    source = SOURCE_RANDOM;
  endtask

  task automatic start_case_stream(input bit exact);
    stream_exact = exact;
    next_index = 0;
    sent_index = -1;
    @(negedge clk);
    sample_phase = 0;
    source = SOURCE_CASE;
  endtask

  // CANCELLED SAMPLE CHECK
  bit check_on = 1'b0;
  int cancelled_count = 0;
  int exact_count = 0;
  longint last_cancel_cycle = -1;
  int last_cancel_index = -1;
  longint sample_interval_max = 0;
  longint latency_max = 0;
  real swapped_rx_power [CHAINS];               // case samples from the first swap on
  real swapped_cancel_power [CHAINS];
  int swapped_samples = 0;

  function automatic real power_of(input logic [23:0] value);
    return real'($signed(value[23:12])) ** 2 + real'($signed(value[11:0])) ** 2;
  endfunction

  function automatic string sample_text(input logic [23:0] value);
    return $sformatf("(%0d,%0d)", $signed(value[23:12]), $signed(value[11:0]));
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string kind_name(input logic [1:0] kind);
    if (kind == EXACT)
      return "against the model";
    return "pass-through";
  endfunction

  initial begin : cancel_check
    pending_t entry;
    string report;
    int wrong;
    forever begin
      @(negedge clk);
      if (check_on) begin
        while (pending.size() > 0 && pending[0].kind >= MAYBE && pending[0].cycle + LATENCY < cycle)
          void'(pending.pop_front());
        if (pending.size() > 0 && pending[0].cycle + LATENCY < cycle)
          fail($sformatf("no cancelled sample %0d cycles after the receive sample of cycle %0d (case sample %0d)",
                         LATENCY, pending[0].cycle, pending[0].index));
        if (cancel_valid) begin
          if (pending.size() == 0 || pending[0].cycle + LATENCY != cycle)
            fail($sformatf("cancel_valid at cycle %0d without a receive sample %0d cycles before",
                           cycle, LATENCY));
          entry = pending.pop_front();
          if (entry.kind == DROPPED)
            fail($sformatf("cancelled sample at cycle %0d for a receive sample that arrived %0d cycles into a core reset",
                           cycle, entry.cycle - core_fall_cycle));
          if (entry.kind == EXACT || entry.kind == PASS) begin
            wrong = 0;
            report = "";
            for (int c = 0; c < CHAINS; c++)
              if (cancel_data[24*c +: 24] !== entry.expected[24*c +: 24]) begin
                wrong++;
                report = {report, $sformatf(" chain %0d expected %s got %s rx %s;", c,
                          sample_text(entry.expected[24*c +: 24]), sample_text(cancel_data[24*c +: 24]),
                          sample_text(entry.rx[24*c +: 24]))};
              end
            if (wrong > 0)
              fail($sformatf("cancelled sample at %0d ns (cycle %0d), case sample %0d (frame %0d sample %0d), %s:%s",
                             longint'($realtime), cycle, entry.index, entry.index / FRAME_SAMPLES,
                             entry.index % FRAME_SAMPLES, kind_name(entry.kind), report));
            if (entry.kind == EXACT)
              exact_count++;
            if (entry.kind == EXACT && entry.index >= SWAP_SAMPLE && entry.index < model_samples) begin
              for (int c = 0; c < CHAINS; c++) begin
                swapped_rx_power[c] += power_of(entry.rx[24*c +: 24]);
                swapped_cancel_power[c] += power_of(cancel_data[24*c +: 24]);
              end
              swapped_samples++;
            end
          end
          if (entry.index >= 0 && entry.index == last_cancel_index + 1 && last_cancel_cycle >= 0)
            if (cycle - last_cancel_cycle > sample_interval_max)
              sample_interval_max = cycle - last_cancel_cycle;
          if (cycle - entry.cycle > latency_max)
            latency_max = cycle - entry.cycle;
          last_cancel_cycle = cycle;
          last_cancel_index = entry.index;
          cancelled_count++;
        end
      end
    end
  end

  // REGISTER PORT
  bit reg_busy = 1'b0;
  bit reg_aligned = 1'b0;                       // caller already stands on a reg_clk falling edge
  int reg_timeout_default = 400;               // 3.3 us at the port's own period
  int reg_timeout = 400;
  int reg_release_limit = 8;                    // reg_clk cycles from reg_req low to reg_ack low
  int reg_cycles = 0;                           // request to acknowledge of the last access
  int reg_cycles_max [2];                       // other registers, weights
  int reg_first_index = 0;                      // case samples around the last access
  int reg_last_index = 0;
  real reg_ack_time = 0.0;
  longint reg_request_cycle = 0;                // clk cycles of the last access's request and acknowledge
  longint reg_ack_cycle = 0;
  real reg_end_time = -1.0;                     // reg_clk falling edge on which the last access ended
  int reg_count = 0;

  task automatic drive_idle_request();
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    if (!reg_aligned && $realtime != reg_end_time)
      @(negedge reg_clk);
    reg_aligned = 1'b0;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack high before a request to %03h", addr));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : $urandom;
    reg_first_index = sent_index;
    reg_request_cycle = cycle;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > reg_timeout)
        fail($sformatf("no reg_ack %0d reg_clk cycles after a %s of %03h", waited,
                       access_name(write), addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_ack_time = $realtime;
    reg_ack_cycle = cycle;
    reg_last_index = sent_index;
    reg_cycles = waited;
    if (addr[11:8] != 0 && addr[7:0] >= WEIGHT_OFFSET) begin
      if (waited > reg_cycles_max[1])
        reg_cycles_max[1] = waited;
    end else if (waited > reg_cycles_max[0]) begin
      reg_cycles_max[0] = waited;
    end
    reg_req = 1'b0;
    drive_idle_request();
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        break;
      if (reg_rdata !== rdata)
        fail($sformatf("reg_rdata of %03h changed while reg_ack was high", addr));
      waited++;
      if (waited > reg_release_limit)
        fail($sformatf("reg_ack of %03h still high %0d cycles after reg_req fell", addr, waited));
    end
    reg_count++;
    reg_end_time = $realtime;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  function automatic logic [11:0] chain_addr(input int c, input int offset);
    return 12'(256 * (c + 1) + offset);
  endfunction

  function automatic logic [11:0] weight_addr(input int c, input int w);
    return chain_addr(c, WEIGHT_OFFSET + 4 * w);
  endfunction

  // A frame start with a factor clear of chain c within the samples of the last access
  function automatic bit clear_near(input int c);
    for (int e = 0; e < event_count; e++)
      if (event_chain[e] == c && event_sample[e] > 0 && event_sample[e] % FRAME_SAMPLES == 0 &&
          reg_first_index < event_sample[e] + CLEAR_SAMPLES && reg_last_index + 1 >= event_sample[e])
        return 1'b1;
    return 1'b0;
  endfunction

  // Reads weight word w of chain c and compares it with the model over the samples of the access.
  task automatic check_weight(input int c, input int w, output logic [31:0] value);
    logic [31:0] expected;
    bit matched;
    string text;
    reg_read(weight_addr(c, w), value);
    matched = 1'b0;
    text = "";
    for (int s = reg_first_index; s <= reg_last_index + 1; s++) begin
      expected = model_weight(c, s, w);
      if (value === expected)
        matched = 1'b1;
      text = {text, $sformatf(" %08h", expected)};
    end

    // A read that meets a factor clear may return the old word until the clear has written it.
    for (int e = 0; e < event_count; e++)
      if (event_chain[e] == c && event_sample[e] > 0 && event_sample[e] % FRAME_SAMPLES == 0 &&
          reg_first_index < event_sample[e] + CLEAR_SAMPLES && reg_last_index + 1 >= event_sample[e]) begin
        expected = model_weight(c, event_sample[e] - 1, w);
        if (value === expected)
          matched = 1'b1;
        text = {text, $sformatf(" or %08h before the clear", expected)};
      end
    if (!matched)
      fail($sformatf("chain %0d WEIGHT_%s%0d reads %08h between case samples %0d and %0d, model:%s",
                     c, w % 2 ? "Q" : "I", w / 2, value, reg_first_index, reg_last_index, text));
  endtask

  task automatic check_weights(input int c);
    logic [31:0] value;
    int nonzero;
    nonzero = 0;
    for (int w = 0; w < 2 * TAPS; w++) begin
      check_weight(c, w, value);
      if (value != 0)
        nonzero++;
    end
    note($sformatf("chain %0d: 48 weight words match the model near case sample %0d (%0d nonzero)",
                   c, reg_last_index, nonzero));
  endtask

  function automatic string meter_name(input int k);
    if (k == 1)
      return "CANCEL_POWER";
    return "RX_POWER";
  endfunction

  logic [31:0] meter_rx [CHAINS];
  logic [31:0] meter_cancel [CHAINS];

  // Meter reads against the model frame before the read.
  task automatic check_meters(input int c);
    logic [31:0] value;
    logic [31:0] expected;
    int frame;
    for (int k = 0; k < 2; k++) begin
      reg_read(12'h040 + 12'(8 * c + 4 * k), value);
      frame = reg_first_index / FRAME_SAMPLES - 1;
      if (reg_last_index / FRAME_SAMPLES - 1 != frame || reg_first_index % FRAME_SAMPLES < 8)
        fail("bench: meter read too close to a frame start");
      if (frame < 0)
        fail("bench: meter read before the first complete frame");
      if (!model_power(c, frame, k == 1, expected))
        fail($sformatf("bench: no model meter for chain %0d frame %0d", c, frame));
      if (c == full_scale_chain)
        expected = 32'hFFFF_FFFF;
      if (value !== expected)
        fail($sformatf("chain %0d %s reads %08h after frame %0d, model %08h", c,
                       meter_name(k), value, frame, expected));
      if (k == 0)
        meter_rx[c] = value;
      else
        meter_cancel[c] = value;
    end
  endtask

  // RESETS
  longint core_fall_cycle = -1;
  longint core_rise_cycle = -1;
  real core_fall_time = -1.0;
  real core_rise_time = -1.0;

  // Samples driven shortly before the fall may be lost with the core state.
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_fall_time = $realtime;
    for (int i = 0; i < pending.size(); i++)
      if (pending[i].cycle + LATENCY + 3 >= cycle)
        pending[i].kind = MAYBE;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_rise_time = $realtime;
    maybe_until = cycle + 10;
    random_left = 480;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    core_reset_assert();
    repeat (cycles) @(negedge clk);
    core_reset_release();
  endtask

  real register_rise_time = -1.0;

  // Power-up: both resets from a random start, released at their given lengths.
  task automatic power_up(input int core_cycles, input int reg_cycles);
    logic [31:0] value;
    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall_cycle = 0;
    core_fall_time = $realtime;
    clocks_on = 1'b1;
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        core_reset_release();
      end
      begin
        repeat (reg_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_rise_time = $realtime;
      end
    join
    reg_aligned = register_rise_time == $realtime;
    check_on = 1'b1;
  endtask

  // Polls STATUS until no clear or BIST runs, at least 300 cycles after the last core reset.
  task automatic wait_idle_core();
    logic [31:0] status;
    int polls;
    polls = 0;
    while (cycle < core_rise_cycle + 300)
      @(negedge clk);
    forever begin
      reg_read(STATUS_ADDR, status);
      if (status[2:1] == 2'b00)
        break;
      polls++;
      if (polls > 400)
        fail($sformatf("STATUS %08h: clear or BIST still busy", status));
    end
  endtask

  task automatic start_core();
    power_up(24, 6);
    reg_expect(ID_ADDR, ID_VALUE, "ID after reset");
    wait_idle_core();
  endtask

  // Writes the case configuration, only where it differs from the reset values.
  // skip_delays: chains whose DELAY0 and DELAY1 the run has already written
  task automatic configure_case(input logic [7:0] skip_delays = '0);
    if (case_control != 32'hFF)
      reg_write_word(CONTROL_ADDR, case_control & 32'hFF);
    for (int c = 0; c < CHAINS; c++) begin
      if (case_config[c] != CONFIG_DEFAULT)
        reg_write_word(chain_addr(c, CONFIG_OFFSET), case_config[c]);
      if (case_delta[c] != DELTA_DEFAULT)
        reg_write_word(chain_addr(c, DELTA_OFFSET), case_delta[c]);
      if (case_delay0[c] != DELAY_DEFAULT && !skip_delays[c])
        reg_write_word(chain_addr(c, DELAY0_OFFSET), case_delay0[c]);
      if (case_delay1[c] != DELAY_DEFAULT && !skip_delays[c])
        reg_write_word(chain_addr(c, DELAY1_OFFSET), case_delay1[c]);
    end
  endtask

  function automatic bit used_delays_default(input int c);
    for (int p = 0; p < 8; p++) begin
      int written;
      written = p < 4 ? int'(case_delay0[c][8*p +: 6]) : int'(case_delay1[c][8*(p-4) +: 6]);
      if (written > 2)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A start diagonal other than the reset value reaches the factor only through the factor
  // clear that a delay change runs at the first frame.
  task automatic check_case_startable();
    for (int c = 0; c < CHAINS; c++)
      if (case_delta[c] != DELTA_DEFAULT && used_delays_default(c))
        fail($sformatf("bench: case %s chain %0d sets DELTA with default delays", case_name, c));
  endtask

  // First update sample after case sample s.
  function automatic int next_update_sample(input int s);
    int frame;
    int u;
    frame = s / FRAME_SAMPLES;
    for (u = 0; u < UPDATES; u++)
      if (FIRST_UPDATE_SAMPLE + UPDATE_SPACING * u > s % FRAME_SAMPLES)
        return frame * FRAME_SAMPLES + FIRST_UPDATE_SAMPLE + UPDATE_SPACING * u;
    return (frame + 1) * FRAME_SAMPLES + FIRST_UPDATE_SAMPLE;
  endfunction

  // Case writes during the stream, each right after its sample. The model applies a CONFIG
  // write from the next pass, so it must be acknowledged before that pass's sample is sent.
  task automatic case_writes();
    for (int i = 0; i < write_count; i++) begin
      while (sent_index < write_sample[i]) begin
        if (source != SOURCE_CASE)
          return;
        @(negedge clk);
      end
      reg_write_word(chain_addr(write_chain[i], write_offset[i]), write_value[i]);
      if (write_offset[i] == DELAY0_OFFSET || write_offset[i] == DELAY1_OFFSET) begin
        if ((reg_last_index + 2) / FRAME_SAMPLES != write_sample[i] / FRAME_SAMPLES)
          fail("bench: case DELAY write landed in the next frame");
      end else if (write_offset[i] == CONFIG_OFFSET) begin
        if (reg_last_index >= next_update_sample(write_sample[i]) - 1)
          fail($sformatf("bench: CONFIG write after case sample %0d acknowledged at sample %0d, next pass at %0d",
                         write_sample[i], reg_last_index, next_update_sample(write_sample[i])));
      end else if (reg_last_index > write_sample[i] + 1) begin
        fail("bench: case write landed after a later sample");
      end
    end
  endtask

  // FRAME STATUS POLLS
  int swaps_seen [CHAINS];
  longint swap_cycle [CHAINS][8];
  int swap_frames [CHAINS];
  int updates_min = 1000;
  int updates_frames = 0;

  // Chain STATUS of every chain, checking swaps and updates against the frame position.
  task automatic poll_chains(input int frame, input bit after_swap, input bit check_updates);
    logic [31:0] status;
    int swaps;
    for (int c = 0; c < CHAINS; c++) begin
      reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), status);
      swaps = status[31:16];
      if (clear_near(c))
        status[0] = 1'b0;
      if ((status & 32'hB) != 0)
        fail($sformatf("chain %0d STATUS %08h in frame %0d: busy or overrun", c, status, frame));
      if (case_control[c]) begin
        if (after_swap) begin
          if (swaps != swaps_seen[c] + 1)
            fail($sformatf("chain %0d: %0d swaps after frame %0d sample %0d, expected %0d", c, swaps,
                           frame, SWAP_SAMPLE, swaps_seen[c] + 1));
          if (reg_first_index < frame * FRAME_SAMPLES + SWAP_SAMPLE)
            fail("bench: swap poll too early");
          swap_cycle[c][swap_frames[c]] = sent_cycle[frame * FRAME_SAMPLES + SWAP_SAMPLE];
          swap_frames[c]++;
        end else if (swaps != swaps_seen[c]) begin
          fail($sformatf("chain %0d: %0d swaps before frame %0d sample %0d, expected %0d", c, swaps,
                         frame, SWAP_SAMPLE, swaps_seen[c]));
        end
        if (check_updates) begin
          if (status[15:8] != 16)
            fail($sformatf("chain %0d: %0d updates in frame %0d, expected 16", c, status[15:8], frame - 1));
          if (status[15:8] < updates_min)
            updates_min = status[15:8];
        end
      end else if (swaps != 0 || status[15:8] != 0) begin
        fail($sformatf("chain %0d not adapting: STATUS %08h", c, status));
      end
      swaps_seen[c] = swaps;
    end
    if (after_swap && reg_last_index >= (frame + 1) * FRAME_SAMPLES + SWAP_SAMPLE - 1)
      fail("bench: swap poll ran into the next swap");
    if (!after_swap && reg_last_index >= frame * FRAME_SAMPLES + SWAP_SAMPLE - 2)
      fail("bench: chain poll before the swap ran into it");
    if (check_updates)
      updates_frames++;
  endtask

  int frame_base = 0;

  // FRAME against the frames started over the case samples of the read.
  task automatic check_frame_count();
    logic [31:0] value;
    int low;
    int high;
    reg_read(FRAME_ADDR, value);
    low = frame_base + (reg_first_index < 0 ? 0 : reg_first_index / FRAME_SAMPLES + 1);
    high = frame_base + (reg_last_index < 0 ? 0 : reg_last_index / FRAME_SAMPLES + 1);
    if (value < low || value > high)
      fail($sformatf("FRAME reads %0d between case samples %0d and %0d, expected %0d", value - frame_base,
                     reg_first_index, reg_last_index, low - frame_base));
  endtask

  task automatic check_top_running();
    logic [31:0] status;
    check_frame_count();
    reg_read(STATUS_ADDR, status);
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS %08h while frames run", status));
  endtask

  // Follows a whole case: frame polls, meters and the weights of `per_frame` chains after each
  // swap, `count` chains in all.
  task automatic follow_case(input int per_frame, input int first_chain, input int count = CHAINS);
    int frames;
    int chain;
    int read;
    int metered;
    frames = (case_samples - SWAP_SAMPLE - 1) / FRAME_SAMPLES + 1;
    chain = first_chain;
    read = 0;
    metered = -1;
    for (int f = 0; f < frames; f++) begin
      wait_sent(f * FRAME_SAMPLES + 440);
      poll_chains(f, 1'b0, f > 0);
      wait_sent(f * FRAME_SAMPLES + SWAP_SAMPLE + 1);
      poll_chains(f, 1'b1, 1'b0);
      check_top_running();
      wait_sent((f + 1) * FRAME_SAMPLES + 8);
      if (f > 0) begin
        for (int c = 0; c < CHAINS; c++)
          check_meters(c);
        metered = f;
      end
      for (int k = 0; k < per_frame && read < count; k++) begin
        check_weights(chain);
        chain = (chain + 1) % CHAINS;
        read++;
      end
    end
    while (source == SOURCE_CASE)
      @(negedge clk);
    if (case_samples % FRAME_SAMPLES > 8) begin
      poll_chains(frames, 1'b0, 1'b1);
      if (case_samples / FRAME_SAMPLES - 1 != metered)
        for (int c = 0; c < CHAINS; c++)
          check_meters(c);
    end
  endtask

  // Configures the case and starts it at frame sample 0.
  task automatic begin_case(input bit exact, input logic [7:0] skip_delays = '0);
    logic [31:0] value;
    check_case_startable();

    // A DELAY write that lands in a full clear is put in force at its end, without the factor
    // clear of the first frame, so the case is written after the clear.
    wait_idle_core();
    configure_case(skip_delays);
    wait_idle_core();
    reg_read(FRAME_ADDR, value);
    frame_base = value;
    for (int c = 0; c < CHAINS; c++) begin
      reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), value);
      swaps_seen[c] = value[31:16];
      swap_frames[c] = 0;
    end
    start_case_stream(exact);
    fork
      case_writes();
    join_none
  endtask


  // ACCESSES ACROSS RESETS
  localparam int AT_ACK = -1;                   // reg_ack just seen, reg_req still high
  localparam int AT_DROP = -2;                  // reg_req fallen, reg_ack still high
  localparam int AT_IDLE = -3;                  // handshake over

  logic [31:0] delta_now [CHAINS];
  int window_count [3] = '{0, 0, 0};            // accesses done before, across, and after a core reset

  // One access with rst_n low for `length` cycles from `offset` cycles after reg_req rises.
  // window: 0 done before the reset (acknowledged before it ended), 1 acknowledged after a
  // short reset but soon enough after its fall to have been done before it, 2 held and done after it.
  task automatic access_across_core_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                          input int offset, input int length, output logic [31:0] rdata,
                                          output int window);
    int saved_timeout;
    saved_timeout = reg_timeout;
    reg_timeout = reg_timeout_default + int'(length * clk_period_ns / reg_period_ns);
    fork
      reg_access(write, addr, wdata, rdata);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(negedge clk);
        if (source == SOURCE_CASE) begin
          random_left = 480;
          source = SOURCE_RANDOM;
        end
        core_reset_assert();
        repeat (length) @(negedge clk);
        core_reset_release();
      end
    join
    reg_timeout = saved_timeout;
    for (int c = 0; c < CHAINS; c++)
      delta_now[c] = DELTA_DEFAULT;
    if (reg_ack_time > core_fall_time + ACK_GRACE * reg_period_ns && reg_ack_time < core_rise_time)
      fail($sformatf("%s of %03h acknowledged %0.1f ns into a core reset of %0d cycles",
                     access_name(write), addr, reg_ack_time - core_fall_time, length));
    if (reg_ack_time < core_rise_time)
      window = 0;
    else if (reg_ack_time <= core_fall_time + ACK_GRACE * reg_period_ns)
      window = 1;
    else
      window = 2;
    window_count[window]++;
  endtask

  function automatic void expect_across(input int window, input logic [31:0] value, input logic [31:0] earlier,
                                        input logic [31:0] later, input string what);
    if ((window == 0 && value !== earlier) || (window == 2 && value !== later) ||
        (window == 1 && value !== earlier && value !== later))
      fail($sformatf("%s: %08h, expected %08h if done before the core reset, %08h if held (acknowledged in window %0d)",
                     what, value, earlier, later, window));
  endfunction

  function automatic string phase_name(input int at);
    if (at == AT_ACK)
      return "acknowledge";
    if (at == AT_DROP)
      return "request fall";
    if (at == AT_IDLE)
      return "idle";
    return $sformatf("request cycle %0d", at);
  endfunction

  bit core_with_register_reset = 1'b0;
  int ack_fall_max = 0;                         // reg_clk cycles from reg_rst_n to reg_ack low

  // One access with reg_rst_n low for `length` reg_clk cycles, from `at` reg_clk falling edges after
  // reg_req rises or at a phase of the handshake; the host drops the request with the reset.
  task automatic access_across_register_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                              input int at, input int length, output bit acked,
                                              output logic [31:0] rdata);
    int step;
    bit done;
    bit ack_low;
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    if (!reg_aligned)
      @(negedge reg_clk);
    reg_aligned = 1'b0;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack high before a request to %03h", addr));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : $urandom;
    acked = 1'b0;
    done = 1'b0;
    rdata = '0;
    step = 0;
    while (step != at) begin
      @(negedge reg_clk);
      step++;
      if (step > reg_timeout)
        fail($sformatf("register access to %03h did not end", addr));
      if (done) begin
        if (at == AT_IDLE)
          break;
      end else if (reg_req && reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        if (at == AT_ACK)
          break;
        reg_req = 1'b0;
        drive_idle_request();
        if (at == AT_DROP) begin
          #(reg_period_ns / 4.0);
          if (reg_ack !== 1'b1)
            fail("bench: reg_ack fell before the register reset");
          break;
        end
      end else if (!reg_req && reg_ack !== 1'b1) begin
        done = 1'b1;
      end
    end

    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    drive_idle_request();
    if (core_with_register_reset)
      fork
        begin
          core_reset_assert();
          repeat (16) @(negedge clk);
          core_reset_release();
        end
      join_none
    ack_low = reg_ack !== 1'b1;
    for (int i = 1; i <= length; i++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && ack_low) begin
        fail_later($sformatf("reg_ack rose %0d reg_clk cycles after reg_rst_n fell (%s of %03h cut at %s)",
                             i, access_name(write), addr, phase_name(at)));
        ack_low = 1'b0;
      end
      if (reg_ack !== 1'b1 && !ack_low) begin
        ack_low = 1'b1;
        if (i > ack_fall_max)
          ack_fall_max = i;
      end
    end
    reg_rst_n = 1'b1;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack high at the end of reg_rst_n, %0d reg_clk cycles long", length));
    reg_busy = 1'b0;
    reg_aligned = 1'b1;
  endtask

  // reg_rst_n across an access to DELTA of chain c, then a new access in the first reg_clk cycle.
  task automatic register_reset_point(input bit write, input int c, input int at, input int length,
                                      input int follow);
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] written;
    logic [31:0] rdata;
    bit acked;
    int other;
    string where;
    string outcome;
    old = delta_now[c];
    written = ~old;
    access_across_register_reset(write, chain_addr(c, DELTA_OFFSET), written, at, length, acked, rdata);
    if (!write && acked && rdata !== old)
      fail($sformatf("DELTA of chain %0d read %08h before the register reset, expected %08h", c, rdata, old));

    other = (c + 1 + follow % 7) % CHAINS;
    case (follow % 3)
      0: reg_expect(ID_ADDR, ID_VALUE, "ID read in the first reg_clk cycle after reg_rst_n");
      1: reg_expect(chain_addr(other, DELTA_OFFSET), delta_now[other],
                    "DELTA read in the first reg_clk cycle after reg_rst_n");
      default: begin
        reg_write_word(chain_addr(other, DELTA_OFFSET), delta_now[other] ^ 32'h00FF_FF00);
        delta_now[other] ^= 32'h00FF_FF00;
        reg_expect(chain_addr(other, DELTA_OFFSET), delta_now[other],
                   "DELTA written in the first reg_clk cycle after reg_rst_n");
      end
    endcase

    reg_read(chain_addr(c, DELTA_OFFSET), value);
    if (write) begin
      if (value !== old && value !== written)
        fail($sformatf("DELTA of chain %0d reads %08h after a write of %08h cut by reg_rst_n, old value %08h",
                       c, value, written, old));
      delta_now[c] = value;
    end else if (value !== old) begin
      fail($sformatf("DELTA of chain %0d reads %08h after a read cut by reg_rst_n, expected %08h", c, value, old));
    end
    where = phase_name(at);
    outcome = "not acknowledged";
    if (acked)
      outcome = "acknowledged";
    if (write && value === old)
      outcome = "not done";
    else if (write)
      outcome = "done";
    note($sformatf("reg_rst_n at %s of a %s: %s", where, access_name(write), outcome));
  endtask

  // rst_n alone across an access to CONFIG of chain c
  task automatic core_reset_point(input int offset, input int length, input int n);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] written;
    int window;
    int c;
    c = n % CHAINS;
    written = (n % 4 == 3) ? 32'd7 : 32'(3 + n % 4);
    if (n % 2 == 0) begin
      access_across_core_reset(1'b1, chain_addr(c, CONFIG_OFFSET), written, offset, length, rdata, window);
      reg_read(chain_addr(c, CONFIG_OFFSET), value);
      expect_across(window, value, CONFIG_DEFAULT, written,
                    $sformatf("CONFIG of chain %0d after a write across rst_n", c));
    end else begin
      reg_write_word(chain_addr(c, CONFIG_OFFSET), written);
      access_across_core_reset(1'b0, chain_addr(c, CONFIG_OFFSET), '0, offset, length, rdata, window);
      expect_across(window, rdata, written, CONFIG_DEFAULT,
                    $sformatf("CONFIG of chain %0d read across rst_n", c));
    end
    reg_expect(chain_addr((c + 1) % CHAINS, CONFIG_OFFSET), CONFIG_DEFAULT, "CONFIG after rst_n");
  endtask

  // A CONFIG write to chain c raised `ahead` clk cycles before the end of rst_n, or for a negative value
  // on the first reg_clk falling edge that many cycles after it: the write is done once, after the reset,
  // and the next access to the chain returns its own data.
  task automatic request_near_release(input int ahead, input int n);
    logic [31:0] written;
    logic [31:0] unused;
    int c;
    c = n % CHAINS;
    written = 32'(3 + n % 6);
    @(negedge clk);
    core_reset_assert();
    repeat (16) @(negedge clk);
    if (ahead < 0) begin
      core_reset_release();
      repeat (-ahead) @(negedge clk);
    end
    @(negedge reg_clk);
    reg_aligned = 1'b1;
    fork
      reg_access(1'b1, chain_addr(c, CONFIG_OFFSET), written, unused);
      if (ahead >= 0) begin
        repeat (ahead) @(negedge clk);
        core_reset_release();
      end
    join
    if (reg_ack_time < core_rise_time)
      fail($sformatf("CONFIG write raised %0d clk cycles before the end of rst_n acknowledged inside it", ahead));
    reg_expect(chain_addr(c, DELTA_OFFSET), DELTA_DEFAULT,
               $sformatf("DELTA of chain %0d after a CONFIG write raised %0d cycles before the end of rst_n", c, ahead));
    reg_expect(chain_addr(c, CONFIG_OFFSET), written,
               $sformatf("CONFIG of chain %0d written from %0d cycles before the end of rst_n", c, ahead));
  endtask

  // Both resets at their minimum lengths, together, across a write of CONFIG of chain c.
  task automatic both_reset_point(input int at, input int n);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] written;
    bit acked;
    int c;
    c = n % CHAINS;
    written = 32'(3 + n % 3);
    core_with_register_reset = 1'b1;
    access_across_register_reset(1'b1, chain_addr(c, CONFIG_OFFSET), written, at, 4, acked, rdata);
    core_with_register_reset = 1'b0;
    reg_expect(ID_ADDR, ID_VALUE, "ID read in the first reg_clk cycle after both resets");
    wait (rst_n === 1'b1);
    reg_read(chain_addr(c, CONFIG_OFFSET), value);
    if (value !== CONFIG_DEFAULT && value !== written)
      fail($sformatf("CONFIG of chain %0d reads %08h after a write of %08h cut by both resets", c, value, written));
    for (int k = 0; k < CHAINS; k++)
      delta_now[k] = DELTA_DEFAULT;
  endtask

  // BIST
  localparam int MEET_NONE = 0;
  localparam int MEET_ACCESSES = 1;             // register accesses while it runs
  localparam int MEET_RESTART = 2;              // BIST_START again halfway

  longint bist_reference = 0;
  longint bist_request_cycle = 0;               // request of the BIST_START write
  longint bist_busy_cycle = 0;                  // request of the last STATUS read with BIST busy
  longint bist_end_cycle = 0;                   // acknowledge of the first STATUS read without it
  logic [31:0] bist_end_status;
  int bist_delay_chain = 1;                     // DELAY0 and DELAY1 written while BIST runs
  int held_delay_chain = 4;                     // DELAY0 written across rst_n, then DELAY1

  // Runs BIST on all chains, met by other accesses or a second BIST_START.
  task automatic run_memory_test(input int meet, input bit expect_pass, output longint duration);
    logic [31:0] status;
    logic [31:0] value;
    bit acked;
    longint start;
    int polls;
    reg_write_word(CONTROL_ADDR, 32'h100 | (case_control & 32'hFF));
    start = cycle;
    bist_request_cycle = reg_request_cycle;
    reg_read(STATUS_ADDR, status);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS %08h after BIST_START: BIST not busy", status));
    bist_busy_cycle = reg_request_cycle;
    if (meet == MEET_RESTART) begin
      while (cycle < start + bist_reference / 2)
        @(negedge clk);
      reg_read(STATUS_ADDR, status);
      if (status[2] !== 1'b1)
        fail("bench: BIST ended before the second BIST_START");
      reg_write_word(CONTROL_ADDR, 32'h100 | (case_control & 32'hFF));
    end else if (meet == MEET_ACCESSES) begin
      reg_expect(CONTROL_ADDR, case_control & 32'hFF, "CONTROL while BIST runs");
      reg_expect(ID_ADDR, ID_VALUE, "ID while BIST runs");
      reg_read(chain_addr(5, CHAIN_STATUS_OFFSET), value);
      if (value[1] !== 1'b1)
        fail($sformatf("chain 5 STATUS %08h while BIST runs", value));
      reg_write_word(chain_addr(5, CONFIG_OFFSET), 32'd4);
      reg_expect(chain_addr(5, CONFIG_OFFSET), 32'd4, "CONFIG written while BIST runs");
      reg_write_word(chain_addr(5, CONFIG_OFFSET), case_config[5]);
      reg_write_word(chain_addr(bist_delay_chain, DELAY0_OFFSET), case_delay0[bist_delay_chain]);
      reg_write_word(chain_addr(bist_delay_chain, DELAY1_OFFSET), case_delay1[bist_delay_chain]);

      // A weight read waits for the macros; reg_rst_n cuts one, and the next access
      // must still return its own data.
      access_across_register_reset(1'b0, weight_addr(5, 5), '0, 3, 4, acked, value);
      reg_expect(chain_addr(5, CONFIG_OFFSET), case_config[5], "CONFIG after a weight read cut by reg_rst_n during BIST");
      reg_read(weight_addr(5, 3), value);
    end
    polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      if (status[2] === 1'b1)
        bist_busy_cycle = reg_request_cycle;
      polls++;
      if (polls > 2000)
        fail("BIST never ended");
    end while (status[2] === 1'b1);
    bist_end_cycle = reg_ack_cycle;
    bist_end_status = status;
    duration = cycle - start;
    if (status[3] !== 1'b1 || status[4] !== expect_pass)
      fail($sformatf("STATUS %08h after BIST, expected done and pass %0d", status, expect_pass));
    if (meet == MEET_RESTART)
      note($sformatf("BIST with a second BIST_START ended %0d cycles after the first", duration));
    else
      note($sformatf("BIST ended %0d cycles after BIST_START", duration));
  endtask

  // Polls the full clear after the BIST that run_memory_test has just seen end. The polls on
  // either side bound both falls, and the clear must end within 128 cycles of BIST busy.
  task automatic check_clear_after_bist(input string what);
    logic [31:0] status;
    longint clear_busy_cycle;
    longint shortest;
    longint longest;
    int polls;
    status = bist_end_status;
    clear_busy_cycle = bist_end_cycle;
    polls = 0;
    while (status[1] === 1'b1) begin
      reg_read(STATUS_ADDR, status);
      if (status[1] === 1'b1)
        clear_busy_cycle = reg_request_cycle;
      polls++;
      if (polls > 200)
        fail($sformatf("STATUS %08h: full clear after %s never ended", status, what));
    end
    shortest = clear_busy_cycle - bist_end_cycle;
    longest = reg_ack_cycle - bist_busy_cycle;
    note($sformatf("%s: BIST busy fell %0d to %0d cycles after the BIST_START request, the full clear %0d to %0d cycles after that",
                   what, bist_busy_cycle - bist_request_cycle, bist_end_cycle - bist_request_cycle,
                   shortest < 0 ? 0 : shortest, longest));
    if (shortest > CLEAR_SAMPLES * SAMPLE_CYCLES)
      fail_later($sformatf("full clear after %s still busy %0d cycles after BIST busy fell (STATUS read at cycle %0d)",
                           what, shortest, clear_busy_cycle));
  endtask

  // RUNS
  task automatic run_workload();
    longint flush_interval;
    logic [31:0] value;
    int w;
    int word;
    bit seen_new;
    int chain;
    int first;
    int span;
    watchdog_us = 100.0;

    // A slower reg_clk reads the weights of some chains in frame 2, which the case must then cover.
    if (reg_period_ns > FAST_REG_PERIOD_NS)
      load_case("workload", 3 * FRAME_SAMPLES - 32);
    else
      load_case("workload", 2 * FRAME_SAMPLES + 16);
    hold_data = 1'b1;
    start_core();
    begin_case(1'b1);

    // FRAME 0
    // Register resets leave the samples and the swap as the model has them.
    wait_sent(12);
    register_reset_sequence();

    // weight reads against the MAC, then during the first flush (active bank zero)
    w = 0;
    while (sent_index < 290) begin
      check_weight(0, w % (2 * TAPS), value);
      w++;
    end
    while (sent_index < 470) begin
      check_weight(1, w % (2 * TAPS), value);
      w++;
    end
    if (model_weight(1, SWAP_SAMPLE, 0) == 0)
      fail("bench: chain 1 flush results are zero");
    poll_chains(0, 1'b0, 1'b0);

    // one word against the swap: old or new, never back to old
    word = -1;
    for (int k = 2 * TAPS - 1; k >= 0; k--)
      if (model_weight(2, SWAP_SAMPLE, k) != model_weight(2, SWAP_SAMPLE - 1, k))
        word = k;
    if (word < 0)
      fail("bench: chain 2 weights do not change at the first swap");
    seen_new = 1'b0;
    while (sent_index < SWAP_SAMPLE + 16) begin
      check_weight(2, word, value);
      if (value === model_weight(2, SWAP_SAMPLE, word))
        seen_new = 1'b1;
      else if (seen_new)
        fail($sformatf("chain 2 weight word %0d returned to the old bank after the swap", word));
    end
    if (!seen_new)
      fail("chain 2 weight never showed the swap");
    poll_chains(0, 1'b1, 1'b0);
    check_top_running();

    // FRAME 1
    wait_sent(FRAME_SAMPLES + 8);
    for (int c = 0; c < CHAINS; c++)
      check_meters(c);

    // A chain whose reads would run into the poll before the swap is read in frame 2 instead.
    // At a reg_clk of 8.138 ns that holds for half of them, at 2.6 ns for none.
    chain = 0;
    span = 0;
    while (chain < CHAINS && sent_index + span < FRAME_SAMPLES + 480) begin
      first = sent_index;
      check_weights(chain);
      span = sent_index - first;
      chain++;
    end
    wait_sent(FRAME_SAMPLES + 440);
    poll_chains(1, 1'b0, 1'b1);
    wait_sent(FRAME_SAMPLES + SWAP_SAMPLE + 1);
    poll_chains(1, 1'b1, 1'b0);
    check_top_running();

    // FRAME 2
    wait_sent(2 * FRAME_SAMPLES + 8);
    for (int c = 0; c < CHAINS; c++)
      check_meters(c);
    for (; chain < CHAINS; chain++)
      check_weights(chain);
    while (source == SOURCE_CASE)
      @(negedge clk);
    poll_chains(2, 1'b0, 1'b1);
    reg_expect(OVERRUN_ADDR, 0, "OVERRUN");

    // The MAC holds a weight read for 32 clk cycles at most.
    if ((reg_cycles_max[1] - reg_cycles_max[0]) * reg_period_ns > 32.0 * clk_period_ns + 2.0 * reg_period_ns)
      fail($sformatf("weight reads took up to %0d reg_clk cycles, other reads %0d", reg_cycles_max[1],
                     reg_cycles_max[0]));
    flush_interval = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int s = 1; s < swap_frames[c]; s++)
        if (swap_cycle[c][s] - swap_cycle[c][s-1] > flush_interval)
          flush_interval = swap_cycle[c][s] - swap_cycle[c][s-1];
    if (updates_frames < 2 || updates_min == 0)
      fail($sformatf("updates counted over %0d frames, fewest %0d", updates_frames, updates_min));
    $display("FIGURE sample_interval_cycles %0d", sample_interval_max);
    $display("FIGURE update_interval_cycles %0d", FRAME_SAMPLES * SAMPLE_CYCLES / updates_min);
    $display("FIGURE flush_interval_cycles %0d", flush_interval);
    $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("register accesses: %0d, longest %0d reg_clk cycles, weights %0d",
                   reg_count, reg_cycles_max[0], reg_cycles_max[1]));
  endtask


  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] rdata;
    int window;
    watchdog_us = 60.0;
    load_case("workload");
    start_core();
    begin_case(1'b1);
    wait_sent(60);

    // mid-traffic and mid-write
    access_across_core_reset(1'b1, chain_addr(6, CONFIG_OFFSET), 32'd3, 24, 150, rdata, window);
    reg_read(chain_addr(6, CONFIG_OFFSET), value);
    expect_across(window, value, CONFIG_DEFAULT, 32'd3, "CONFIG of chain 6 after a write across rst_n");
    note($sformatf("CONFIG write across rst_n acknowledged %0.1f ns after the fall", reg_ack_time - core_fall_time));
    wait_samples(30);
    access_across_core_reset(1'b0, chain_addr(6, CONFIG_OFFSET), '0, 40, 150, rdata, window);
    expect_across(window, rdata, value, CONFIG_DEFAULT, "CONFIG of chain 6 read across rst_n");
    wait_samples(40);
    reg_expect(FRAME_ADDR, 1, "FRAME 40 samples after rst_n");
    reg_read(STATUS_ADDR, value);
    if (value[2:0] != 3'b001)
      fail($sformatf("STATUS %08h 40 samples after rst_n", value));
    reg_read(chain_addr(2, CHAIN_STATUS_OFFSET), value);
    if (value[31:16] != 0)
      fail($sformatf("chain 2 STATUS %08h: swaps not cleared by rst_n", value));
    stop_stream();

    // request raised in the first reg_clk cycle after the reset
    core_reset_pulse(40);
    @(negedge reg_clk);
    reg_aligned = 1'b1;
    reg_expect(chain_addr(6, CONFIG_OFFSET), CONFIG_DEFAULT, "CONFIG read raised in the first reg_clk cycle after rst_n");
    note($sformatf("read raised in the first reg_clk cycle after rst_n took %0d reg_clk cycles", reg_cycles));

    // writes raised from three reg_clk cycles before the end of the reset to one after it
    for (int ahead = 24; ahead >= -8; ahead -= 4)
      request_near_release(ahead, ahead / 4 + 2);
    note("CONFIG writes raised from 24 clk cycles before to 8 after the end of rst_n were done once, after it");

    // samples resume through the clear
    start_noise_stream();
    wait_samples(24);
    reg_expect(FRAME_ADDR, 1, "FRAME after samples resumed");
  endtask

  // reg_rst_n at request cycles 2 and 5, at the acknowledge, after the request fell and when idle
  task automatic register_reset_sequence();
    int phases [5] = '{2, 5, AT_ACK, AT_DROP, AT_IDLE};
    int n;
    for (int c = 0; c < CHAINS; c++)
      delta_now[c] = case_delta[c];
    n = 0;
    foreach (phases[p])
      for (int write = 1; write >= 0; write--) begin
        register_reset_point(write[0], n % CHAINS, phases[p], 4 + n % 3, n);
        n++;
      end
  endtask

  // Every writable register at its reset value, and no BIST run since the reset
  task automatic check_reset_values(input string what);
    logic [31:0] status;
    reg_expect(CONTROL_ADDR, 32'h0000_00FF, what);
    reg_expect(OVERRUN_ADDR, 32'h0, what);
    reg_expect(TEST_ADDR, 32'h0, what);
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(chain_addr(c, CONFIG_OFFSET), CONFIG_DEFAULT, what);
      reg_expect(chain_addr(c, DELTA_OFFSET), DELTA_DEFAULT, what);
      reg_expect(chain_addr(c, DELAY0_OFFSET), DELAY_DEFAULT, what);
      reg_expect(chain_addr(c, DELAY1_OFFSET), DELAY_DEFAULT, what);
    end
    reg_read(STATUS_ADDR, status);
    if (status[4:2] != 3'b000)
      fail($sformatf("%s: STATUS %08h shows a BIST", what, status));
  endtask

  // The run's plusargs may ask Verilator for a random start of every register, so that
  // the power-up finds the register port's hold registers and request in any state.
  task automatic run_reset_min();
    logic [31:0] value;
    int length;
    int n;
    watchdog_us = 60.0;
    power_up(16, 4);
    reg_expect(ID_ADDR, ID_VALUE, "ID read in the first reg_clk cycle after both resets at minimum length");
    check_reset_values("after power-up");
    start_noise_stream();
    wait_idle_core();
    for (int c = 0; c < CHAINS; c++)
      delta_now[c] = DELTA_DEFAULT;
    reg_read(chain_addr(0, CONFIG_OFFSET), value);
    length = reg_cycles;

    for (int at = 0; at <= length + 3; at++)
      register_reset_point(at % 2 == 0, at % CHAINS, at, 4, at);
    n = 0;
    for (int offset = 0; offset <= 8 * (length + 2); offset++) begin
      core_reset_point(offset, 16, n);
      n++;
    end
    for (int at = 0; at <= length + 2; at += 2)
      both_reset_point(at, at / 2);
    wait (rst_n === 1'b1);
    wait_samples(8);
    note($sformatf("%0d register resets, %0d core resets, transfer of %0d reg_clk cycles",
                   length + 4, n, length));
    note($sformatf("reg_ack fell up to %0d reg_clk cycles after reg_rst_n", ack_fall_max));
    note($sformatf("accesses across rst_n: %0d done before it, %0d either, %0d held and done after it",
                   window_count[0], window_count[1], window_count[2]));
  endtask


  string fault_instance = "u_chain3.u_factor1.u_macro";
  int fault_chain = 3;
  int fault_macro = 2;                          // factor bank 1
  int fault_address = 117;                      // spare word
  int bist_point = 296;                         // case sample of BIST_START, after update 15
  int skip_chain = 2;                           // skips updates 13 to 15 and the flush after BIST
  int clear_chains [2] = '{0, 5};               // factor clear in the extremes case
  localparam int EXTREMES_SAMPLES = 600;

  task automatic run_bist();
    logic [31:0] value;
    longint duration;
    watchdog_us = 40.0;

    // Correlated transmitters take factor entries past 1.0 before the first swap, so that their
    // forgetting carries into the integer bits.
    load_case("correlated");
    start_core();
    start_noise_stream();
    run_memory_test(MEET_NONE, 1'b1, bist_reference);
    check_clear_after_bist("BIST alone");
    stop_stream();

    // BIST started while updates 13 to 15 and the flush are in flight, and BIST_START again
    // halfway; the weights are still zero, so every sample passes through, and the stream stops
    // while BIST runs
    begin_case(1'b1);
    wait_sent(bist_point);
    chamois_macro_fault::instance_name = fault_instance;
    chamois_macro_fault::address = fault_address;
    chamois_macro_fault::bit_index = 37;
    chamois_macro_fault::value = 1'b1;
    chamois_macro_fault::enable = 1'b1;
    fork
      begin
        run_memory_test(MEET_RESTART, 1'b0, duration);
        check_clear_after_bist("BIST against passes in flight");
      end
      begin
        wait_samples(8);
        stop_stream();
      end
    join
    if (duration > bist_reference + bist_reference / 4 || duration < bist_reference - bist_reference / 4)
      fail($sformatf("BIST with a second BIST_START took %0d cycles, alone %0d", duration, bist_reference));
    for (int c = 0; c < CHAINS; c++)
      reg_expect(chain_addr(c, BIST_OFFSET), c == fault_chain ? 32'h0000_3F00 | (1 << fault_macro) : 32'h0000_3F00,
                 $sformatf("chain %0d BIST with a stuck bit in %s", c, fault_instance));
    reg_expect(chain_addr(fault_chain, BIST_ADDR_OFFSET + 4 * fault_macro), fault_address,
               "BIST_ADDR of the faulty macro");
    reg_read(chain_addr(fault_chain, CHAIN_STATUS_OFFSET), value);
    if (value[2:1] != 2'b10)
      fail($sformatf("chain %0d STATUS %08h after a failing BIST: expected done, not busy", fault_chain, value));

    // Function after the test, which met passes in flight, with the stuck bit still in a spare word.
    // No frame has completed since reset, so every chain counts no updates. One chain skips
    // updates 13 to 15 and the flush, and adapts again for the swap. No flush has ended on it
    // since the clear, so its swap keeps the zero weights and sets its overrun flag.
    for (int s = SWAP_SAMPLE; s < case_samples; s++)
      case_cancel[s][24*skip_chain +: 24] = case_rx[s][24*skip_chain +: 24];
    begin_case(1'b1);
    wait_sent(16);
    for (int c = 0; c < CHAINS; c++) begin
      reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), value);
      if (value[15:8] != 0)
        fail_later($sformatf("chain %0d STATUS %08h in the first frame after BIST: %0d updates in the last complete frame, expected 0",
                             c, value, value[15:8]));
    end
    wait_sent(FIRST_UPDATE_SAMPLE + 12 * UPDATE_SPACING + 4);
    reg_write_word(CONTROL_ADDR, case_control & ~(32'h1 << skip_chain) & 32'hFF);
    if (reg_last_index >= FIRST_UPDATE_SAMPLE + 13 * UPDATE_SPACING - 1)
      fail("bench: CONTROL write acknowledged after the command of update 13");
    wait_sent(300);
    reg_write_word(CONTROL_ADDR, case_control & 32'hFF);
    wait_sent(440);
    poll_chains(0, 1'b0, 1'b0);
    wait_sent(SWAP_SAMPLE + 1);
    for (int c = 0; c < CHAINS; c++) begin
      reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), value);
      if (value[31:16] != swaps_seen[c] + (c == skip_chain ? 0 : 1) || value[3] !== (c == skip_chain)
          || value[1:0] != 0)
        fail($sformatf("chain %0d STATUS %08h after the first swap since BIST, expected %0d swaps and overrun %0d",
                       c, value, swaps_seen[c] + (c == skip_chain ? 0 : 1), c == skip_chain));
    end
    reg_expect(OVERRUN_ADDR, 32'h1 << skip_chain, "OVERRUN after a swap without a flush since BIST");
    check_top_running();
    check_weights(fault_chain);
    for (int w = 0; w < 2 * TAPS; w += 4)
      reg_expect(weight_addr(skip_chain, w), 0, $sformatf("chain %0d weight word %0d after a swap without a flush",
                                                         skip_chain, w));
  endtask

  // Reads back every chain register that the case wrote.
  task automatic check_case_registers();
    logic [31:0] expected [CHAINS][4];
    for (int c = 0; c < CHAINS; c++) begin
      expected[c][0] = case_config[c];
      expected[c][1] = case_delta[c];
      expected[c][2] = case_delay0[c];
      expected[c][3] = case_delay1[c];
    end
    for (int i = 0; i < write_count; i++)
      expected[write_chain[i]][write_offset[i] / 4] = write_value[i];
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < 4; k++)
        reg_expect(chain_addr(c, 4 * k), expected[c][k], $sformatf("chain %0d register %0d as written", c, k));
    reg_expect(CONTROL_ADDR, case_control & 32'hFF, "CONTROL");
  endtask

  // All weights of chain c from case sample `from` on, zero in the model since a factor clear
  task automatic check_cleared_weights(input int c, input int from);
    logic [31:0] value;
    wait_sent(from);
    for (int w = 0; w < 2 * TAPS; w++) begin
      if (model_weight(c, from, w) != 0)
        fail($sformatf("bench: chain %0d weight word %0d not cleared in the model at case sample %0d", c, w, from));
      check_weight(c, w, value);
    end
    note($sformatf("chain %0d: 48 weight words zero after the factor clear, up to case sample %0d", c, reg_last_index));
  endtask

  task automatic run_case_test(input string name, input int limit);
    logic [31:0] value;
    real ratio;
    watchdog_us = 60.0;
    load_case(name, limit);
    if (name == "idle")
      append_rounding_ties();
    start_core();
    begin_case(1'b1);
    // Longer gaps after the first swap, one and 33 cycles over the sample period.
    if (name == "delays") begin
      pause_index = '{SWAP_SAMPLE + 52, SWAP_SAMPLE + 92};
      pause_cycles = '{1, 33};
    end
    if (name == "delays")
      fork
        follow_case(2, 2, 3);
        check_cleared_weights(4, FRAME_SAMPLES + 80);
      join
    else
      follow_case(1, 0);
    case (name)
      "idle": begin
        for (int c = 0; c < CHAINS; c++)
          for (int w = 18; w < 24; w++)
            check_weight(c, w, value);
        note("weights of transmitter 3 match the model on every chain");
        for (int c = 0; c < CHAINS; c++) begin
          ratio = swapped_cancel_power[c] == 0.0 ? 0.0 : swapped_rx_power[c] / swapped_cancel_power[c];
          note($sformatf("chain %0d, %0d samples after the swap: cancellation %0.1f dB", c, swapped_samples,
                         ratio > 0.0 ? 10.0 * $log10(ratio) : 0.0));
        end
      end
      default: begin
        check_case_registers();
      end
    endcase
    reg_expect(OVERRUN_ADDR, 0, "OVERRUN");
  endtask

  // Clear busy bit of the STATUS of chain c
  task automatic expect_clear_busy(input int c, input bit busy, input string what);
    logic [31:0] value;
    reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), value);
    if (value[0] !== busy)
      fail($sformatf("chain %0d STATUS %08h %s: clear busy expected %0d", c, value, what, busy));
  endtask

  // The config case after a BIST that register accesses meet, then a weight read held by rst_n.
  task automatic run_config();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] old_value;
    int window;
    int word;
    longint frame_cycle;
    watchdog_us = 100.0;
    load_case("config", FRAME_SAMPLES + 16);

    // The chain that does not adapt passes its receive samples through, so they are replaced by
    // full-scale samples, and its two meters saturate over frame 0.
    for (int c = 0; c < CHAINS; c++)
      if (!case_control[c])
        full_scale_chain = c;
    if (full_scale_chain < 0)
      fail("bench: every chain of the config case adapts");
    start_core();

    // The delays of two chains are written before a full clear ends, which puts them in force
    // at its end, so the first frame runs no factor clear on them and they keep the default DELTA.
    if (case_delta[held_delay_chain] != DELTA_DEFAULT || case_delta[bist_delay_chain] != DELTA_DEFAULT)
      fail("bench: delays written before the case go to a chain with its own DELTA");

    // A DELAY0 write held by rst_n is done after it, and DELAY1 is written in the clear that
    // follows. Both set the delays of the frames that follow.
    access_across_core_reset(1'b1, chain_addr(held_delay_chain, DELAY0_OFFSET), case_delay0[held_delay_chain],
                             8, 60, rdata, window);
    if (window != 2)
      fail("bench: the DELAY0 write was not held by the core reset");
    reg_write_word(chain_addr(held_delay_chain, DELAY1_OFFSET), case_delay1[held_delay_chain]);
    expect_clear_busy(held_delay_chain, 1'b1, "after its DELAY writes (bench: they missed the clear after rst_n)");
    wait_idle_core();

    // The frame that the first noise sample starts runs no factor clear on that chain.
    start_noise_stream();
    wait_samples(1);
    frame_cycle = cycle;
    expect_clear_busy(held_delay_chain, 1'b0, "at the first frame after the clear in which its delays were written");
    if (cycle > frame_cycle + 100)
      fail("bench: STATUS read too late for a factor clear");

    // BIST met by register accesses, DELAY writes among them; the stream stops while BIST
    // runs, and the case then runs against the model from the frame 0 after it
    fork
      run_memory_test(MEET_ACCESSES, 1'b1, bist_reference);
      begin
        wait_samples(8);
        stop_stream();
      end
    join
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(chain_addr(c, BIST_OFFSET), 32'h0000_3F00, $sformatf("chain %0d BIST after a clean test", c));
      reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), value);
      if (value[2:1] != 2'b10)
        fail($sformatf("chain %0d STATUS %08h after BIST: expected done, not busy", c, value));
    end
    wait_idle_core();
    for (int k = 0; k < 4; k++)
      reg_expect(weight_addr(5, 11 * k), 0, "weight after BIST");
    begin_case(1'b1, 8'(1 << held_delay_chain) | 8'(1 << bist_delay_chain));

    // Frame 0 runs a factor clear on the chains whose delays were written after the clear,
    // and none on the two whose delays were already in force.
    wait_sent(0);
    expect_clear_busy(0, 1'b1, "at frame 0 after a delay change");
    expect_clear_busy(held_delay_chain, 1'b0, "at frame 0 with its delays in force since the clear");
    expect_clear_busy(bist_delay_chain, 1'b0, "at frame 0 with its delays in force since the clear");
    expect_clear_busy(2, 1'b1, "at frame 0 after a delay change");
    note($sformatf("frame 0 factor clears: none on chains %0d and %0d, read up to case sample %0d",
                   held_delay_chain, bist_delay_chain, reg_last_index));
    follow_case(1, 0);
    for (int c = 0; c < CHAINS; c++)
      if (!case_control[c])
        for (int w = 0; w < 2 * TAPS; w += 5)
          check_weight(c, w, value);
    check_case_registers();
    reg_expect(OVERRUN_ADDR, 0, "OVERRUN");

    // A weight read held by rst_n returns the old word or the cleared one. Samples go on
    // through the reset and its clear, so the MAC reads the weights while they are cleared.
    // Noise meets the case's weights before the reset, so only the samples after it are checked.
    maybe_until = cycle + 100000;
    start_noise_stream();
    word = -1;
    for (int k = 2 * TAPS - 1; k >= 0; k--)
      if (model_weight(4, sent_index, k) != 0)
        word = k;
    if (word < 0)
      fail("bench: chain 4 weights are zero at the end of the config case");
    old_value = model_weight(4, sent_index, word);
    access_across_core_reset(1'b0, weight_addr(4, word), '0, 8, 60, rdata, window);
    if (rdata !== old_value && rdata !== 0)
      fail($sformatf("chain 4 weight word %0d read across rst_n: %08h, expected %08h or zero", word, rdata,
                     old_value));
    note($sformatf("weight read held by rst_n (window %0d) returned %08h, old word %08h", window, rdata, old_value));
    wait_idle_core();
    for (int w = word % 4; w < 2 * TAPS; w += 4)
      reg_expect(weight_addr(4, w), 0, $sformatf("chain 4 weight word %0d after a clear with samples", w));
  endtask

  // Flush thresholds, m changed during passes, replicas beyond the sample range and a factor clear
  // on chains 0 and 5 right after their first swap; follows another case after a core reset
  task automatic run_extremes();
    logic [31:0] value;
    int taps [2] = '{7, 22};
    stop_stream();
    full_scale_chain = -1;
    core_reset_pulse(16);
    load_case("extremes", EXTREMES_SAMPLES);
    begin_case(1'b1);
    wait_sent(440);
    poll_chains(0, 1'b0, 1'b0);

    // weight reads issued from the swap through the clear at frame sample 0, every word of
    // the first chain and every third of the second
    wait_sent(SWAP_SAMPLE + 1);
    foreach (clear_chains[k])
      for (int w = 0; w < 2 * TAPS; w += 1 + 2 * k)
        check_weight(clear_chains[k], w, value);
    note($sformatf("chains 0 and 5: weight reads from case sample %0d across the factor clear match the model",
                   SWAP_SAMPLE + 1));

    // weak transmitters' weights, set by the threshold at each chain's m
    for (int c = 0; c < CHAINS; c++)
      if (c != clear_chains[0] && c != clear_chains[1])
        foreach (taps[k])
          for (int w = 2 * taps[k]; w < 2 * taps[k] + 2; w++)
            check_weight(c, w, value);
    note("weights of transmitters 2 and 7 match the model on the other chains");
    poll_chains(0, 1'b1, 1'b0);
    check_top_running();
    while (source == SOURCE_CASE)
      @(negedge clk);
    poll_chains(1, 1'b0, 1'b1);
    for (int c = 0; c < CHAINS; c++)
      check_meters(c);
    check_case_registers();
    reg_expect(OVERRUN_ADDR, 0, "OVERRUN");
  endtask

  // SAMPLES ACROSS A CLEAR
  localparam int PROBE_EARLY = 16;              // cycles after rst_n: inside the full clear
  localparam int PROBE_LATE = 400;              // cycles after rst_n: long after it

  // Starts noise samples at the next falling clk edge and returns its cycle. The stream is
  // switched on between edges, so that the driver sends on that edge whatever order the two
  // processes run in.
  task automatic start_noise_now(output longint first);
    @(posedge clk);
    random_left = 480;
    sample_phase = 0;
    source = SOURCE_RANDOM;
    @(negedge clk);
    first = cycle;
  endtask

  // A core reset, then one noise sample `offset` cycles after its end. FRAME tells whether that
  // sample started the first frame.
  task automatic clear_probe(input int offset, output bit started);
    logic [31:0] value;
    longint sent;
    core_reset_pulse(16);
    repeat (offset - 1) @(negedge clk);
    start_noise_now(sent);
    if (sent != core_rise_cycle + offset)
      fail("bench: probe sample off its cycle");
    @(negedge clk);
    stop_stream();
    reg_read(FRAME_ADDR, value);
    if (value > 1)
      fail($sformatf("FRAME reads %0d after one sample", value));
    started = value == 1;
  endtask

  // Noise samples run through a core reset and its full clear, the last one at the latest cycle
  // after rst_n that starts no frame, found by probes. Samples that arrive during the clear or
  // before frame sample 0 are not frame samples, so the case then runs against the model from
  // its sample 0, with delays of 7 to 12 whose first update reads taps before frame sample 0.
  // The weights of that update show in every cancelled sample from the swap on.
  task automatic run_clear_samples();
    bit started;
    int early;
    int late;
    int middle;
    longint first;
    longint release_cycle;
    longint last_cycle;
    watchdog_us = 40.0;
    load_case("short_delays");
    start_core();

    // latest sample offset after rst_n that starts no frame
    clear_probe(PROBE_LATE, started);
    if (!started)
      fail($sformatf("no frame started by a sample %0d cycles after rst_n", PROBE_LATE));
    clear_probe(PROBE_EARLY, started);
    if (started)
      fail($sformatf("a sample %0d cycles after rst_n started a frame during the full clear", PROBE_EARLY));
    early = PROBE_EARLY;
    late = PROBE_LATE;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      clear_probe(middle, started);
      if (started)
        late = middle;
      else
        early = middle;
    end
    note($sformatf("the first frame starts with a sample %0d cycles after rst_n, not %0d", late, early));

    // Samples every 32 cycles through the reset, the last one `early` cycles after it.
    start_noise_now(first);
    release_cycle = first + SAMPLE_CYCLES * ((early + 16 + 3 * SAMPLE_CYCLES) / SAMPLE_CYCLES) - early;
    last_cycle = release_cycle + early;
    while (cycle < release_cycle - 16)
      @(negedge clk);
    core_reset_assert();
    repeat (16) @(negedge clk);
    core_reset_release();
    while (cycle <= last_cycle)
      @(negedge clk);
    stop_stream();
    reg_expect(FRAME_ADDR, 0, $sformatf("FRAME after a sample %0d cycles after rst_n", early));

    // The case from frame sample 0 past the swap
    begin_case(1'b1);
    wait_sent(440);
    poll_chains(0, 1'b0, 1'b0);
    wait_sent(SWAP_SAMPLE + 1);
    poll_chains(0, 1'b1, 1'b0);
    check_top_running();
    while (source == SOURCE_CASE)
      @(negedge clk);
  endtask

  // OVERRUN
  // Chains 6 and 7 adapt on noise with adaptation off from frame sample 250 to 320, so that their
  // swap at sample 508 finds no flush and sets their overrun flags, and their weights stay zero.
  // The other chains do not adapt, and every sample passes through.
  localparam logic [31:0] OVERRUN_CONTROL = 32'hC0;
  localparam int OVERRUN_CHAIN = 6;             // cleared against its own swap
  localparam int KEPT_CHAIN = 7;                // left set
  int overrun_offset = 60;                      // clk cycles from the rx_valid of frame sample 505
  int stream_base = 0;                          // samples sent before frame sample 0

  task automatic wait_frame_sample(input int n);
    while (samples_sent < stream_base + n + 1)
      @(negedge clk);
  endtask

  // OVERRUN bit c against STATUS[3] of chain c. A mismatch leaves the later checks meaningful.
  task automatic expect_overrun_views(input int c, input bit expected, input bit either, input string what);
    logic [31:0] top;
    logic [31:0] status;
    string outcome;
    outcome = either ? "set or both clear" : expected ? "set" : "clear";
    reg_read(OVERRUN_ADDR, top);
    reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), status);
    if (top[c] !== status[3] || (!either && top[c] !== expected))
      fail_later($sformatf("%s: OVERRUN reads %08h and chain %0d STATUS %08h at %0d ns, expected both %s", what,
                           top, c, status, longint'($realtime), outcome));
  endtask

  task automatic run_overrun();
    logic [31:0] value;
    longint start;
    watchdog_us = 40.0;
    start_core();
    reg_write_word(CONTROL_ADDR, OVERRUN_CONTROL);
    stream_base = samples_sent;
    start_noise_stream();
    random_left = FRAME_SAMPLES + 64;
    wait_frame_sample(250);
    reg_write_word(CONTROL_ADDR, 32'h0);
    wait_frame_sample(320);
    reg_write_word(CONTROL_ADDR, OVERRUN_CONTROL);

    // The clear of chain 6 reaches the core within a few cycles of its overrun, and the flag
    // then reads the same in both places, whichever came first.
    wait_frame_sample(SWAP_SAMPLE - 3);
    start = cycle;
    while (cycle < start + overrun_offset)
      @(negedge clk);
    reg_write_word(OVERRUN_ADDR, 32'(1 << OVERRUN_CHAIN));
    start = cycle;
    while (cycle < start + 300)
      @(negedge clk);
    expect_overrun_views(OVERRUN_CHAIN, 1'b0, 1'b1,
                         $sformatf("OVERRUN write %0d cycles after frame sample 505", overrun_offset));
    expect_overrun_views(KEPT_CHAIN, 1'b1, 1'b0, "overrun of the chain not written");
    reg_read(OVERRUN_ADDR, value);
    note($sformatf("OVERRUN write %0d cycles after frame sample 505: OVERRUN reads %02h", overrun_offset,
                   value[7:0]));

    // Chain STATUS is read-only, so neither write changes the flag.
    wait_frame_sample(FRAME_SAMPLES + 40);
    reg_write_word(chain_addr(KEPT_CHAIN, CHAIN_STATUS_OFFSET), 32'h0000_0008);
    reg_write_word(chain_addr(OVERRUN_CHAIN, CHAIN_STATUS_OFFSET), 32'hFFFF_FFFF);
    expect_overrun_views(KEPT_CHAIN, 1'b1, 1'b0, "after a write of 1 to chain STATUS[3]");
    expect_overrun_views(OVERRUN_CHAIN, value[OVERRUN_CHAIN], 1'b0, "after a write of ones to chain STATUS");

    reg_write_word(OVERRUN_ADDR, OVERRUN_CONTROL);
    expect_overrun_views(OVERRUN_CHAIN, 1'b0, 1'b0, "after OVERRUN cleared");
    expect_overrun_views(KEPT_CHAIN, 1'b0, 1'b0, "after OVERRUN cleared");
  endtask

  // A frame is complete once its sample 511 is taken, and chain STATUS[15:8] then holds its
  // updates, whether or not the next frame has started and through a BIST before it. The
  // transmitters are silent, so the weights stay zero and every cancelled sample equals its
  // receive sample, and the meters are checked against the sums of the receive samples.
  localparam logic [11:0] RX_POWER_ADDR = 12'h040;
  int count_bist_offset = 20;                   // clk cycles from the rx_valid of frame sample 511
  longint frame_power [CHAINS];                 // receive power of the last frame that count_frame sent

  // One frame of noise from frame sample 0 to 511, with chain `skip` not adapting from frame
  // sample 70 to 200 (updates 4 to 10); the stream then stops. Returns the cycle of sample 511.
  task automatic count_frame(input int skip, output longint last_cycle);
    stream_base = samples_sent;
    for (int c = 0; c < CHAINS; c++)
      noise_power[c] = 0;
    start_noise_stream();
    random_left = FRAME_SAMPLES;
    wait_frame_sample(70);
    reg_write_word(CONTROL_ADDR, 32'hFF & ~(32'h1 << skip));
    if (samples_sent - stream_base > FIRST_UPDATE_SAMPLE + 4 * UPDATE_SPACING - 1)
      fail("bench: CONTROL write acknowledged after the command of update 4");
    wait_frame_sample(200);
    reg_write_word(CONTROL_ADDR, 32'hFF);
    if (samples_sent - stream_base > FIRST_UPDATE_SAMPLE + 11 * UPDATE_SPACING - 1)
      fail("bench: CONTROL write acknowledged after the command of update 11");
    wait_frame_sample(FRAME_SAMPLES - 1);
    last_cycle = cycle;
    source = SOURCE_OFF;
    frame_power = noise_power;
  endtask

  // Every chain STATUS: `swaps` swaps, 16 updates in the last complete frame (9 on chain `skip`),
  // BIST done as given, not busy, no overrun. The meters hold the sums of that frame.
  task automatic expect_counts(input int skip, input int swaps, input bit bist_done, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    longint sum;
    for (int c = 0; c < CHAINS; c++) begin
      expected = {16'(swaps), 8'(c == skip ? UPDATES - 7 : UPDATES), 5'd0, bist_done, 2'b00};
      reg_read(chain_addr(c, CHAIN_STATUS_OFFSET), value);
      if (value !== expected)
        fail_later($sformatf("%s: chain %0d STATUS %08h at %0d ns, expected %08h (%0d updates in the last complete frame)",
                             what, c, value, longint'($realtime), expected, expected[15:8]));
    end
    for (int c = 0; c < CHAINS; c++) begin
      sum = frame_power[c] > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : frame_power[c];
      for (int k = 0; k < 2; k++) begin
        reg_read(RX_POWER_ADDR + 12'(8 * c + 4 * k), value);
        if (value !== sum[31:0])
          fail_later($sformatf("%s: chain %0d %s reads %08h, expected %08h from the frame's receive samples", what,
                               c, meter_name(k), value, sum[31:0]));
      end
    end
  endtask

  task automatic run_frame_end();
    logic [31:0] status;
    longint last_cycle;
    int polls;
    watchdog_us = 60.0;
    void'($value$plusargs("bist_offset=%d", count_bist_offset));
    tx_quiet = 1'b1;
    start_core();

    // a. Frame 0 from power-up, chain 5 skipping updates 4 to 10, no sample after it.
    count_frame(5, last_cycle);
    while (cycle < last_cycle + 100)
      @(negedge clk);
    expect_counts(5, 1, 1'b0, "100 cycles after frame sample 511 of frame 0");

    // b. Frame 1, chain 2 skipping, then BIST requested soon after its sample 511.
    count_frame(2, last_cycle);
    if (cycle > last_cycle + count_bist_offset)
      fail("bench: BIST_START later than its offset");
    while (cycle < last_cycle + count_bist_offset)
      @(negedge clk);
    reg_write_word(CONTROL_ADDR, 32'h1FF);
    note($sformatf("BIST_START requested %0d cycles after frame sample 511", reg_request_cycle - last_cycle));
    polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
      if (polls > 2000)
        fail("BIST never ended");
    end while (status[3] !== 1'b1);
    last_cycle = cycle;
    while (cycle < last_cycle + 300)
      @(negedge clk);
    expect_counts(2, 2, 1'b1, "after a BIST requested after frame sample 511 of frame 1");

    // The counts stay until a frame after BIST has completed.
    wait_idle_core();
    stream_base = samples_sent;
    start_noise_stream();
    random_left = FRAME_SAMPLES;
    wait_frame_sample(40);
    source = SOURCE_OFF;
    expect_counts(2, 2, 1'b1, "at frame sample 40 of the first frame after BIST");
  endtask

  // Accesses once scan mode is set, with capture bursts when the register port has no clock.
  int bursts = 0;

  task automatic capture_burst();
    @(negedge reg_clk);
    scan_enable = 1'b1;
    repeat (2) @(negedge reg_clk);
    scan_enable = 1'b0;
    repeat (12) @(negedge reg_clk);
    bursts++;
  endtask

  task automatic scan_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    bit finished;
    finished = 1'b0;
    fork
      begin
        reg_timeout = 4000;
        reg_release_limit = 4000;
        reg_access(write, addr, wdata, rdata);
        reg_timeout = reg_timeout_default;
        reg_release_limit = 8;
        finished = 1'b1;
      end
      begin
        repeat (40) @(negedge reg_clk);
        while (!finished)
          capture_burst();
      end
    join
  endtask

  task automatic run_scan();
    logic [31:0] value;
    watchdog_us = 60.0;
    start_core();

    // register map
    reg_expect(12'h003, ID_VALUE, "ID at a byte address");
    reg_write_word(ID_ADDR, 32'h0);
    reg_expect(ID_ADDR, ID_VALUE, "ID after a write");
    reg_expect(CONTROL_ADDR, 32'hFF, "CONTROL after reset");
    reg_write_word(CONTROL_ADDR, 32'h0A5);
    reg_expect(CONTROL_ADDR, 32'hA5, "CONTROL as written");
    reg_write_word(CONTROL_ADDR, 32'h0FF);
    reg_expect(FRAME_ADDR, 0, "FRAME without samples");
    reg_write_word(OVERRUN_ADDR, 32'hFF);
    reg_expect(OVERRUN_ADDR, 0, "OVERRUN");
    reg_expect(TEST_ADDR, 0, "TEST after reset");
    for (int k = 0; k < 7; k++) begin
      logic [11:0] unmapped [7] = '{12'h018, 12'h03C, 12'h0FC, 12'h130, 12'h13C, 12'h900, 12'hFFC};
      reg_write_word(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 0, "unmapped address");
    end
    for (int c = 0; c < CHAINS; c++) begin
      reg_expect(chain_addr(c, CONFIG_OFFSET), CONFIG_DEFAULT, "CONFIG after reset");
      reg_expect(chain_addr(c, DELTA_OFFSET), DELTA_DEFAULT, "DELTA after reset");
      reg_expect(chain_addr(c, DELAY0_OFFSET), DELAY_DEFAULT, "DELAY0 after reset");
      reg_expect(chain_addr(c, DELAY1_OFFSET), DELAY_DEFAULT, "DELAY1 after reset");
      reg_write_word(chain_addr(c, CHAIN_STATUS_OFFSET), 32'hFFFF_FFFF);
      reg_expect(chain_addr(c, CHAIN_STATUS_OFFSET), 0, "chain STATUS after reset and a write");
      reg_expect(weight_addr(c, 7 * c), 0, "weight after reset");
    end
    reg_write_word(chain_addr(2, CONFIG_OFFSET), 32'h0000_000F);
    reg_expect(chain_addr(2, CONFIG_OFFSET), 32'h0000_000F, "CONFIG as written");
    reg_write_word(chain_addr(4, DELTA_OFFSET), 32'h89AB_CDEF);
    reg_expect(chain_addr(4, DELTA_OFFSET), 32'h89AB_CDEF, "DELTA as written");
    reg_write_word(chain_addr(7, DELAY1_OFFSET), 32'h3F00_3F01);
    reg_expect(chain_addr(7, DELAY1_OFFSET), 32'h3F00_3F01, "DELAY1 as written");

    // scan mode lock
    scan_access(1'b1, TEST_ADDR, 32'h1, value);
    scan_access(1'b0, TEST_ADDR, '0, value);
    if (value !== 32'h1)
      fail($sformatf("TEST reads %08h after scan mode was set", value));
    scan_access(1'b1, TEST_ADDR, 32'h0, value);
    scan_access(1'b0, TEST_ADDR, '0, value);
    if (value !== 32'h1)
      fail($sformatf("TEST reads %08h after a write of zero in scan mode", value));
    reg_rst_n = 1'b0;
    fork
      repeat (3) capture_burst();
    join
    reg_rst_n = 1'b1;
    scan_access(1'b0, TEST_ADDR, '0, value);
    if (value !== 32'h1)
      fail($sformatf("TEST reads %08h after reg_rst_n", value));
    note($sformatf("scan mode held through a write and reg_rst_n, %0d capture bursts", bursts));
    core_reset_pulse(40);
    reg_expect(TEST_ADDR, 0, "TEST after rst_n");
    reg_expect(ID_ADDR, ID_VALUE, "ID after scan mode");
    reg_expect(chain_addr(2, CONFIG_OFFSET), CONFIG_DEFAULT, "CONFIG after rst_n");
  endtask

  // SHIFT
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int FILL_CYCLES = 3600;            // more than the longest chain, 3,319 flops
  localparam int WINDOW_CYCLES = 1200;

  // scan_in bits of the chains on shift_clk[k]
  function automatic logic [33:0] shift_bits(input int k);
    logic [33:0] bits;
    bits = '0;
    for (int c = 0; c < CHAINS; c++)
      if (c % 4 == k)
        bits[4*c +: 4] = 4'hF;
    bits[32] = k == 1;
    bits[33] = k == 3;
    return bits;
  endfunction

  // Shift clock k, a quarter period later than k-1. Its chains take a new bit at its falling edge.
  task automatic shift_clock(input int k, input real first, input int cycles);
    logic [33:0] bits;
    bits = shift_bits(k);
    #(first + k * SHIFT_PERIOD_NS / 4.0 - $realtime);
    repeat (cycles) begin
      shift_clk[k] = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clk[k] = 1'b0;
      scan_in = (scan_in & ~bits) | (34'({$urandom, $urandom}) & bits);
      #(SHIFT_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_shift();
    logic [31:0] value;
    real first;
    longint cycles_before;
    longint cycles_after;
    longint shift_end_cycle;
    watchdog_us = 60.0;
    start_core();
    scan_access(1'b1, TEST_ADDR, 32'h1, value);
    scan_access(1'b0, TEST_ADDR, '0, value);
    if (value !== 32'h1)
      fail($sformatf("TEST reads %08h after scan mode was set", value));

    // Shifted flops drive the outputs with random data until the resets below.
    check_on = 1'b0;
    cycles_before = cycle;

    // scan_enable rises in the first of two tester cycles without shift pulses
    #(SHIFT_PERIOD_NS);
    scan_enable = 1'b1;
    scan_in = 34'({$urandom, $urandom});
    first = $realtime + 2.0 * SHIFT_PERIOD_NS;
    fork
      shift_clock(0, first, FILL_CYCLES + WINDOW_CYCLES);
      shift_clock(1, first, FILL_CYCLES + WINDOW_CYCLES);
      shift_clock(2, first, FILL_CYCLES + WINDOW_CYCLES);
      shift_clock(3, first, FILL_CYCLES + WINDOW_CYCLES);
      // The window starts an eighth of a period before a rise of shift_clk[0], so that it holds
      // exactly WINDOW_CYCLES rising and falling edges of every shift clock.
      begin
        #(first + FILL_CYCLES * SHIFT_PERIOD_NS - SHIFT_PERIOD_NS / 8.0 - $realtime);
        $display("FIGURE shift_start_ns %0.3f", $realtime);
        #(WINDOW_CYCLES * SHIFT_PERIOD_NS);
        $display("FIGURE shift_end_ns %0.3f", $realtime);
      end
    join

    // shift_clk[3] has fallen, so scan_enable falls in an empty cycle again
    scan_enable = 1'b0;
    #(2.0 * SHIFT_PERIOD_NS);
    shift_end_cycle = cycle;
    note($sformatf("%0d shift cycles on four clocks, window from cycle %0d", FILL_CYCLES + WINDOW_CYCLES,
                   FILL_CYCLES));

    // Both resets leave scan mode and clear what the shift left in the control state.
    fork
      begin
        @(negedge clk);
        core_reset_assert();
        repeat (24) @(negedge clk);
        core_reset_release();
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (6) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    check_on = 1'b1;
    reg_expect(TEST_ADDR, 0, "TEST after the shift and rst_n");
    wait_idle_core();
    reg_expect(ID_ADDR, ID_VALUE, "ID after the shift");

    // Sign-off takes each clock's period from the majority of its cycles, and the partitions'
    // clk is the core clock outside the shift.
    cycles_after = cycle - shift_end_cycle;
    if (FILL_CYCLES + WINDOW_CYCLES <= cycles_before + cycles_after)
      fail($sformatf("bench: %0d shift cycles against %0d clk cycles before and %0d after them",
                     FILL_CYCLES + WINDOW_CYCLES, cycles_before, cycles_after));
    note($sformatf("clk cycles outside the shift: %0d before, %0d after", cycles_before, cycles_after));
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (clk_period_ns < 0.5 || clk_period_ns > 20.0)
      fail($sformatf("clock period %f ns", clk_period_ns));
    reg_cycles_max[0] = 0;
    reg_cycles_max[1] = 0;
    default_settings();
    for (int c = 0; c < CHAINS; c++) begin
      delta_now[c] = DELTA_DEFAULT;
      swaps_seen[c] = 0;
      swap_frames[c] = 0;
      swapped_rx_power[c] = 0.0;
      swapped_cancel_power[c] = 0.0;
    end
    void'($value$plusargs("fault_instance=%s", fault_instance));
    // each run starts reg_clk at its own phase to clk
    case (test_name)
      "reset_core": reg_offset_ns = 2.1;
      "reset_min": reg_offset_ns = 3.7;
      "bist": reg_offset_ns = 4.4;
      "idle": reg_offset_ns = 1.9;
      "delays": reg_offset_ns = 5.3;
      "config": reg_offset_ns = 2.6;
      "clear_samples": reg_offset_ns = 4.9;
      "scan": reg_offset_ns = 3.1;
      "overrun": reg_offset_ns = 0.7;
      "frame_end": reg_offset_ns = 3.4;
      default: reg_offset_ns = 1.3;
    endcase

    // The runs that read many results over the register port run it faster, and so does the run
    // that times a write against a swap. The port is asynchronous, and the other runs keep its own period.
    case (test_name)
      "workload", "bist", "idle", "delays", "config", "clear_samples", "overrun", "frame_end":
        reg_period_ns = FAST_REG_PERIOD_NS;
      default: reg_period_ns = REG_PERIOD_NS;
    endcase
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    if (reg_period_ns < 2.0 || reg_period_ns > 50.0)
      fail($sformatf("reg_clk period %f ns", reg_period_ns));
    reg_timeout_default = int'(400.0 * REG_PERIOD_NS / reg_period_ns);
    reg_timeout = reg_timeout_default;
    note($sformatf("run %s, clk %0.4f ns, reg_clk %0.3f ns from %0.1f ns", test_name, clk_period_ns,
                   reg_period_ns, reg_offset_ns));
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_min": run_reset_min();
      "bist": run_bist();
      "idle": run_case_test("idle", FRAME_SAMPLES + 16);
      "delays": run_case_test("delays", 2 * FRAME_SAMPLES + 16);
      "config": begin
        run_config();
        run_extremes();
      end
      "clear_samples": run_clear_samples();
      "scan": run_scan();
      "shift": run_shift();
      "overrun": run_overrun();
      "frame_end": run_frame_end();
      default: fail({"unknown test ", test_name});
    endcase
    stop_stream();
    if (deferred.len() > 0)
      fail(deferred);
    if (!failed) begin
      note($sformatf("%0d cancelled samples checked, %0d against the model", cancelled_count, exact_count));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
