// Receive side of the south strip: sample registers, commands to the partitions and the cancelled return.
module chamois_receive
  import chamois_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // sample pins
  input  logic                 rx_valid,
  input  logic [CHAINS*24-1:0] rx_data,
  output logic                 cancel_valid,
  output logic [CHAINS*24-1:0] cancel_data,

  // scheduler, commands valid with sample_valid
  output logic                 sample_valid,
  input  logic                 adapt_frame,
  input  logic                 adapt_update,
  input  logic                 adapt_flush,
  input  logic                 adapt_swap,
  input  logic [CHAINS-1:0]    adapt_enable,

  // partitions
  output logic [CHAINS-1:0]    chain_rst_n,
  output logic [CHAINS-1:0]    chain_rx_valid,
  output logic [CHAINS*24-1:0] chain_rx_data,
  output logic [CHAINS-1:0]    chain_adapt_enable,
  output logic [CHAINS-1:0]    chain_adapt_frame,
  output logic [CHAINS-1:0]    chain_adapt_update,
  output logic [CHAINS-1:0]    chain_adapt_flush,
  output logic [CHAINS-1:0]    chain_adapt_swap,
  input  logic [CHAINS-1:0]    chain_cancel_valid,
  input  logic [CHAINS*24-1:0] chain_cancel_data,

  // meter stream: receive and cancelled sample of each chain in turn
  output logic                 meter_valid,
  output logic [23:0]          meter_sample
);

  localparam int GROUPS = CHAINS / 2;
  localparam int HALF = CHAINS / 2;
  localparam int STREAM_SPACING = 3;     // counts between two groups' turns

  logic [CHAINS*24-1:0] rx_pins;
  logic [CHAINS*24-1:0] rx_delayed;

  // command tree: one register per half, then one per pair of partitions
  logic [1:0]           spine_valid;
  logic [3:0]           spine_command [2];
  logic [HALF-1:0]      spine_enable [2];
  logic [GROUPS-1:0]    group_rst_n;
  logic [GROUPS-1:0]    group_valid;
  logic [3:0]           group_command [GROUPS];
  logic [1:0]           group_enable [GROUPS];

  // meter stream, running west
  logic [3:0]           sweep [GROUPS];
  logic [GROUPS-1:0]    stream_valid;
  logic [23:0]          stream_sample [GROUPS];

  // PIN REGISTERS
  // The data take a second register while the valid crosses the strip.
  always_ff @(posedge clk) begin
    rx_pins <= rx_data;
    rx_delayed <= rx_pins;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= rx_valid;
  end

  // COMMAND TREE
  // Every partition sees rx_valid and its commands two cycles after the pin
  // register, with no net longer than half the strip. The copies are kept
  // apart in synthesis, because each drives its own part of the strip.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      spine_valid <= '0;
    else
      spine_valid <= {2{sample_valid}};
    for (int h = 0; h < 2; h++) begin
      spine_command[h] <= {adapt_frame, adapt_update, adapt_flush, adapt_swap};
      spine_enable[h] <= adapt_enable[HALF*h +: HALF];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    group_rst_n <= {GROUPS{rst_n}};
    if (!rst_n)
      group_valid <= '0;
    else
      for (int g = 0; g < GROUPS; g++)
        group_valid[g] <= spine_valid[g / 2];
    for (int g = 0; g < GROUPS; g++) begin
      group_command[g] <= spine_command[g / 2];
      group_enable[g] <= spine_enable[g / 2][2 * (g % 2) +: 2];
    end
  end

  // RECEIVE AND CANCELLED SAMPLES
  // The receive sample is held for the meter, loaded in step with the
  // partition's rx_valid. The cancelled sample is held at the pins.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    always_ff @(posedge clk) begin
      if (spine_valid[k / HALF])
        chain_rx_data[24*k +: 24] <= rx_delayed[24*k +: 24];
      if (chain_cancel_valid[k])
        cancel_data[24*k +: 24] <= chain_cancel_data[24*k +: 24];
    end

    assign chain_rst_n[k] = group_rst_n[k / 2];
    assign chain_rx_valid[k] = group_valid[k / 2];
    assign chain_adapt_enable[k] = group_enable[k / 2][k % 2];
    assign {chain_adapt_frame[k], chain_adapt_update[k], chain_adapt_flush[k], chain_adapt_swap[k]} =
      group_command[k / 2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cancel_valid <= 1'b0;
    else
      cancel_valid <= chain_cancel_valid[0];
  end

  // METER STREAM
  // Each pair of partitions puts its four samples on the stream in its own
  // turn, counted from its own cancel_valid, so that all sixteen reach the
  // west end on consecutive cycles in chain order.
  for (genvar g = 0; g < GROUPS; g++) begin : g_stream
    localparam logic [3:0] TURN = 4'(STREAM_SPACING * g + 1);

    logic        turn;
    logic [1:0]  slot;
    logic [23:0] own_sample;
    logic        upstream_valid;
    logic [23:0] upstream_sample;

    if (g == GROUPS - 1) begin : g_end
      assign upstream_valid = 1'b0;
      assign upstream_sample = '0;
    end else begin : g_link
      assign upstream_valid = stream_valid[g+1];
      assign upstream_sample = stream_sample[g+1];
    end

    assign turn = sweep[g] >= TURN && sweep[g] <= TURN + 4'd3;
    assign slot = 2'(sweep[g] - TURN);

    assign own_sample = slot[0] ? cancel_data[24*(2*g + slot[1]) +: 24]
                                : chain_rx_data[24*(2*g + slot[1]) +: 24];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sweep[g] <= '0;
        stream_valid[g] <= 1'b0;
      end else begin
        if (chain_cancel_valid[2*g])
          sweep[g] <= 4'd1;
        else if (sweep[g] == TURN + 4'd3)
          sweep[g] <= '0;
        else if (sweep[g] != '0)
          sweep[g] <= sweep[g] + 4'd1;
        stream_valid[g] <= turn || upstream_valid;
      end
      stream_sample[g] <= turn ? own_sample : upstream_sample;
    end
  end

  assign meter_valid = stream_valid[0];
  assign meter_sample = stream_sample[0];

endmodule
