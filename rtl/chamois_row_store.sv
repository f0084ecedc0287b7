// Row of a pass in flight: the 24 regressor entries and d.
module chamois_row_store import chamois_pkg::*; (
  input  logic                        clk,
  input  logic                        load,
  input  logic [COLUMNS*FACTOR_BITS-1:0] load_data,
  input  logic                        write,
  input  logic [4:0]                  write_column,
  input  logic [FACTOR_BITS-1:0]      write_data,
  input  logic [4:0]                  read_column,
  output logic [FACTOR_BITS-1:0]      read_data
);

  logic [FACTOR_BITS-1:0] entry [COLUMNS];

  // STORAGE
  // A row is loaded only into a free slot, so a load never meets a write.
  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (write && write_column == 5'(column)) begin
        entry[column] <= write_data;
      end else if (load) begin
        entry[column] <= load_data[column*FACTOR_BITS +: FACTOR_BITS];
      end
    end
  end

  // READ
  assign read_data = entry[read_column];

endmodule
