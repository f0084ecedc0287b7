// One pass in flight: its row store and its issue and landing counters.
module chamois_pass_slot import chamois_pkg::*; #(
  parameter int DIRECTION_BITS = 2 * LINEAR_DIGITS + 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic                     start_flush,
  input  logic [3:0]               start_forget,
  input  logic [COLUMNS*24-1:0]    load_samples,

  input  logic                     boundary_issue,
  input  logic                     rotation_issue,

  input  logic                     boundary_land,
  input  logic [4:0]               boundary_land_row,
  input  logic [DIRECTION_BITS-1:0] boundary_land_direction_n,
  input  logic [ENTRY_BITS-1:0]    boundary_land_diagonal_n,
  input  logic                     boundary_written,
  input  logic                     rotation_land,
  input  logic                     rotation_land_pivot,
  input  logic [4:0]               rotation_land_row,
  input  logic [4:0]               rotation_land_column,
  input  logic [FACTOR_BITS-1:0]   rotation_land_data_n,

  input  logic                     read,
  input  logic                     read_parity,
  output logic [FACTOR_BITS-1:0]   pivot_n,
  output logic [FACTOR_BITS-1:0]   queue_n,
  output logic [DIRECTION_BITS-1:0] direction_n,
  output logic [ENTRY_BITS-1:0]    diagonal_n,

  output logic                     busy,
  output logic                     flush,
  output logic [3:0]               forget,
  output logic                     done,

  output logic                     boundary_ready,
  output logic [4:0]               boundary_row,
  output logic [1:0]               boundary_bank,
  output logic [6:0]               boundary_word,
  output logic [4:0]               boundary_landed,
  output logic                     diagonal_pending,

  output logic                     rotation_ready,
  output logic [4:0]               rotation_row,
  output logic [4:0]               rotation_column,
  output logic [1:0]               rotation_bank,
  output logic [6:0]               rotation_word,
  output logic [1:0]               land_bank,
  output logic [6:0]               land_word
);

  // A pass is a sequence of steps, each a boundary operation on a pivot
  // followed by the rotations of the other elements. An update pass takes
  // rows 0 to 23 with columns rising. A flush takes rows 23 to 0 with the
  // rows above the pivot falling, after a first step without pivot that
  // fetches z into x (tagged with row 24). Step t has 24-t rotations in both.
  logic [4:0] boundary_step;                // step of the next boundary operation
  logic [4:0] x_ready_steps;                // steps whose pivot x is final
  logic [5:0] x_timer;
  logic [4:0] direction_ready_steps;        // steps whose directions are ready
  logic [5:0] direction_timer;
  logic [4:0] rotation_step;
  logic       rotation_first;
  logic [4:0] in_flight;                    // rotations issued and not landed

  logic [4:0] diagonal_row;
  logic [1:0] diagonal_bank;
  logic [6:0] diagonal_word;
  logic       step_end;
  logic [4:0] next_row;
  logic [4:0] next_column;
  logic [4:0] element_base;
  logic [4:0] element_offset;
  logic [1:0] element_bank;
  logic [6:0] element_word;
  logic [1:0] boundary_next_bank;
  logic [6:0] boundary_next_word;
  logic [8:0] rotation_next_address;
  logic       land_row_end;

  localparam logic [8:0] DIAGONAL_0 = {7'd0, 2'd0};
  localparam logic [8:0] DIAGONAL_23 = {7'd107, 2'd1};

  // ADDRESS ARITHMETIC
  // Entry (i, j) lies offset j-i after the diagonal entry of row i.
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

  function automatic logic [8:0] advance(input logic [8:0] address, input logic twice);
    logic [6:0] word;
    logic [1:0] bank;
    word = address[8:2];
    bank = address[1:0];
    if (twice) begin
      advance = (bank == 2'd0) ? {word, 2'd2} : {word + 7'd1, bank - 2'd1};
    end else begin
      advance = (bank == 2'd2) ? {word + 7'd1, 2'd0} : {word, bank + 2'd1};
    end
  endfunction

  // PASS STATE
  assign done = (rotation_land && !flush
                 && rotation_land_row == 5'd23 && rotation_land_column == 5'd24)
             || (boundary_land && flush && boundary_land_row == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      flush <= start_flush;
      forget <= start_forget;
    end
  end

  // ISSUE ADDRESSES
  // The address after the current operation is looked up a cycle ahead. A
  // slot never issues in two consecutive cycles, so it is always current
  // when it is taken.
  assign diagonal_row = flush ? boundary_row - 5'd1 : boundary_row + 5'd1;

  chamois_diagonal diagonal (
    .row  (diagonal_row),
    .bank (diagonal_bank),
    .word (diagonal_word)
  );

  always_comb begin
    if (step_end) begin
      next_row = flush ? rotation_row - 5'd1 : rotation_row + 5'd1;
      next_column = flush ? rotation_row - 5'd2 : rotation_row + 5'd2;
    end else begin
      next_row = rotation_row;
      next_column = flush ? rotation_column - 5'd1 : rotation_column + 5'd1;
    end
    element_base = flush ? next_column : next_row;
    element_offset = flush ? next_row - next_column : next_column - next_row;
  end

  chamois_diagonal element_diagonal (
    .row  (element_base),
    .bank (element_bank),
    .word (element_word)
  );

  always_ff @(posedge clk) begin
    {boundary_next_word, boundary_next_bank} <= {diagonal_word, diagonal_bank};
    rotation_next_address <= add_offset({element_word, element_bank}, element_offset);
  end

  // BOUNDARY ISSUE
  always_ff @(posedge clk) begin
    if (start) begin
      boundary_step <= start_flush ? 5'd1 : 5'd0;
      boundary_row <= start_flush ? 5'd23 : 5'd0;
      {boundary_word, boundary_bank} <= start_flush ? DIAGONAL_23 : DIAGONAL_0;
    end else if (boundary_issue) begin
      boundary_step <= boundary_step + 5'd1;
      boundary_row <= diagonal_row;
      {boundary_word, boundary_bank} <= {boundary_next_word, boundary_next_bank};
    end
  end

  // The timers mark a step ready two cycles before its data leaves the other
  // unit, so that the operand stage meets it on the bypass.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      direction_timer <= 6'd0;
    end else if (boundary_issue) begin
      direction_timer <= 6'(BOUNDARY_LATENCY - 2);
    end else if (direction_timer != 6'd0) begin
      direction_timer <= direction_timer - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      direction_ready_steps <= start_flush ? 5'd1 : 5'd0;
    end else if (direction_timer == 6'd1) begin
      direction_ready_steps <= direction_ready_steps + 5'd1;
    end
  end

  // A slot holds one new diagonal until the write port is free, and issues
  // its next boundary operation, or the last rotation, only after the write.
  assign boundary_ready = busy && boundary_step != x_ready_steps && !diagonal_pending;

  // ROTATION ISSUE
  assign step_end = rotation_column == (flush ? 5'd0 : 5'd24);

  always_ff @(posedge clk) begin
    if (start) begin
      rotation_row <= start_flush ? 5'd24 : 5'd0;
      rotation_column <= start_flush ? 5'd23 : 5'd1;
      {rotation_word, rotation_bank} <= add_offset(start_flush ? DIAGONAL_23 : DIAGONAL_0, 5'd1);
    end else if (rotation_issue) begin
      rotation_row <= next_row;
      rotation_column <= next_column;
      {rotation_word, rotation_bank} <= rotation_next_address;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rotation_step <= 5'd0;
      rotation_first <= 1'b1;
    end else if (rotation_issue) begin
      rotation_step <= rotation_step + 5'(step_end);
      rotation_first <= step_end;
    end
  end

  // The first rotation of a step makes the next pivot final. The last step
  // of an update pass has no pivot after it.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      x_timer <= 6'd0;
    end else if (rotation_issue && rotation_first && (flush || rotation_step != 5'd23)) begin
      x_timer <= 6'(ROTATION_LATENCY - 2);
    end else if (x_timer != 6'd0) begin
      x_timer <= x_timer - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x_ready_steps <= 5'd1;
    end else if (x_timer == 6'd1) begin
      x_ready_steps <= x_ready_steps + 5'd1;
    end
  end

  // A rotation of step t needs its element from step t-1, issued 23-t
  // rotations earlier, so at most 23-t rotations may still be in flight.
  assign rotation_ready = busy && rotation_step != 5'd24
                       && !(diagonal_pending && rotation_step == 5'd23)
                       && rotation_step != direction_ready_steps
                       && 6'(in_flight) + 6'(rotation_step) <= 6'd23;

  always_ff @(posedge clk) begin
    if (start) begin
      in_flight <= 5'd0;
    end else if (rotation_issue && !rotation_land) begin
      in_flight <= in_flight + 5'd1;
    end else if (rotation_land && !rotation_issue) begin
      in_flight <= in_flight - 5'd1;
    end
  end

  // LANDING
  // The landing address only serves the interlock behind an update pass.
  assign land_row_end = rotation_land_column == 5'd24;

  always_ff @(posedge clk) begin
    if (start) begin
      {land_word, land_bank} <= {7'd0, 2'd1};
    end else if (rotation_land) begin
      {land_word, land_bank} <= advance({land_word, land_bank}, land_row_end);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      boundary_landed <= 5'd0;
    end else if (boundary_written) begin
      boundary_landed <= boundary_landed + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      diagonal_pending <= 1'b0;
    end else if (boundary_land && !flush) begin
      diagonal_pending <= 1'b1;
    end else if (boundary_written) begin
      diagonal_pending <= 1'b0;
    end
  end

  // ROW STORE
  // The first rotation of a step lands in the pivot, which the next
  // boundary operation takes, and the others join the queue in the order in
  // which the next step reads them. Two direction words suffice because step
  // t+2's boundary needs a rotation of step t+1, which issues only after the
  // last rotation of step t.
  logic             load;
  logic [4:0]       queue_in;               // queue entry of the next landing
  logic [4:0]       queue_out;              // queue entry of the next read
  logic             pivot_write;
  logic [TAPS-1:0]  queue_write;
  logic [TAPS-1:0]  queue_select;
  logic [1:0]       direction_write;
  logic [1:0]       direction_select;

  assign load = start && !start_flush;
  assign pivot_write = rotation_land && rotation_land_pivot;

  always_ff @(posedge clk) begin
    if (start) begin
      queue_in <= 5'd0;
    end else if (rotation_land && !rotation_land_pivot) begin
      queue_in <= (queue_in == 5'(TAPS - 1)) ? 5'd0 : queue_in + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      queue_out <= 5'd0;
    end else if (read) begin
      queue_out <= (queue_out == 5'(TAPS - 1)) ? 5'd0 : queue_out + 5'd1;
    end
  end

  always_comb begin
    for (int entry = 0; entry < TAPS; entry++) begin
      queue_write[entry] = rotation_land && !rotation_land_pivot && queue_in == 5'(entry);
      queue_select[entry] = read && queue_out == 5'(entry);
    end
    for (int word = 0; word < 2; word++) begin
      direction_write[word] = boundary_land && boundary_land_row[0] == word[0];
      direction_select[word] = read && read_parity == word[0];
    end
  end

  chamois_row_store row_store (
    .clk              (clk),
    .keep             (!load),
    .load_samples     (load_samples),
    .write_data_n     (rotation_land_data_n),
    .pivot_write      (pivot_write),
    .pivot_hold       (!(pivot_write || load)),
    .queue_write      (queue_write),
    .queue_hold       (~(queue_write | {TAPS{load}})),
    .direction_n      (boundary_land_direction_n),
    .direction_write  (direction_write),
    .direction_hold   (~direction_write),
    .diagonal_n       (boundary_land_diagonal_n),
    .diagonal_write   (boundary_land),
    .diagonal_hold    (!boundary_land),
    .queue_select     (queue_select),
    .direction_select (direction_select),
    .pivot_n          (pivot_n),
    .queue_n          (queue_n),
    .direction_read_n (direction_n),
    .diagonal_read_n  (diagonal_n)
  );

endmodule
