// One pass in flight: its row store, directions and issue and landing counters.
module chamois_pass_slot import chamois_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic                     start_flush,
  input  logic [4:0]               start_row,
  input  logic [3:0]               start_forget,
  input  logic [TAPS*24-1:0]       regressor,
  input  logic [23:0]              desired,

  input  logic                     boundary_issue,
  input  logic                     rotation_issue,

  input  logic                     boundary_land,
  input  logic                     boundary_written,
  input  logic                     boundary_land_parity,
  input  rotation_t                boundary_land_rotation,
  input  logic                     rotation_land,
  input  logic [4:0]               rotation_land_row,
  input  logic [4:0]               rotation_land_column,
  input  logic [FACTOR_BITS-1:0]   rotation_land_x,

  input  logic [4:0]               read_column,
  input  logic                     read_parity,
  output logic [FACTOR_BITS-1:0]   read_x,
  output rotation_t                read_rotation,

  output logic                     busy,
  output logic                     flush,
  output logic [3:0]               forget,
  output logic                     done,

  output logic                     boundary_ready,
  output logic [4:0]               boundary_row,
  output logic [1:0]               boundary_bank,
  output logic [6:0]               boundary_word,
  output logic [4:0]               boundary_landed,

  output logic                     rotation_ready,
  output logic [4:0]               rotation_tag_row,
  output logic [4:0]               rotation_tag_column,
  output logic [1:0]               rotation_bank,
  output logic [6:0]               rotation_word,
  output logic [1:0]               land_bank,
  output logic [6:0]               land_word
);

  logic [4:0] x_ready_rows;                 // rows whose x_i the boundary may read
  logic [4:0] x_timer;
  logic [4:0] direction_ready_rows;         // rows whose directions the rotations may read
  logic [4:0] direction_timer;
  logic [4:0] in_flight;                    // rotations issued and not landed

  // Two direction words suffice because row i+2's boundary needs a rotation
  // of row i+1, which issues only after the last rotation of row i.
  rotation_t direction [2];

  logic [4:0] first_row;
  logic [4:0] rotation_row;
  logic [4:0] rotation_column;
  logic       last_issue;
  logic       flush_release;
  logic [4:0] diagonal_row;
  logic [1:0] diagonal_bank;
  logic [6:0] diagonal_word;
  logic       first_of_row;
  logic       row_end;
  logic       land_row_end;

  // NEXT ADDRESS IN LINEAR ORDER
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

  // DIAGONAL ADDRESS
  assign diagonal_row = start ? start_row : boundary_row + 5'd1;

  chamois_diagonal diagonal (
    .row  (diagonal_row),
    .bank (diagonal_bank),
    .word (diagonal_word)
  );

  // PASS STATE
  // An update pass ends when its last write has landed. A flush pass frees
  // the slot as soon as its last elimination has read its operands; that
  // elimination carries the pass row in its tag, with column 31, to address
  // the weight.
  assign last_issue = rotation_issue && rotation_row == 5'd23;
  assign done = rotation_land && rotation_land_row == 5'd23 && rotation_land_column == 5'd24;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_release <= 1'b0;
    end else begin
      flush_release <= last_issue && flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (flush_release || done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      flush <= start_flush;
      forget <= start_forget;
      first_row <= start_row;
    end
  end

  // BOUNDARY ISSUE
  always_ff @(posedge clk) begin
    if (start) begin
      boundary_row <= start_row;
      boundary_bank <= diagonal_bank;
      boundary_word <= diagonal_word;
    end else if (boundary_issue) begin
      boundary_row <= boundary_row + 5'd1;
      boundary_bank <= diagonal_bank;
      boundary_word <= diagonal_word;
    end
  end

  // The timers mark a row ready two cycles before its data leaves the other
  // unit, so that the operand stage meets it on the bypass.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      direction_timer <= 5'd0;
    end else if (boundary_issue) begin
      direction_timer <= 5'(BOUNDARY_LATENCY - 2);
    end else if (direction_timer != 5'd0) begin
      direction_timer <= direction_timer - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      direction_ready_rows <= start_row;
    end else if (direction_timer == 5'd1) begin
      direction_ready_rows <= direction_ready_rows + 5'd1;
    end
  end

  assign boundary_ready = busy && boundary_row != x_ready_rows;

  // ROTATION ISSUE
  assign first_of_row = rotation_column == rotation_row + 5'd1;
  assign row_end = rotation_column == 5'd24;
  assign rotation_tag_row = (flush && rotation_row == 5'd23) ? first_row : rotation_row;
  assign rotation_tag_column = (flush && rotation_row == 5'd23) ? 5'd31 : rotation_column;

  always_ff @(posedge clk) begin
    if (start) begin
      rotation_row <= start_row;
      rotation_column <= start_row + 5'd1;
      {rotation_word, rotation_bank} <= advance({diagonal_word, diagonal_bank}, 1'b0);
    end else if (rotation_issue) begin
      if (row_end) begin
        rotation_row <= rotation_row + 5'd1;
        rotation_column <= rotation_row + 5'd2;
      end else begin
        rotation_column <= rotation_column + 5'd1;
      end
      {rotation_word, rotation_bank} <= advance({rotation_word, rotation_bank}, row_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      x_timer <= 5'd0;
    end else if (rotation_issue && first_of_row && rotation_row != 5'd23) begin
      x_timer <= 5'(ROTATION_LATENCY - 2);
    end else if (x_timer != 5'd0) begin
      x_timer <= x_timer - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x_ready_rows <= start_row + 5'd1;
    end else if (x_timer == 5'd1) begin
      x_ready_rows <= x_ready_rows + 5'd1;
    end
  end

  // Rotation (i, j) needs x_j from (i-1, j), which is 24-i issues back in
  // the pass, so at most 23-i rotations may still be in flight.
  assign rotation_ready = busy && rotation_row != direction_ready_rows
                       && 6'(in_flight) + 6'(rotation_row) <= 6'd23;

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
  assign land_row_end = rotation_land_column == 5'd24;

  always_ff @(posedge clk) begin
    if (start) begin
      {land_word, land_bank} <= advance({diagonal_word, diagonal_bank}, 1'b0);
    end else if (rotation_land) begin
      {land_word, land_bank} <= advance({land_word, land_bank}, land_row_end);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      boundary_landed <= start_row;
    end else if (boundary_written) begin
      boundary_landed <= boundary_landed + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary_land) begin
      direction[boundary_land_parity] <= boundary_land_rotation;
    end
  end

  assign read_rotation = direction[read_parity];

  // ROW STORE
  logic [COLUMNS*FACTOR_BITS-1:0] load_data;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      load_data[tap*FACTOR_BITS +: FACTOR_BITS] = start_flush
          ? {(tap == int'(start_row)) ? 32'h0100_0000 : 32'h0, 32'h0}
          : {{7{regressor[tap*24+23]}}, regressor[tap*24+12 +: 12], 13'h0,
             {7{regressor[tap*24+11]}}, regressor[tap*24 +: 12], 13'h0};
    end
    load_data[TAPS*FACTOR_BITS +: FACTOR_BITS] = start_flush
        ? 64'h0
        : {{7{desired[23]}}, desired[23:12], 13'h0, {7{desired[11]}}, desired[11:0], 13'h0};
  end

  chamois_row_store row_store (
    .clk          (clk),
    .load         (start),
    .load_data    (load_data),
    .write        (rotation_land),
    .write_column (rotation_land_column),
    .write_data   (rotation_land_x),
    .read_column  (read_column),
    .read_data    (read_x)
  );

endmodule
