// Adaptation sequencer: update, flush and clear passes on the factor banks.
module chamois_sequencer import chamois_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bist_running,
  input  logic [3:0]                        forget,
  input  logic [ENTRY_BITS-1:0]             delta,
  input  logic                              factor_clear,
  output logic                              factor_clear_busy,
  input  logic                              update_start,
  input  logic [TAPS*24-1:0]                regressor,
  input  logic [23:0]                       desired,
  input  logic                              flush_start,
  input  logic                              swap,
  input  logic                              frame_edge,
  output logic                              active_bank,
  output logic                              overrun,
  output logic [7:0]                        updates_last_frame,
  output logic [15:0]                       swap_count,

  output logic [FACTOR_BANKS-1:0]           fb_ren,
  output logic [FACTOR_BANKS*7-1:0]         fb_raddr,
  input  logic [FACTOR_BANKS*FACTOR_BITS-1:0] fb_rdata,
  output logic [FACTOR_BANKS-1:0]           fb_wen,
  output logic [FACTOR_BANKS*7-1:0]         fb_waddr,
  output logic [FACTOR_BANKS*FACTOR_BITS-1:0] fb_wdata,

  output logic                              wt_wen,
  output logic [4:0]                        wt_addr,
  output logic [WEIGHT_WORD_BITS-1:0]       wt_wdata
);

  localparam int SLOTS = PASS_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam int DIRECTION_BITS = 2 * LINEAR_DIGITS + 5;
  localparam int INTERVAL_BITS = $clog2(BOUNDARY_INTERVAL + 1);

  // SLOT SIGNALS
  logic [SLOTS-1:0]       slot_start;
  logic                   start_flush;
  logic [3:0]             start_forget;
  logic [SLOTS-1:0]       boundary_grant;
  logic [SLOTS-1:0]       rotation_grant;
  logic [SLOTS-1:0]       boundary_land;
  logic [SLOTS-1:0]       boundary_written;
  logic [SLOTS-1:0]       rotation_land;
  logic                   rotation_land_pivot;
  logic [FACTOR_BITS-1:0] rotation_land_data;
  logic [DIRECTION_BITS-1:0] landing_direction;
  logic [SLOTS-1:0]       slot_read;

  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_flush;
  logic [SLOTS-1:0]       slot_done;
  logic [SLOTS-1:0]       slot_boundary_ready;
  logic [SLOTS-1:0]       slot_rotation_ready;
  logic [3:0]             slot_forget [SLOTS];
  logic [4:0]             slot_boundary_row [SLOTS];
  logic [4:0]             slot_boundary_landed [SLOTS];
  logic [4:0]             slot_rotation_row [SLOTS];
  logic [4:0]             slot_rotation_column [SLOTS];
  logic [4:0]             slot_land_row [SLOTS];
  logic [4:0]             slot_land_column [SLOTS];
  logic [1:0]             slot_land_bank [SLOTS];
  logic [6:0]             slot_land_word [SLOTS];
  logic [FACTOR_BITS-1:0] slot_pivot_n [SLOTS];
  logic [FACTOR_BITS-1:0] slot_queue_n [SLOTS];
  logic [DIRECTION_BITS-1:0] slot_direction_n [SLOTS];
  logic [ENTRY_BITS-1:0]  slot_diagonal_n [SLOTS];
  logic [SLOTS-1:0]       slot_diagonal_pending;

  // READ PIPELINE
  logic                   s1_boundary;
  logic                   s1_rotation;
  logic [SLOT_BITS-1:0]   s1_slot;
  logic [4:0]             s1_row;
  logic [4:0]             s1_column;
  logic                   s1_linear;
  logic [3:0]             s1_forget;
  logic [4:0]             entry_row;
  logic [4:0]             entry_column;
  logic [1:0]             entry_bank;
  logic [6:0]             entry_word;

  logic                   s2_boundary;
  logic                   s2_rotation;
  logic [SLOT_BITS-1:0]   s2_slot;
  logic [4:0]             s2_row;
  logic [4:0]             s2_column;
  logic [1:0]             s2_bank;
  logic [6:0]             s2_word;
  logic                   s2_linear;
  logic [3:0]             s2_forget;

  logic                   s3_boundary;
  logic                   s3_rotation;
  logic [SLOT_BITS-1:0]   s3_slot;
  logic [4:0]             s3_row;
  logic [4:0]             s3_column;
  rotation_t              fetch_rotation;
  logic [1:0]             s3_bank;
  logic                   s3_linear;
  logic                   s3_initial;         // update row 0: elements as loaded
  logic [3:0]             s3_forget;

  logic                   x_bypass;
  logic                   rotation_bypass;
  logic [TAG_BITS-1:0]    unit_tag;
  logic [FACTOR_BITS-1:0] unit_r;
  logic [FACTOR_BITS-1:0] boundary_x;
  logic [FACTOR_BITS-1:0] rotation_x;
  rotation_t              unit_rotation;

  // UNIT OUTPUTS
  logic                   boundary_out_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_BITS-1:0]    boundary_out_tag;   // column field unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0]  boundary_out_diag;
  /* verilator lint_off UNUSEDSIGNAL */
  rotation_t              boundary_out_rotation;  // linear flag unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   rotation_out_valid;
  logic [TAG_BITS-1:0]    rotation_out_tag;
  logic [FACTOR_BITS-1:0] rotation_out_r;
  logic [FACTOR_BITS-1:0] rotation_out_x;

  // BIST owns the factor banks, so it ends every pass, the flush and a factor
  // clear. The CORDIC units keep rst_n and drain while it runs, and their
  // landings are dropped. The pass reset is registered to keep its gate off
  // the paths of the reset port, and follows rst_n one cycle later.
  logic pass_rst_n;

  always_ff @(posedge clk) begin
    pass_rst_n <= rst_n && !bist_running;
  end

  // PASS SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    chamois_pass_slot pass (
      .clk                    (clk),
      .rst_n                  (pass_rst_n),
      .start                  (slot_start[s]),
      .start_flush            (start_flush),
      .start_forget           (start_forget),
      .load_samples           ({desired, regressor}),
      .boundary_issue         (boundary_grant[s]),
      .rotation_issue         (rotation_grant[s]),
      .boundary_land          (boundary_land[s]),
      .boundary_written       (boundary_written[s]),
      .boundary_land_row      (boundary_out_tag[9:5]),
      .boundary_land_direction_n (~landing_direction),
      .boundary_land_diagonal_n (~boundary_out_diag),
      .rotation_land          (rotation_land[s]),
      .rotation_land_pivot    (rotation_land_pivot),
      .rotation_land_row      (rotation_out_tag[9:5]),
      .rotation_land_column   (rotation_out_tag[4:0]),
      .rotation_land_data_n   (~rotation_land_data),
      .read                   (slot_read[s]),
      .read_parity            (s3_row[0]),
      .pivot_n                (slot_pivot_n[s]),
      .queue_n                (slot_queue_n[s]),
      .direction_n            (slot_direction_n[s]),
      .diagonal_n             (slot_diagonal_n[s]),
      .busy                   (slot_busy[s]),
      .flush                  (slot_flush[s]),
      .forget                 (slot_forget[s]),
      .done                   (slot_done[s]),
      .boundary_ready         (slot_boundary_ready[s]),
      .boundary_row           (slot_boundary_row[s]),
      .boundary_landed        (slot_boundary_landed[s]),
      .diagonal_pending       (slot_diagonal_pending[s]),
      .rotation_ready         (slot_rotation_ready[s]),
      .rotation_row           (slot_rotation_row[s]),
      .rotation_column        (slot_rotation_column[s]),
      .land_row               (slot_land_row[s]),
      .land_column            (slot_land_column[s]),
      .land_bank              (slot_land_bank[s]),
      .land_word              (slot_land_word[s])
    );
  end

  // PASS STARTS
  logic                 clear_busy;
  logic                 flush_active;
  logic                 flush_waiting;            // flush pass not yet started
  logic [3:0]           flush_forget;
  logic                 flush_done;
  logic [4:0]           weights_written;
  logic [SLOTS-1:0]     free_slot;
  logic                 update_accept;
  logic                 flush_accept;
  logic                 flush_begin;
  logic                 update_done;
  logic [SLOT_BITS-1:0] update_done_slot;
  logic                 last_update_valid;
  logic [SLOT_BITS-1:0] last_update_slot;
  logic                 last_update_ending;
  logic                 pred_valid [SLOTS];
  logic [SLOT_BITS-1:0] pred_slot [SLOTS];
  logic                 older [SLOTS][SLOTS];  // older[a][b]: a started before b

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = '0;
        free_slot[s] = 1'b1;
      end
    end
  end

  assign update_accept = update_start && free_slot != '0 && !flush_active && !clear_busy;
  assign flush_accept = flush_waiting && free_slot != '0;
  assign flush_begin = flush_start && !flush_active && !clear_busy;

  // Updates are refused during a flush, so the start values follow
  // flush_active, and the start strobe, which loads a whole row store, is
  // kept a few gates from its flops.
  assign slot_start = ((update_start && !flush_active && !clear_busy) || flush_waiting)
                      ? free_slot : '0;
  assign start_flush = flush_active;
  assign start_forget = flush_active ? flush_forget : forget;

  // The flush keeps the m of its request while it waits for a slot.
  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      flush_active <= 1'b0;
      flush_waiting <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (flush_begin) begin
        flush_waiting <= 1'b1;
      end else if (flush_accept) begin
        flush_waiting <= 1'b0;
      end

      if (flush_begin) begin
        flush_active <= 1'b1;
      end else if (wt_wen && weights_written == 5'(TAPS - 1)) begin
        flush_active <= 1'b0;
      end

      if (flush_begin || (swap && flush_done)) begin
        flush_done <= 1'b0;
      end else if (wt_wen && weights_written == 5'(TAPS - 1)) begin
        flush_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_begin) begin
      flush_forget <= forget;
      weights_written <= 5'd0;
    end else if (wt_wen) begin
      weights_written <= weights_written + 5'd1;
    end
  end

  // ORDER OF PASSES
  // Every pass is ordered behind the youngest update pass in flight when it
  // starts, and reads an entry only after that pass has written it.
  always_comb begin
    update_done = 1'b0;
    update_done_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_done[s] && !slot_flush[s]) begin
        update_done = 1'b1;
        update_done_slot = SLOT_BITS'(s);
      end
    end
  end

  assign last_update_ending = update_done && update_done_slot == last_update_slot;

  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      last_update_valid <= 1'b0;
    end else if (update_accept) begin
      last_update_valid <= 1'b1;
    end else if (last_update_ending) begin
      last_update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_accept) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (free_slot[s]) begin
          last_update_slot <= SLOT_BITS'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        pred_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_start[s]) begin
          pred_valid[s] <= last_update_valid && !last_update_ending;
        end else if (update_done && pred_slot[s] == update_done_slot) begin
          pred_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_start[s]) begin
        pred_slot[s] <= last_update_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      for (int a = 0; a < SLOTS; a++) begin
        for (int b = 0; b < SLOTS; b++) begin
          older[a][b] <= a < b;
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_start[s]) begin
          for (int t = 0; t < SLOTS; t++) begin
            if (t != s) begin
              older[t][s] <= 1'b1;
              older[s][t] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ISSUE FLAGS
  logic [SLOTS-1:0] boundary_flag;
  logic [SLOTS-1:0] rotation_flag;
  logic [SLOTS-1:0] boundary_flag_next;
  logic [SLOTS-1:0] rotation_flag_next;

  // Rotations of an update follow the entry order of the factor. A flush
  // starts with the last entry, (23, 24), so its rotations wait for the
  // whole pass ahead.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic boundary_clear;
      logic rotation_clear;
      boundary_clear = !pred_valid[s]
                    || slot_boundary_landed[pred_slot[s]] > slot_boundary_row[s];
      rotation_clear = !pred_valid[s]
                    || (!slot_flush[s]
                        && {slot_land_row[pred_slot[s]], slot_land_column[pred_slot[s]]}
                           >= {slot_rotation_row[s], slot_rotation_column[s]});
      boundary_flag_next[s] = slot_boundary_ready[s] && boundary_clear;
      rotation_flag_next[s] = slot_rotation_ready[s] && rotation_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      boundary_flag <= '0;
      rotation_flag <= '0;
    end else begin
      boundary_flag <= boundary_flag_next;
      rotation_flag <= rotation_flag_next;
    end
  end

  // ISSUE
  // A flag is one cycle old, so a slot that issued in the last cycle is
  // masked until its flag shows the next operation.
  logic [SLOTS-1:0]  boundary_candidate;
  logic [SLOTS-1:0]  rotation_candidate;
  logic [SLOTS-1:0]  boundary_oldest;
  logic [SLOTS-1:0]  rotation_oldest;
  logic [SLOTS-1:0]  boundary_issued;
  logic [SLOTS-1:0]  rotation_issued;
  logic [1:0]        rotation_wait;
  logic [INTERVAL_BITS-1:0] boundary_wait;
  logic              boundary_waited;
  logic              boundary_want;
  logic              take_boundary;
  logic              take_rotation;
  logic [SLOTS-1:0]  grant;

  assign boundary_candidate = boundary_flag & ~boundary_issued;
  assign rotation_candidate = rotation_flag & ~rotation_issued;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      boundary_oldest[s] = boundary_candidate[s];
      rotation_oldest[s] = rotation_candidate[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && older[t][s]) begin
          boundary_oldest[s] = boundary_oldest[s] && !boundary_candidate[t];
          rotation_oldest[s] = rotation_oldest[s] && !rotation_candidate[t];
        end
      end
    end
  end

  // The rotation unit goes first, and a boundary that has already waited
  // goes next. At two or more cycles per rotation a boundary never waits
  // longer than one cycle for the rotation unit.
  assign boundary_want = boundary_candidate != '0 && boundary_wait == '0;
  assign take_rotation = rotation_candidate != '0 && rotation_wait == 2'd0
                         && !(boundary_waited && boundary_want);
  assign take_boundary = boundary_want && !take_rotation;
  assign boundary_grant = take_boundary ? boundary_oldest : '0;
  assign rotation_grant = take_rotation ? rotation_oldest : '0;
  assign grant = boundary_grant | rotation_grant;

  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      boundary_issued <= '0;
      rotation_issued <= '0;
      rotation_wait <= 2'd0;
      boundary_wait <= '0;
      boundary_waited <= 1'b0;
    end else begin
      boundary_issued <= boundary_grant;
      rotation_issued <= rotation_grant;
      boundary_waited <= boundary_want && !take_boundary;
      if (take_rotation) begin
        rotation_wait <= 2'(ROTATION_CYCLES - 1);
      end else if (rotation_wait != 2'd0) begin
        rotation_wait <= rotation_wait - 2'd1;
      end
      if (take_boundary) begin
        boundary_wait <= INTERVAL_BITS'(BOUNDARY_INTERVAL - 1);
      end else if (boundary_wait != '0) begin
        boundary_wait <= boundary_wait - 1'b1;
      end
    end
  end

  // STAGE 1: ADDRESS
  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      s1_boundary <= 1'b0;
      s1_rotation <= 1'b0;
    end else begin
      s1_boundary <= take_boundary;
      s1_rotation <= take_rotation;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (grant[s]) begin
        s1_slot <= SLOT_BITS'(s);
        s1_linear <= slot_flush[s];
        s1_forget <= slot_forget[s];
        if (take_boundary) begin
          s1_row <= slot_boundary_row[s];
          s1_column <= slot_boundary_row[s];
        end else begin
          s1_row <= slot_rotation_row[s];
          s1_column <= slot_rotation_column[s];
        end
      end
    end
  end

  // A flush names the element it changes as its column, so its entry is
  // (column, row). Entry (i, j) lies j-i after the diagonal entry of row i.
  assign entry_row = (s1_rotation && s1_linear) ? s1_column : s1_row;
  assign entry_column = (s1_rotation && s1_linear) ? s1_row : s1_column;

  chamois_diagonal entry_diagonal (
    .row  (entry_row),
    .bank (entry_bank),
    .word (entry_word)
  );

  function automatic logic [8:0] add_offset(input logic [8:0] address, input logic [4:0] offset);
    logic [6:0] word;
    logic [2:0] bank;
    logic [4:0] words;
    logic [1:0] banks;
    words = offset / 5'd3;
    banks = 2'(offset % 5'd3);
    bank = {1'b0, address[1:0]} + {1'b0, banks};
    word = address[8:2] + {2'b00, words};
    if (bank >= 3'd3) begin
      bank = bank - 3'd3;
      word = word + 7'd1;
    end
    add_offset = {word, bank[1:0]};
  endfunction

  // STAGE 2: BANK READ
  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      s2_boundary <= 1'b0;
      s2_rotation <= 1'b0;
    end else begin
      s2_boundary <= s1_boundary;
      s2_rotation <= s1_rotation;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_row <= s1_row;
    s2_column <= s1_column;
    s2_linear <= s1_linear;
    s2_forget <= s1_forget;
    {s2_word, s2_bank} <= add_offset({entry_word, entry_bank}, entry_column - entry_row);
  end

  always_comb begin
    for (int b = 0; b < FACTOR_BANKS; b++) begin
      fb_ren[b] = (s2_boundary || s2_rotation) && s2_bank == 2'(b);
      fb_raddr[b*7 +: 7] = s2_word;
    end
  end

  // STAGE 3: OPERANDS
  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      s3_boundary <= 1'b0;
      s3_rotation <= 1'b0;
    end else begin
      s3_boundary <= s2_boundary;
      s3_rotation <= s2_rotation;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot <= s2_slot;
    s3_row <= s2_row;
    s3_column <= s2_column;
    s3_bank <= s2_bank;
    s3_linear <= s2_linear;
    s3_initial <= s2_row == 5'd0 && !s2_linear;
    s3_forget <= s2_forget;
  end

  // Each slot reads its queue and a direction word when its rotation is in
  // this stage, and returns zero otherwise.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_read[s] = s3_rotation && s3_slot == SLOT_BITS'(s) && s3_row != 5'd24;
    end
  end

  // An element of row 0 holds only its sample bits.
  function automatic logic [FACTOR_BITS-1:0] as_entry(input logic [FACTOR_BITS-1:0] value,
                                                      input logic initial_row);
    as_entry = value;
    if (initial_row) begin
      for (int half = 0; half < 2; half++) begin
        as_entry[half*32 +: 32] = {{7{value[half*32 + 24]}}, value[half*32 + 13 +: 12], 13'h0};
      end
    end
  endfunction

  function automatic rotation_t unpacked_direction(input logic [DIRECTION_BITS-1:0] value,
                                                   input logic linear);
    unpacked_direction.linear = linear;
    unpacked_direction.identity = value[DIRECTION_BITS-1];
    unpacked_direction.zero_re = value[DIRECTION_BITS-2];
    unpacked_direction.zero_im = value[DIRECTION_BITS-3];
    unpacked_direction.quadrant = value[DIRECTION_BITS-4 -: 2];
    unpacked_direction.phase = value[CORDIC_ITERATIONS-1:0];
    unpacked_direction.row = value[2*CORDIC_ITERATIONS-1:CORDIC_ITERATIONS];
    unpacked_direction.quotient_re = linear ? value[LINEAR_DIGITS-1:0] : '0;
    unpacked_direction.quotient_im = linear ? value[2*LINEAR_DIGITS-1:LINEAR_DIGITS] : '0;
  endfunction

  // A step's boundary meets its pivot, and its first rotation its
  // directions, as they leave the other unit, one cycle before they are
  // stored.
  assign x_bypass = rotation_out_valid && rotation_land_pivot
                    && rotation_out_tag[TAG_BITS-1 -: SLOT_BITS] == s3_slot;
  assign rotation_bypass = boundary_out_valid
                           && boundary_out_tag[TAG_BITS-1 -: SLOT_BITS] == s3_slot
                           && boundary_out_tag[5] == s3_row[0];

  logic [FACTOR_BITS-1:0]    pivot;
  logic [FACTOR_BITS-1:0]    queue_n;
  logic [DIRECTION_BITS-1:0] direction_n;
  logic [DIRECTION_BITS-1:0] direction;

  always_comb begin
    pivot = ~slot_pivot_n[s3_slot];
    queue_n = '0;
    direction_n = '0;
    for (int s = 0; s < SLOTS; s++) begin
      queue_n |= slot_queue_n[s];
      direction_n |= slot_direction_n[s];
    end
  end

  assign direction = rotation_bypass ? landing_direction : ~direction_n;

  // The fetch of z into the flush vector (row 24) passes R through the
  // rotation unit as a linear identity.
  always_comb begin
    fetch_rotation = '0;
    fetch_rotation.linear = 1'b1;
    fetch_rotation.identity = 1'b1;
  end

  // Both units take their operands straight into their input registers.
  assign unit_tag = {s3_slot, s3_row, s3_column};
  assign unit_r = fb_rdata[s3_bank*FACTOR_BITS +: FACTOR_BITS];
  assign boundary_x = x_bypass ? rotation_land_data : as_entry(pivot, s3_initial);
  assign rotation_x = as_entry(~queue_n, s3_initial);
  assign unit_rotation = (s3_row == 5'd24) ? fetch_rotation : unpacked_direction(direction, s3_linear);

  // CORDIC UNITS
  chamois_boundary boundary (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (s3_boundary),
    .in_linear    (s3_linear),
    .in_forget    (s3_forget),
    .in_tag       (unit_tag),
    .in_diag      (unit_r[FACTOR_BITS-1 -: ENTRY_BITS]),
    .in_x         (boundary_x),
    .out_valid    (boundary_out_valid),
    .out_tag      (boundary_out_tag),
    .out_diag     (boundary_out_diag),
    .out_rotation (boundary_out_rotation)
  );

  chamois_rotation rotation (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (s3_rotation),
    .in_forget   (s3_forget),
    .in_tag      (unit_tag),
    .in_rotation (unit_rotation),
    .in_r        (unit_r),
    .in_x        (rotation_x),
    .out_valid   (rotation_out_valid),
    .out_tag     (rotation_out_tag),
    .out_r       (rotation_out_r),
    .out_x       (rotation_out_x)
  );

  // LANDING
  logic [SLOT_BITS-1:0] boundary_land_slot;
  logic [SLOT_BITS-1:0] rotation_land_slot;
  logic                 boundary_write;
  logic                 rotation_write;
  logic                 weight_write;
  logic [SLOTS-1:0]     diagonal_slot;
  logic [4:0]           diagonal_row;
  logic [ENTRY_BITS-1:0] diagonal;
  logic [1:0]           boundary_write_bank;
  logic [6:0]           boundary_write_word;

  assign boundary_land_slot = boundary_out_tag[TAG_BITS-1 -: SLOT_BITS];
  assign rotation_land_slot = rotation_out_tag[TAG_BITS-1 -: SLOT_BITS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      boundary_land[s] = boundary_out_valid && boundary_land_slot == SLOT_BITS'(s);
      rotation_land[s] = rotation_out_valid && rotation_land_slot == SLOT_BITS'(s);
      boundary_written[s] = boundary_write && diagonal_slot[s];
    end
  end

  // The first rotation of a step (the column next to the pivot row) lands
  // in the pivot. The fetch's first column is 23.
  assign rotation_land_pivot = slot_flush[rotation_land_slot]
                               ? rotation_out_tag[4:0] == rotation_out_tag[9:5] - 5'd1
                               : rotation_out_tag[4:0] == rotation_out_tag[9:5] + 5'd1;
  assign rotation_land_data = (rotation_out_tag[9:5] == 5'd24) ? rotation_out_r : rotation_out_x;
  // Both fields of a direction word share the low 44 bits: the boundary unit
  // clears the quotients of an update and the angles of a flush. The slot
  // keeps the linear flag.
  assign landing_direction = {boundary_out_rotation.identity, boundary_out_rotation.zero_re,
                              boundary_out_rotation.zero_im, boundary_out_rotation.quadrant,
                              {boundary_out_rotation.quotient_im, boundary_out_rotation.quotient_re}
                              | {(2*LINEAR_DIGITS - 2*CORDIC_ITERATIONS)'(0), boundary_out_rotation.row,
                                 boundary_out_rotation.phase}};

  assign rotation_write = rotation_out_valid && !slot_flush[rotation_land_slot];
  assign weight_write = boundary_out_valid && slot_flush[boundary_land_slot];

  // A new diagonal waits in its slot and takes the write port in a cycle
  // without a rotation write. Its row is the slot's count of written
  // diagonals.
  always_comb begin
    diagonal_slot = '0;
    diagonal_row = '0;
    diagonal = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_diagonal_pending[s]) begin
        diagonal_slot = '0;
        diagonal_slot[s] = 1'b1;
        diagonal_row = slot_boundary_landed[s];
        diagonal = ~slot_diagonal_n[s];
      end
    end
  end

  assign boundary_write = slot_diagonal_pending != '0 && !rotation_write;

  chamois_diagonal landing_diagonal (
    .row  (diagonal_row),
    .bank (boundary_write_bank),
    .word (boundary_write_word)
  );

  // FACTOR WRITES
  logic                    clear_write;
  logic [6:0]              clear_word;
  logic [2:0]              clear_diagonal;
  logic [FACTOR_BANKS-1:0] write_zero;
  logic [6:0]              write_word;
  logic [FACTOR_BITS-1:0]  write_data;

  chamois_factor_clear clear (
    .clk      (clk),
    .rst_n    (pass_rst_n),
    .request  (factor_clear),
    .hold     (slot_busy != '0 || slot_diagonal_pending != '0),
    .busy     (clear_busy),
    .write    (clear_write),
    .word     (clear_word),
    .diagonal (clear_diagonal)
  );

  assign factor_clear_busy = clear_busy;

  // The clear waits for the passes and their diagonals, so it never meets
  // another write.
  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      fb_wen <= '0;
    end else if (clear_write) begin
      fb_wen <= '1;
    end else if (rotation_write) begin
      fb_wen <= FACTOR_BANKS'(1) << slot_land_bank[rotation_land_slot];
    end else if (boundary_write) begin
      fb_wen <= FACTOR_BANKS'(1) << boundary_write_bank;
    end else begin
      fb_wen <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      write_word <= clear_word;
      write_data <= {delta, 32'h0};
      write_zero <= ~clear_diagonal;
    end else if (rotation_write) begin
      write_word <= slot_land_word[rotation_land_slot];
      write_data <= rotation_out_r;
      write_zero <= '0;
    end else begin
      write_word <= boundary_write_word;
      write_data <= {diagonal, 32'h0};
      write_zero <= '0;
    end
  end

  // Only the real half of a clear's word differs between the banks.
  always_comb begin
    for (int b = 0; b < FACTOR_BANKS; b++) begin
      fb_waddr[b*7 +: 7] = write_word;
      fb_wdata[b*FACTOR_BITS +: FACTOR_BITS] = {write_zero[b] ? '0 : write_data[FACTOR_BITS-1 -: ENTRY_BITS],
                                                write_data[ENTRY_BITS-1:0]};
    end
  end

  // WEIGHTS
  // A quotient of digits P is 2P - (2^22 - 1) in weight steps, which is P
  // with a one appended and the top bit inverted.
  function automatic logic [WEIGHT_BITS-1:0] weight_of(input logic [LINEAR_DIGITS-1:0] digits,
                                                       input logic zero);
    weight_of = zero ? '0 : {!digits[LINEAR_DIGITS-1], digits[LINEAR_DIGITS-2:0], 1'b1};
  endfunction

  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      wt_wen <= 1'b0;
    end else begin
      wt_wen <= weight_write;
    end
  end

  always_ff @(posedge clk) begin
    wt_addr <= boundary_out_tag[9:5];
    wt_wdata <= {weight_of(boundary_out_rotation.quotient_re, boundary_out_rotation.zero_re),
                 weight_of(boundary_out_rotation.quotient_im, boundary_out_rotation.zero_im)};
  end

  // SWAP AND COUNTS
  logic [7:0] update_count;           // updates ended in the running frame
  logic [7:0] update_total;           // the same with an update ending now
  logic       frame_running;          // a frame has started since reset or BIST

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      overrun <= 1'b0;
      swap_count <= 16'd0;
    end else begin
      overrun <= swap && !flush_done;
      if (swap && flush_done) begin
        active_bank <= !active_bank;
        swap_count <= swap_count + 16'd1;
      end
    end
  end

  // A frame is complete at the frame edge that ends it, after its sample 511,
  // and its count is taken there. After a reset or BIST the first frame edge
  // starts frame 0 and takes no count, so the count of a frame that BIST cut
  // short is dropped and the last complete frame's count stays.
  assign update_total = (update_done && update_count != 8'hff) ? update_count + 8'd1
                                                               : update_count;

  always_ff @(posedge clk) begin
    if (!pass_rst_n) begin
      update_count <= 8'd0;
      frame_running <= 1'b0;
    end else if (frame_edge) begin
      update_count <= 8'd0;
      frame_running <= 1'b1;
    end else begin
      update_count <= update_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates_last_frame <= 8'd0;
    end else if (frame_edge && frame_running) begin
      updates_last_frame <= update_total;
    end
  end

endmodule
