// Register slice of one chain.
module chamois_chain_registers
  import chamois_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register requests
  input  logic        cfg_req,
  input  logic        cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  cfg_addr,        // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // settings
  output logic [3:0]  forget,          // clamped to 3..8
  output logic [31:0] delta,
  output logic [47:0] delay_settings,  // D_p at [6p+5:6p], clamped to 2..60

  // status
  input  logic        clear_busy,
  input  logic        bist_busy,
  input  logic [5:0]  bist_done,
  input  logic [5:0]  bist_fail,
  input  logic [41:0] bist_fail_address,
  input  logic        overrun,
  input  logic [7:0]  updates_last_frame,
  input  logic [15:0] swap_count,

  // weight reads through the slot control
  output logic        weight_request,
  output logic [4:0]  weight_tap,
  input  logic        weight_grant,
  input  logic [45:0] weight
);

  localparam logic [5:0] OFFSET_CONFIG = 6'h00;
  localparam logic [5:0] OFFSET_DELTA = 6'h01;
  localparam logic [5:0] OFFSET_DELAY0 = 6'h02;
  localparam logic [5:0] OFFSET_DELAY1 = 6'h03;
  localparam logic [5:0] OFFSET_STATUS = 6'h04;
  localparam logic [5:0] OFFSET_BIST = 6'h05;
  localparam logic [5:0] OFFSET_BIST_ADDR = 6'h06;   // six words
  localparam logic [5:0] OFFSET_WEIGHT = 6'h10;      // 48 words
  localparam int OVERRUN_BIT = 3;

  logic [5:0]  word;
  logic        write;
  logic        read_weight;
  logic [3:0]  config_forget;
  logic [47:0] delay_fields;       // read as written
  logic        overrun_flag;
  logic        weight_imag;
  logic        weight_fetch;
  logic        weight_ready;
  logic [31:0] read_value;
  logic [2:0]  bist_macro;

  function automatic logic [5:0] clamp_delay(input logic [5:0] value);
    if (value < 6'(DELAY_MIN))
      return 6'(DELAY_MIN);
    if (value > 6'(DELAY_MAX))
      return 6'(DELAY_MAX);
    return value;
  endfunction

  assign word = cfg_addr[7:2];
  assign write = cfg_req && cfg_write;
  assign read_weight = cfg_req && !cfg_write && word >= OFFSET_WEIGHT;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_forget <= 4'(FORGET_DEFAULT);
      delta <= DELTA_DEFAULT;
      delay_fields <= {TRANSMITTERS{6'(DELAY_DEFAULT)}};
    end else if (write) begin
      if (word == OFFSET_CONFIG)
        config_forget <= cfg_wdata[3:0];
      if (word == OFFSET_DELTA)
        delta <= cfg_wdata;
      if (word == OFFSET_DELAY0)
        delay_fields[23:0] <= {cfg_wdata[29:24], cfg_wdata[21:16], cfg_wdata[13:8], cfg_wdata[5:0]};
      if (word == OFFSET_DELAY1)
        delay_fields[47:24] <= {cfg_wdata[29:24], cfg_wdata[21:16], cfg_wdata[13:8], cfg_wdata[5:0]};
    end
  end

  always_comb begin
    if (config_forget < 4'(FORGET_MIN))
      forget = 4'(FORGET_MIN);
    else if (config_forget > 4'(FORGET_MAX))
      forget = 4'(FORGET_MAX);
    else
      forget = config_forget;
  end

  for (genvar p = 0; p < TRANSMITTERS; p++) begin : g_delay
    assign delay_settings[6*p +: 6] = clamp_delay(delay_fields[6*p +: 6]);
  end

  // OVERRUN FLAG
  // The top clears it through its OVERRUN register, which arrives here as a
  // write of 1 to STATUS bit 3. A new overrun in the same cycle wins. The top
  // copies the flag from the overrun pulse and from the acknowledge of that
  // write, so the flag must change a cycle after the pulse and with the
  // acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      overrun_flag <= 1'b0;
    else if (overrun)
      overrun_flag <= 1'b1;
    else if (write && word == OFFSET_STATUS && cfg_wdata[OVERRUN_BIT])
      overrun_flag <= 1'b0;
  end

  // WEIGHT READS
  // The request waits for a cycle in which the weight memory is free. The
  // word reaches the MAC's weight register two cycles after the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_request <= 1'b0;
      weight_fetch <= 1'b0;
      weight_ready <= 1'b0;
    end else begin
      if (read_weight)
        weight_request <= 1'b1;
      else if (weight_grant)
        weight_request <= 1'b0;
      weight_fetch <= weight_grant;
      weight_ready <= weight_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (read_weight) begin
      weight_tap <= 5'(word[5:1] - 5'(OFFSET_WEIGHT >> 1));
      weight_imag <= word[0];
    end
  end

  // READ DATA
  assign bist_macro = 3'(word - OFFSET_BIST_ADDR);

  always_comb begin
    read_value = '0;
    case (word)
      OFFSET_CONFIG: read_value[3:0] = config_forget;
      OFFSET_DELTA: read_value = delta;
      OFFSET_DELAY0: read_value = {2'b0, delay_fields[23:18], 2'b0, delay_fields[17:12],
                                   2'b0, delay_fields[11:6], 2'b0, delay_fields[5:0]};
      OFFSET_DELAY1: read_value = {2'b0, delay_fields[47:42], 2'b0, delay_fields[41:36],
                                   2'b0, delay_fields[35:30], 2'b0, delay_fields[29:24]};
      OFFSET_STATUS: read_value = {swap_count, updates_last_frame, 4'b0, overrun_flag,
                                   &bist_done, bist_busy, clear_busy};
      OFFSET_BIST: read_value = {18'b0, bist_done, 2'b0, bist_fail};
      OFFSET_BIST_ADDR, OFFSET_BIST_ADDR + 6'd1, OFFSET_BIST_ADDR + 6'd2,
      OFFSET_BIST_ADDR + 6'd3, OFFSET_BIST_ADDR + 6'd4, OFFSET_BIST_ADDR + 6'd5:
        read_value[6:0] = bist_fail_address[7*bist_macro +: 7];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= (cfg_req && !read_weight) || weight_ready;
  end

  always_ff @(posedge clk) begin
    if (weight_ready)
      cfg_rdata <= weight_imag ? 32'(signed'(weight[22:0])) : 32'(signed'(weight[45:23]));
    else if (cfg_req)
      cfg_rdata <= read_value;
  end

endmodule
