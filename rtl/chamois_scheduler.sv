// Adaptation scheduler: frame timer, adaptation commands, frame counter and overrun flags.
module chamois_scheduler
  import chamois_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_valid,    // receive sample at the pin register
  input  logic              chains_settled,  // every partition ready
  input  logic              bist_start,
  input  logic [CHAINS-1:0] chain_overrun,   // pulses
  input  logic [CHAINS-1:0] overrun_clear,

  // commands about the next sample, valid with sample_valid
  output logic              adapt_frame,
  output logic              adapt_update,
  output logic              adapt_flush,
  output logic              adapt_swap,

  // frame flags of this sample, valid with sample_valid
  output logic              sample_counted,
  output logic              sample_first,
  output logic              sample_last,

  output logic              running,
  output logic [31:0]       frame_count,
  output logic [CHAINS-1:0] overrun
);

  localparam int POSITION_BITS = $clog2(FRAME_SAMPLES);
  localparam int LAST_SAMPLE = FRAME_SAMPLES - 1;
  localparam int LAST_UPDATE_SAMPLE =
    FIRST_UPDATE_SAMPLE + (UPDATES_PER_FRAME - 1) * UPDATE_SPACING_SAMPLES;

  logic [POSITION_BITS-1:0] position;        // frame sample of the next sample
  logic                     starting;
  logic                     first_sample;
  logic                     last_sample;
  logic                     update_before;
  logic                     flush_before;
  logic                     swap_before;
  logic [16:0]              frame_low_next;
  logic [31:0]              frame_next;

  // FRAME POSITION
  // The first sample accepted once every partition is ready is frame sample 0.
  // It carries adapt_frame itself, so that a partition takes its new delays
  // and runs its factor clear before the first frame's updates.
  assign starting = !running && chains_settled;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      running <= 1'b0;
      position <= '0;
    end else if (sample_valid) begin
      if (running) begin
        position <= position + 1'b1;
      end else if (starting) begin
        running <= 1'b1;
        position <= POSITION_BITS'(1);
      end
    end
  end

  // The position moves only with a sample, so its decode is registered and
  // ready long before the next one.
  always_ff @(posedge clk) begin
    first_sample <= position == '0;
    last_sample <= position == POSITION_BITS'(LAST_SAMPLE);
    flush_before <= position == POSITION_BITS'(LAST_UPDATE_SAMPLE - 1);
    swap_before <= position == POSITION_BITS'(SWAP_SAMPLE - 1);
    update_before <= 1'b0;
    for (int u = 0; u < UPDATES_PER_FRAME; u++)
      if (position == POSITION_BITS'(FIRST_UPDATE_SAMPLE + u * UPDATE_SPACING_SAMPLES - 1))
        update_before <= 1'b1;
  end

  // COMMANDS
  // The flush goes out with the last update, which the partition orders ahead of it.
  assign adapt_frame = running ? last_sample : starting;
  assign adapt_update = running && update_before;
  assign adapt_flush = running && flush_before;
  assign adapt_swap = running && swap_before;

  assign sample_counted = running || starting;
  assign sample_first = running ? first_sample : 1'b1;
  assign sample_last = running && last_sample;

  // FRAME COUNTER
  // Frames start at least 512 samples apart, so the increment is prepared in
  // two steps ahead of time and the count only selects it.
  always_ff @(posedge clk) begin
    frame_low_next <= {1'b0, frame_count[15:0]} + 17'd1;
    frame_next <= {frame_count[31:16] + 16'(frame_low_next[16]), frame_low_next[15:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_count <= '0;
    else if (sample_valid && sample_counted && sample_first)
      frame_count <= frame_next;
  end

  // OVERRUN FLAGS
  // A new overrun wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      overrun <= '0;
    else
      overrun <= (overrun & ~overrun_clear) | chain_overrun;
  end

endmodule
