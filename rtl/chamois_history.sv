// Transmit staging, history memory port and the per-tap history reader.
module chamois_history
  import chamois_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // transmit beats
  input  logic [23:0]  txb_data,
  input  logic [2:0]   txb_index,
  input  logic         txb_valid,

  // requests from the slot control, one cycle ahead of the access
  input  logic         slot_start,
  input  logic         read_next,
  input  logic         write_next,
  input  logic         clear_next,
  input  logic [5:0]   clear_address,
  input  logic         kill,
  input  logic [47:0]  delays,          // D_p at [6p+5:6p], clamped

  // memory port
  output logic         history_ce,
  output logic         history_we,
  output logic [5:0]   history_addr,
  output logic [191:0] history_wdata,
  input  logic [191:0] history_rdata,

  // sample stream, one tap per cycle
  output logic [23:0]  sample,
  output logic [4:0]   sample_tap,
  output logic         sample_valid
);

  logic [191:0] staging;
  logic         clearing;
  logic [5:0]   write_pointer;      // word of the slot's own sample

  logic [2:0]   transmitter;
  logic [1:0]   offset;
  logic [4:0]   tap;
  logic [5:0]   read_address;

  logic         read_valid;
  logic [2:0]   read_transmitter;
  logic [4:0]   read_tap;
  logic         data_valid;
  logic [2:0]   data_transmitter;
  logic [4:0]   data_tap;
  logic         word_valid;
  logic [2:0]   word_transmitter;
  logic [4:0]   word_tap;
  logic [191:0] word;

  // TRANSMIT STAGING
  // A beat lands in its transmitter's lane. The slot writes the staged word
  // before the first beat of the following sample can arrive.
  always_ff @(posedge clk) begin
    for (int p = 0; p < TRANSMITTERS; p++) begin
      if (txb_valid && txb_index == 3'(p))
        staging[24*p +: 24] <= txb_data;
    end
  end

  // READ ADDRESS
  // Tap t = 3p + k of the next sample reads word (n + 1 - D_p - k) mod 64.
  assign read_address = write_pointer + 6'd1 - delays[6*transmitter +: 6] - 6'(offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      transmitter <= '0;
      offset <= '0;
      tap <= '0;
    end else if (slot_start) begin
      write_pointer <= write_pointer + 6'd1;
      transmitter <= '0;
      offset <= '0;
      tap <= '0;
    end else if (read_next) begin
      tap <= tap + 5'd1;
      if (offset == 2'(TAPS_PER_TRANSMITTER - 1)) begin
        offset <= '0;
        transmitter <= transmitter + 3'd1;
      end else begin
        offset <= offset + 2'd1;
      end
    end
  end

  // MEMORY PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_ce <= 1'b0;
      history_we <= 1'b0;
      clearing <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      history_ce <= read_next || write_next || clear_next;
      history_we <= write_next || clear_next;
      clearing <= clear_next;
      read_valid <= read_next && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_next)
      history_addr <= clear_address;
    else if (write_next)
      history_addr <= write_pointer;
    else
      history_addr <= read_address;
    read_transmitter <= transmitter;
    read_tap <= tap;
  end

  assign history_wdata = clearing ? '0 : staging;

  // READ DATA
  // The macro output is registered as it is, and the lane is selected in the
  // following stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      data_valid <= read_valid && !kill;
      word_valid <= data_valid && !kill;
      sample_valid <= word_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    data_transmitter <= read_transmitter;
    data_tap <= read_tap;
    word <= history_rdata;
    word_transmitter <= data_transmitter;
    word_tap <= data_tap;
    sample <= word[24*word_transmitter +: 24];
    sample_tap <= word_tap;
  end

endmodule
