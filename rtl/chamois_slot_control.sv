// Sample slot timing, adaptation commands, clear passes and the weight memory ports.
module chamois_slot_control
  import chamois_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sample and adaptation commands
  input  logic        rx_valid,
  input  logic        adapt_enable,
  input  logic        adapt_frame,
  input  logic        adapt_update,
  input  logic        adapt_flush,
  input  logic        adapt_swap,
  output logic        adapt_ready,
  output logic        clear_busy,

  // delays
  input  logic [47:0] delay_settings,  // clamped register values
  output logic [47:0] delays,          // in force for the reads

  // BIST and sequencer
  input  logic        bist_running,
  input  logic        factor_clear_busy,
  input  logic        active_bank,
  output logic        factor_clear,
  output logic        frame_edge,
  output logic        update_start,
  output logic        flush_start,
  output logic        swap,

  // datapath control
  output logic        slot_start,
  output logic        kill,
  output logic        capture,
  output logic        desired_load,
  output logic        replica_valid,

  // history requests, one cycle ahead of the access
  output logic        history_read_next,
  output logic        history_write_next,
  output logic        history_clear_next,
  output logic [5:0]  history_clear_address,

  // weight read for the register port
  input  logic        weight_request,
  input  logic [4:0]  weight_tap,
  output logic        weight_grant,

  // flush results for the shadow bank
  input  logic        flush_write,
  input  logic [4:0]  flush_address,
  input  logic [45:0] flush_data,

  // weight memory ports
  output logic [1:0]  weight_ce,
  output logic [1:0]  weight_we,
  output logic [4:0]  weight0_addr,
  output logic [4:0]  weight1_addr,
  output logic [45:0] weight_wdata,
  output logic        weight_return,
  output logic        weight_return_bank
);

  localparam int LAST_SLOT_CYCLE = SAMPLE_CYCLES - 1;
  localparam int WRITE_CYCLE = 13;     // request cycle of the history write

  logic       clear_start;
  logic       full_clear;
  logic       clear_started;
  logic       clear_done;
  logic       history_clearing;
  logic [5:0] history_count;
  logic       weight_clearing;
  logic [4:0] weight_count;

  logic       accept;
  logic       awaiting_frame;   // from a full clear to frame sample 0
  logic       delays_changed;
  logic       frame_clear;

  logic       slot_live;
  logic [4:0] slot_cycle;
  logic       replica_ok;
  logic       replica_done;
  logic       update_pending;
  logic       flush_pending;
  logic       flush_go;

  logic       weight_read_due;
  logic       mac_weight_read;
  logic [4:0] mac_tap;
  logic       mac_read;
  logic       read;
  logic [4:0] read_address;
  logic       flush_granted;
  logic       read0;
  logic       read1;
  logic       write0;
  logic       write1;

  // ACCEPTANCE
  // Samples that arrive during a full clear or BIST pass through unchanged.
  // After the clear they pass through until the one that carries adapt_frame,
  // because the top sees adapt_ready some cycles late and a sample taken in
  // that gap would enter the history ahead of frame sample 0.
  assign adapt_ready = !full_clear && !bist_running;
  assign accept = rx_valid && adapt_ready && (adapt_frame || !awaiting_frame);

  always_ff @(posedge clk) begin
    if (full_clear)
      awaiting_frame <= 1'b1;
    else if (accept)
      awaiting_frame <= 1'b0;
  end

  assign slot_start = accept;
  assign kill = bist_running;
  assign desired_load = accept && update_pending;

  assign delays_changed = delays != delay_settings;
  assign frame_clear = accept && adapt_frame && delays_changed;

  // FULL CLEAR
  // A full clear follows reset and every BIST run. BIST aborts a clear in
  // progress and leaves full_clear set, so the clear starts again after it.
  assign clear_start = full_clear && !clear_started && !bist_running;
  assign clear_done = full_clear && clear_started && !history_clearing && !weight_clearing
                      && !factor_clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_clear <= 1'b1;
      clear_started <= 1'b0;
    end else if (bist_running) begin
      full_clear <= 1'b1;
      clear_started <= 1'b0;
    end else if (clear_start) begin
      clear_started <= 1'b1;
    end else if (clear_done) begin
      full_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_clearing <= 1'b0;
      history_count <= '0;
    end else if (bist_running) begin
      history_clearing <= 1'b0;
    end else if (clear_start) begin
      history_clearing <= 1'b1;
      history_count <= '0;
    end else if (history_clearing) begin
      history_count <= history_count + 6'd1;
      if (history_count == 6'(HISTORY_WORDS - 1))
        history_clearing <= 1'b0;
    end
  end

  assign history_clear_next = history_clearing;
  assign history_clear_address = history_count;

  // Both weight banks are zeroed by a full clear and by a factor clear at a
  // frame whose delays changed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_clearing <= 1'b0;
      weight_count <= '0;
    end else if (bist_running) begin
      weight_clearing <= 1'b0;
    end else if (clear_start || frame_clear) begin
      weight_clearing <= 1'b1;
      weight_count <= '0;
    end else if (weight_clearing) begin
      weight_count <= weight_count + 5'd1;
      if (weight_count == 5'(WEIGHT_WORDS - 1))
        weight_clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      factor_clear <= 1'b0;
    else
      factor_clear <= clear_start || frame_clear;
  end

  assign clear_busy = (full_clear && !bist_running) || weight_clearing || factor_clear
                      || factor_clear_busy;

  // DELAYS IN FORCE
  always_ff @(posedge clk) begin
    if (!rst_n)
      delays <= {TRANSMITTERS{6'(DELAY_DEFAULT)}};
    else if (clear_done || (accept && adapt_frame))
      delays <= delay_settings;
  end

  // SLOT TIMING
  // Cycle 0 carries rx_valid. History reads are requested in cycles 1-12 and
  // 14-25, the write of the slot's own sample in cycle 13, and the last
  // product reaches the accumulator at the end of cycle 31.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= 1'b0;
      slot_cycle <= '0;
      replica_ok <= 1'b0;
      replica_done <= 1'b0;
    end else if (kill) begin
      slot_live <= 1'b0;
      replica_done <= 1'b0;
    end else if (accept) begin
      slot_live <= 1'b1;
      slot_cycle <= 5'd1;
      replica_ok <= !frame_clear;
      replica_done <= 1'b0;
    end else if (slot_live) begin
      slot_cycle <= slot_cycle + 5'd1;
      if (slot_cycle == 5'(LAST_SLOT_CYCLE)) begin
        slot_live <= 1'b0;
        replica_done <= replica_ok;
      end
    end
  end

  // A sample that meets the start of BIST passes through like the ones after it.
  assign replica_valid = replica_done && !bist_running;

  assign history_read_next = slot_live && !kill
                             && (slot_cycle < 5'(WRITE_CYCLE)
                                 || (slot_cycle > 5'(WRITE_CYCLE)
                                     && slot_cycle <= 5'(WRITE_CYCLE + TAPS / 2)));
  assign history_write_next = slot_live && !kill && slot_cycle == 5'(WRITE_CYCLE);

  // ADAPTATION COMMANDS
  // A command refers to the sample after the one it arrives with. Swap acts
  // at once, because the replica of that sample is read in this slot. The
  // frame edge follows each taken sample that carries adapt_frame: the last
  // sample of a running frame, or frame sample 0 after a full clear.
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      update_pending <= 1'b0;
      flush_pending <= 1'b0;
      capture <= 1'b0;
    end else if (rx_valid) begin
      update_pending <= accept && adapt_enable && adapt_update;
      flush_pending <= accept && adapt_enable && adapt_flush;
      capture <= accept && adapt_enable && adapt_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      frame_edge <= 1'b0;
      update_start <= 1'b0;
      flush_go <= 1'b0;
      flush_start <= 1'b0;
      swap <= 1'b0;
    end else begin
      frame_edge <= accept && adapt_frame;
      update_start <= accept && update_pending;
      flush_go <= accept && flush_pending;
      flush_start <= flush_go;
      swap <= accept && adapt_enable && adapt_swap;
    end
  end

  // WEIGHT PORTS
  // The MAC reads the active bank one cycle after each history read. A clear
  // takes both banks, the flush writes the shadow bank, and a register read
  // uses the active bank in a cycle left free by the MAC and the clear.
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      weight_read_due <= 1'b0;
      mac_weight_read <= 1'b0;
    end else begin
      weight_read_due <= history_read_next;
      mac_weight_read <= weight_read_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || accept)
      mac_tap <= '0;
    else if (mac_weight_read)
      mac_tap <= mac_tap + 5'd1;
  end

  assign mac_read = mac_weight_read && !weight_clearing;
  assign weight_grant = weight_request && !mac_weight_read && !weight_clearing && !bist_running;
  assign read = mac_read || weight_grant;
  assign read_address = mac_read ? mac_tap : weight_tap;
  assign flush_granted = flush_write && !weight_clearing;

  assign read0 = read && !active_bank;
  assign read1 = read && active_bank;
  assign write0 = flush_granted && active_bank;
  assign write1 = flush_granted && !active_bank;

  assign weight_ce = {weight_clearing || read1 || write1, weight_clearing || read0 || write0};
  assign weight_we = {weight_clearing || write1, weight_clearing || write0};
  assign weight0_addr = weight_clearing ? weight_count : read0 ? read_address : flush_address;
  assign weight1_addr = weight_clearing ? weight_count : read1 ? read_address : flush_address;
  assign weight_wdata = weight_clearing ? '0 : flush_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      weight_return <= 1'b0;
    else
      weight_return <= read;
    weight_return_bank <= active_bank;
  end

endmodule
