// Partition stand-in for the top test: fixed latencies, a register file and checks on its inputs.
module chamois_chain (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_enable,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [23:0] txb_data,
  input  logic [2:0]  txb_index,
  input  logic        txb_valid,
  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  output logic [23:0] cancel_data,
  output logic        cancel_valid,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        adapt_enable,
  input  logic        adapt_frame,
  input  logic        adapt_update,
  input  logic        adapt_flush,
  input  logic        adapt_swap,
  output logic        adapt_ready,
  output logic        adapt_overrun,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_pass
);

  int ID;                               // from the instance name, u_chain0 to u_chain7
  localparam int CLEAR_CYCLES = 100;
  localparam int BIST_CYCLES = 300;
  localparam int WRITE_CYCLE = 14;      // the real partition stores its beats at slot cycle 14

  int errors = 0;
  int clear_count = 0;
  int bist_count = 0;
  logic [191:0] staging;
  logic [191:0] history;
  logic [7:0] beats;
  int slot_cycle = -1;
  int since_rx = 1000;
  int write_count = 0;
  logic overrun_flag;
  logic [15:0] swaps;
  logic [31:0] registers [64];
  int cfg_wait = -1;
  logic cfg_pending_write;
  logic [5:0] cfg_pending_word;
  logic [31:0] cfg_pending_data;

  string path;

  initial begin
    path = $sformatf("%m");
    ID = path[path.len() - 1] - "0";
  end

  assign scan_out = '0;
  assign adapt_ready = clear_count == 0 && bist_count == 0;
  assign bist_busy = bist_count != 0;

  function automatic logic [23:0] subtract(input logic [23:0] a, input logic [23:0] b);
    return {12'(a[23:12] - b[23:12]), 12'(a[11:0] - b[11:0])};
  endfunction

  // CLEAR AND BIST
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= CLEAR_CYCLES + 10 * ID;
      bist_count <= 0;
      bist_pass <= 1'b0;
    end else if (bist_start && bist_count == 0) begin
      bist_count <= BIST_CYCLES;
      clear_count <= CLEAR_CYCLES;
      bist_pass <= 1'b0;
    end else if (bist_count != 0) begin
      bist_count <= bist_count - 1;
      if (bist_count == 1)
        bist_pass <= !registers[0][5];
    end else if (clear_count != 0) begin
      clear_count <= clear_count - 1;
    end
  end

  // BEATS
  // All eight beats of a sample must arrive within 12 cycles of its rx_valid,
  // and before the slot stores them.
  always @(posedge clk) begin
    since_rx <= rx_valid ? 1 : since_rx + 1;
    if (rst_n && txb_valid) begin
      staging[24*txb_index +: 24] <= txb_data;
      if (since_rx > 12) begin
        errors <= errors + 1;
        $display("ERROR chain %0d: beat %0d arrives %0d cycles after rx_valid", ID, txb_index, since_rx);
      end
      beats <= beats | (8'h01 << txb_index);
    end
    if (!rst_n) begin
      beats <= '0;
      slot_cycle <= -1;
      history <= '0;
    end else if (rx_valid) begin
      slot_cycle <= 1;
    end else if (slot_cycle > 0) begin
      slot_cycle <= slot_cycle + 1;
      if (slot_cycle == WRITE_CYCLE) begin
        if (beats != 8'hFF) begin
          errors <= errors + 1;
          $display("ERROR chain %0d: beats %b at the history write", ID, beats);
        end
        history <= staging;
        beats <= '0;
        write_count <= write_count + 1;
        slot_cycle <= -1;
      end
    end
  end

  // CANCELLATION
  // The replica stand-in is the previous sample of this chain's own transmitter.
  always @(posedge clk) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= rx_valid;
      if (rx_valid)
        cancel_data <= adapt_ready ? subtract(rx_data, history[24*ID +: 24]) : rx_data;
    end
  end

  // ADAPTATION
  always @(posedge clk) begin
    adapt_overrun <= 1'b0;
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      swaps <= '0;
    end else begin
      if (rx_valid && adapt_ready && adapt_enable && adapt_swap) begin
        swaps <= swaps + 16'd1;
        if (registers[0][4]) begin
          adapt_overrun <= 1'b1;
          overrun_flag <= 1'b1;
        end
      end
      if (cfg_wait == 0 && cfg_pending_write && cfg_pending_word == 6'h04 && cfg_pending_data[3])
        overrun_flag <= 1'b0;
    end
  end

  // REGISTERS
  always @(posedge clk) begin
    cfg_ack <= 1'b0;
    if (!rst_n) begin
      cfg_wait <= -1;
      for (int w = 0; w < 64; w++)
        registers[w] <= '0;
    end else begin
      if (cfg_req) begin
        if (cfg_wait >= 0) begin
          errors <= errors + 1;
          $display("ERROR chain %0d: cfg_req while busy", ID);
        end
        cfg_wait <= (cfg_addr >= 8'h80 ? 120 : cfg_addr >= 8'h40 ? 30 : 3) + ID;
        cfg_pending_write <= cfg_write;
        cfg_pending_word <= cfg_addr[7:2];
        cfg_pending_data <= cfg_wdata;
      end else if (cfg_wait > 0) begin
        cfg_wait <= cfg_wait - 1;
      end else if (cfg_wait == 0) begin
        cfg_wait <= -1;
        cfg_ack <= 1'b1;
        if (cfg_pending_word == 6'h04)
          cfg_rdata <= {swaps, 8'h00, 4'h0, overrun_flag, 1'b0, bist_busy, clear_count != 0};
        else
          cfg_rdata <= registers[cfg_pending_word];
        if (cfg_pending_write && cfg_pending_word != 6'h04)
          registers[cfg_pending_word] <= cfg_pending_data;
      end
    end
  end

endmodule
