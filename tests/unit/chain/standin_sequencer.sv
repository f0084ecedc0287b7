// Sequencer stand-in: factor clear timing, flush of bench-given weights, swap and counters.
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
  localparam int CLEAR_CYCLES = 110;
  localparam int WRITE_SPACING = 5;

  logic [45:0] flush_weights [TAPS];
  string weight_file;
  int clear_count;
  int flush_count;
  bit flushing;
  bit flush_done;
  int updates;

  assign factor_clear_busy = clear_count != 0;

  // Factor clear writes delta * I in bank order so the wiring of the factor
  // memories is exercised.
  always_ff @(posedge clk) begin
    fb_wen <= '0;
    fb_ren <= '0;
    if (!rst_n) begin
      clear_count <= 0;
    end else if (factor_clear) begin
      clear_count <= CLEAR_CYCLES;
    end else if (clear_count != 0) begin
      clear_count <= clear_count - 1;
      if (clear_count <= 108) begin
        fb_wen <= 3'b111;
        for (int b = 0; b < 3; b++) begin
          fb_waddr[7*b +: 7] <= 7'(108 - clear_count);
          fb_wdata[64*b +: 64] <= {delta, 32'(b)};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    wt_wen <= 1'b0;
    overrun <= 1'b0;
    if (!rst_n) begin
      active_bank <= 1'b0;
      flushing <= 1'b0;
      flush_done <= 1'b0;
      swap_count <= '0;
      updates <= 0;
      updates_last_frame <= '0;
      flush_count <= 0;
    end else begin
      if (factor_clear) begin
        flushing <= 1'b0;
        flush_done <= 1'b0;
      end else if (flush_start) begin
        flushing <= 1'b1;
        flush_done <= 1'b0;
        flush_count <= 0;
      end else if (flushing) begin
        flush_count <= flush_count + 1;
        if (flush_count % WRITE_SPACING == WRITE_SPACING - 1) begin
          wt_wen <= 1'b1;
          wt_addr <= 5'(flush_count / WRITE_SPACING);
          wt_wdata <= flush_weights[flush_count / WRITE_SPACING];
          if (flush_count / WRITE_SPACING == TAPS - 1) begin
            flushing <= 1'b0;
            flush_done <= 1'b1;
          end
        end
      end
      if (swap) begin
        if (flush_done) begin
          active_bank <= !active_bank;
          swap_count <= swap_count + 16'd1;
          flush_done <= 1'b0;
        end else begin
          overrun <= 1'b1;
        end
      end
      if (frame_edge) begin
        updates_last_frame <= 8'(updates);
        updates <= update_start ? 1 : 0;
      end else if (update_start) begin
        updates <= updates + 1;
      end
    end
  end

  // Each flush loads the weights that the bench has written for it.
  always @(posedge clk) begin
    if (flush_start && $value$plusargs("weights=%s", weight_file))
      $readmemh(weight_file, flush_weights);
  end

  // the factor read port idles
  assign fb_raddr = '0;
endmodule
