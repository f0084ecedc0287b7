// Transmit broadcast: every partition receives the eight transmit samples as eight beats.
module chamois_broadcast
  import chamois_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // sample pins
  input  logic                 tx_valid,
  input  logic [CHAINS*24-1:0] tx_data,

  // partitions
  output logic [CHAINS-1:0]    txb_valid,
  output logic [CHAINS*3-1:0]  txb_index,
  output logic [CHAINS*24-1:0] txb_data
);

  localparam int GROUPS = CHAINS / 2;
  localparam int HALF = CHAINS / 2;

  logic [CHAINS*24-1:0] tx_pins;
  logic [CHAINS*24-1:0] tx_delayed;
  logic [CHAINS*24-1:0] tx_shift;
  logic [CHAINS*24-1:0] tx_next;
  logic                 pin_valid;
  logic [1:0]           load;              // one per half of the strip
  logic                 beat_valid;
  logic [2:0]           beat_index;

  logic [GROUPS-1:0]    bus_valid;
  logic [2:0]           bus_index [GROUPS];
  logic [23:0]          bus_data [GROUPS];

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    tx_pins <= tx_data;
    tx_delayed <= tx_pins;
  end

  // The load copies are kept apart in synthesis, one for each half of the strip.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      load <= '0;
    end else begin
      pin_valid <= tx_valid;
      load <= {2{pin_valid}};
    end
  end

  // WEST SHIFT
  // The eight samples are loaded where their pins are and shifted west by one
  // transmitter per cycle, so transmitter p reaches the west end p cycles
  // after the load. The east end takes its own pins every cycle, because what
  // it holds after the load is never used.
  assign tx_next = {tx_delayed[24*(CHAINS-1) +: 24], tx_shift[CHAINS*24-1:24]};

  for (genvar k = 0; k < CHAINS; k++) begin : g_shift
    always_ff @(posedge clk)
      tx_shift[24*k +: 24] <= load[k / HALF] ? tx_delayed[24*k +: 24] : tx_next[24*k +: 24];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
    end else if (load[0]) begin
      beat_valid <= 1'b1;
      beat_index <= '0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 3'd1;
      if (beat_index == 3'(TRANSMITTERS - 1))
        beat_valid <= 1'b0;
    end
  end

  // EAST BUS
  // The beats run east with one register under each pair of partitions.
  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_valid <= '0;
    else
      bus_valid <= {bus_valid[GROUPS-2:0], beat_valid};
    bus_index[0] <= beat_index;
    bus_data[0] <= tx_shift[23:0];
    for (int g = 1; g < GROUPS; g++) begin
      bus_index[g] <= bus_index[g-1];
      bus_data[g] <= bus_data[g-1];
    end
  end

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    assign txb_valid[k] = bus_valid[k / 2];
    assign txb_index[3*k +: 3] = bus_index[k / 2];
    assign txb_data[24*k +: 24] = bus_data[k / 2];
  end

endmodule
