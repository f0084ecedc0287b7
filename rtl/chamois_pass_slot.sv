// One pass in flight: its row store and its issue and landing counters.
module chamois_pass_slot import chamois_pkg::*; #(
  parameter int DIRECTION_BITS = 2 * LINEAR_DIGITS + 5,
  parameter int TIMER_BITS = $clog2((BOUNDARY_LATENCY > ROTATION_LATENCY) ? BOUNDARY_LATENCY
                                                                          : ROTATION_LATENCY)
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
  output logic [4:0]               boundary_landed,
  output logic                     diagonal_pending,

  output logic                     rotation_ready,
  output logic [4:0]               rotation_row,
  output logic [4:0]               rotation_column,
  output logic [4:0]               land_row,      // last rotation landed
  output logic [4:0]               land_column,
  output logic [1:0]               land_bank,     // entry of the next rotation to land
  output logic [6:0]               land_word
);

  // A pass is a sequence of steps, each a boundary operation on a pivot
  // followed by the rotations of the other elements. An update pass takes
  // rows 0 to 23 with columns rising. A flush takes rows 23 to 0 with the
  // rows above the pivot falling, after a first step without pivot that
  // fetches z into x (tagged with row 24). Step t has 24-t rotations in both.
  logic       pivot_ready;                  // x of the next boundary operation final
  logic [TIMER_BITS-1:0] x_timer;
  logic [1:0] directions_ahead;             // steps from rotation_step on with directions
  logic [TIMER_BITS-1:0] direction_timer;
  logic [4:0] rotation_step;
  logic       rotation_first;
  logic       step_end;
  logic [4:0] in_flight;                    // rotations issued and not landed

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

  // BOUNDARY ISSUE
  always_ff @(posedge clk) begin
    if (start) begin
      boundary_row <= start_flush ? 5'd23 : 5'd0;
    end else if (boundary_issue) begin
      boundary_row <= flush ? boundary_row - 5'd1 : boundary_row + 5'd1;
    end
  end

  // The timers mark a step ready so that its operation reaches the operand
  // stage as the data leaves the other unit, and meets it on the bypass.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      direction_timer <= '0;
    end else if (boundary_issue) begin
      direction_timer <= TIMER_BITS'(BOUNDARY_LATENCY - 2);
    end else if (direction_timer != '0) begin
      direction_timer <= direction_timer - 1'b1;
    end
  end

  // Step t+1's directions can be ready before step t's last rotation, and
  // step t+2's boundary needs a rotation of step t+1, so at most two steps
  // are ahead.
  always_ff @(posedge clk) begin
    if (start) begin
      directions_ahead <= {1'b0, start_flush};
    end else if (direction_timer == TIMER_BITS'(1) && !(rotation_issue && step_end)) begin
      directions_ahead <= directions_ahead + 2'd1;
    end else if (direction_timer != TIMER_BITS'(1) && rotation_issue && step_end) begin
      directions_ahead <= directions_ahead - 2'd1;
    end
  end

  // A slot holds one new diagonal until the write port is free, and issues
  // its next boundary operation, or the last rotation, only after the write.
  assign boundary_ready = busy && pivot_ready && !diagonal_pending;

  // ROTATION ISSUE
  assign step_end = rotation_column == (flush ? 5'd0 : 5'd24);

  always_ff @(posedge clk) begin
    if (start) begin
      rotation_row <= start_flush ? 5'd24 : 5'd0;
      rotation_column <= start_flush ? 5'd23 : 5'd1;
    end else if (rotation_issue && step_end) begin
      rotation_row <= flush ? rotation_row - 5'd1 : rotation_row + 5'd1;
      rotation_column <= flush ? rotation_row - 5'd2 : rotation_row + 5'd2;
    end else if (rotation_issue) begin
      rotation_column <= flush ? rotation_column - 5'd1 : rotation_column + 5'd1;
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
      x_timer <= '0;
    end else if (rotation_issue && rotation_first && (flush || rotation_step != 5'd23)) begin
      x_timer <= TIMER_BITS'(ROTATION_LATENCY - 2);
    end else if (x_timer != '0) begin
      x_timer <= x_timer - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pivot_ready <= !start_flush;
    end else if (x_timer == TIMER_BITS'(1)) begin
      pivot_ready <= 1'b1;
    end else if (boundary_issue) begin
      pivot_ready <= 1'b0;
    end
  end

  // A rotation of step t needs its element from step t-1, issued 23-t
  // rotations earlier, so at most 23-t rotations may still be in flight.
  assign rotation_ready = busy && rotation_step != 5'd24
                       && !(diagonal_pending && rotation_step == 5'd23)
                       && directions_ahead != 2'd0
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
  // Entry (0, 0) is below every rotation entry, so it marks a pass that has
  // landed none. The entry of the next landing steps over the diagonal at a
  // row end.
  always_ff @(posedge clk) begin
    if (start) begin
      land_row <= 5'd0;
      land_column <= 5'd0;
      {land_word, land_bank} <= {7'd0, 2'd1};
    end else if (rotation_land) begin
      land_row <= rotation_land_row;
      land_column <= rotation_land_column;
      if (rotation_land_column == 5'd24) begin
        {land_word, land_bank} <= (land_bank == 2'd0) ? {land_word, 2'd2}
                                                      : {land_word + 7'd1, land_bank - 2'd1};
      end else begin
        {land_word, land_bank} <= (land_bank == 2'd2) ? {land_word + 7'd1, 2'd0}
                                                      : {land_word, land_bank + 2'd1};
      end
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
