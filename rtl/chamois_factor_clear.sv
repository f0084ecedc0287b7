// Factor clear: delta on the diagonal and zero elsewhere, one word of every bank per cycle.
module chamois_factor_clear import chamois_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       hold,                  // passes still in flight
  output logic       busy,
  output logic       write,
  output logic [6:0] word,
  output logic [2:0] diagonal               // bank whose entry at word is a diagonal
);

  localparam int LAST_WORD = (TAPS * COLUMNS - TAPS * (TAPS - 1) / 2) / FACTOR_BANKS - 1;

  logic       pending;
  logic [4:0] row;
  logic [1:0] diagonal_bank;
  logic [6:0] diagonal_word;
  logic       hit;

  chamois_diagonal next_diagonal (
    .row  (row),
    .bank (diagonal_bank),
    .word (diagonal_word)
  );

  assign hit = write && word == diagonal_word;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write <= 1'b0;
    end else begin
      if (request) begin
        pending <= 1'b1;
      end else if (!write && !hold) begin
        pending <= 1'b0;
      end

      if (!write && pending && !hold) begin
        write <= 1'b1;
      end else if (write && word == 7'(LAST_WORD)) begin
        write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write) begin
      word <= 7'd0;
      row <= 5'd0;
    end else begin
      word <= word + 7'd1;
      if (hit) begin
        row <= row + 5'd1;
      end
    end
  end

  assign busy = pending || write;

  always_comb begin
    for (int bank = 0; bank < FACTOR_BANKS; bank++) begin
      diagonal[bank] = hit && diagonal_bank == 2'(bank);
    end
  end

endmodule
