// Storage of a pass in flight: pivot, queue of the other elements, directions and new diagonal.
module chamois_row_store import chamois_pkg::*; #(
  parameter int QUEUE = TAPS,
  parameter int DIRECTION_BITS = 2 * LINEAR_DIGITS + 5
) (
  input  logic                      clk,

  input  logic                      keep,             // low while a row is loaded
  input  logic [COLUMNS*24-1:0]     load_samples,     // {re, im} of x_0 to x_23 and d

  input  logic [FACTOR_BITS-1:0]    write_data_n,
  input  logic                      pivot_write,
  input  logic                      pivot_hold,
  input  logic [QUEUE-1:0]          queue_write,
  input  logic [QUEUE-1:0]          queue_hold,

  input  logic [DIRECTION_BITS-1:0] direction_n,
  input  logic [1:0]                direction_write,
  input  logic [1:0]                direction_hold,

  input  logic [ENTRY_BITS-1:0]     diagonal_n,
  input  logic                      diagonal_write,
  input  logic                      diagonal_hold,

  input  logic [QUEUE-1:0]          queue_select,     // one-hot, zero when not read
  input  logic [1:0]                direction_select,
  output logic [FACTOR_BITS-1:0]    pivot_n,
  output logic [FACTOR_BITS-1:0]    queue_n,
  output logic [DIRECTION_BITS-1:0] direction_read_n,
  output logic [ENTRY_BITS-1:0]     diagonal_read_n
);

  // Every bit is one and-or-invert gate: the selects arrive as separate nets
  // and the data arrives inverted, so that the flop's inverted output closes
  // the hold loop. A bit whose selects are all low becomes one, which only
  // happens where its value is a don't-care. The sample bits have a third
  // term, which loads them while keep is low.
  function automatic logic [FACTOR_BITS-1:0] element_next(input logic write,
                                                          input logic hold,
                                                          input logic [23:0] samples,
                                                          input logic [FACTOR_BITS-1:0] value);
    logic [FACTOR_BITS-1:0] loaded_n;
    loaded_n = '0;
    for (int half = 0; half < 2; half++) begin
      loaded_n[half*32 + 13 +: 12] = ~({12{keep}} | samples[half*12 +: 12]);
    end
    element_next = ~(loaded_n | ({FACTOR_BITS{write}} & write_data_n) | ({FACTOR_BITS{hold}} & ~value));
  endfunction

  function automatic logic [DIRECTION_BITS-1:0] direction_next(input logic write,
                                                               input logic hold,
                                                               input logic [DIRECTION_BITS-1:0] value);
    direction_next = ~(({DIRECTION_BITS{write}} & direction_n) | ({DIRECTION_BITS{hold}} & ~value));
  endfunction

  function automatic logic [ENTRY_BITS-1:0] diagonal_next(input logic write,
                                                          input logic hold,
                                                          input logic [ENTRY_BITS-1:0] value);
    diagonal_next = ~(({ENTRY_BITS{write}} & diagonal_n) | ({ENTRY_BITS{hold}} & ~value));
  endfunction

  // STORAGE
  // Only the sample bits are loaded. The operand stage extends an element of
  // row 0 to entry format, so the other bits of a loaded element are unused.
  logic [FACTOR_BITS-1:0]    pivot;
  logic [FACTOR_BITS-1:0]    queue [QUEUE];
  logic [DIRECTION_BITS-1:0] direction [2];
  logic [ENTRY_BITS-1:0]     diagonal;           // new R_ii until its write

  always_ff @(posedge clk) begin
    pivot <= element_next(pivot_write, pivot_hold, load_samples[23:0], pivot);
    for (int entry = 0; entry < QUEUE; entry++) begin
      queue[entry] <= element_next(queue_write[entry], queue_hold[entry],
                                   load_samples[(entry + 1)*24 +: 24], queue[entry]);
    end
    for (int word = 0; word < 2; word++) begin
      direction[word] <= direction_next(direction_write[word], direction_hold[word], direction[word]);
    end
    diagonal <= diagonal_next(diagonal_write, diagonal_hold, diagonal);
  end

  // READ
  always_comb begin
    queue_n = '0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      queue_n |= queue_select[entry] ? ~queue[entry] : '0;
    end
    direction_read_n = '0;
    for (int word = 0; word < 2; word++) begin
      direction_read_n |= direction_select[word] ? ~direction[word] : '0;
    end
  end

  assign pivot_n = ~pivot;
  assign diagonal_read_n = ~diagonal;

endmodule
