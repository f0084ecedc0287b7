`timescale 1ns/1ps

// Four-state check of the top level after reset: every output and the partitions' handshake outputs known.
module chamois_fourstate_tb;

  localparam real CLK_PERIOD_NS = 1.0172;
  localparam real REG_PERIOD_NS = 8.138;
  localparam int CORE_RESET_CYCLES = 24;        // at least 16
  localparam int REGISTER_RESET_CYCLES = 6;     // at least 4
  localparam int CHECK_CYCLES = 400;            // past the full clear of 128 cycles
  localparam int SETTLE_CYCLES = 0;             // control outputs known from the first cycle after reset

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tx_valid = 1'b0;
  logic rx_valid = 1'b0;
  logic [191:0] tx_data = '0;
  logic [191:0] rx_data = '0;
  logic cancel_valid;
  logic [191:0] cancel_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_enable = 1'b0;
  logic [3:0] shift_clk = '0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  chamois dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tx_valid(tx_valid),
    .rx_valid(rx_valid),
    .cancel_valid(cancel_valid),
    .tx_data(tx_data),
    .rx_data(rx_data),
    .cancel_data(cancel_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_enable(scan_enable),
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PARTITION OUTPUTS
  wire [7:0] adapt_ready = {dut.u_chain7.adapt_ready, dut.u_chain6.adapt_ready, dut.u_chain5.adapt_ready,
                            dut.u_chain4.adapt_ready, dut.u_chain3.adapt_ready, dut.u_chain2.adapt_ready,
                            dut.u_chain1.adapt_ready, dut.u_chain0.adapt_ready};
  wire [7:0] bist_busy = {dut.u_chain7.bist_busy, dut.u_chain6.bist_busy, dut.u_chain5.bist_busy,
                          dut.u_chain4.bist_busy, dut.u_chain3.bist_busy, dut.u_chain2.bist_busy,
                          dut.u_chain1.bist_busy, dut.u_chain0.bist_busy};
  wire [7:0] cfg_ack = {dut.u_chain7.cfg_ack, dut.u_chain6.cfg_ack, dut.u_chain5.cfg_ack,
                        dut.u_chain4.cfg_ack, dut.u_chain3.cfg_ack, dut.u_chain2.cfg_ack,
                        dut.u_chain1.cfg_ack, dut.u_chain0.cfg_ack};
  wire [7:0] chain_cancel_valid = {dut.u_chain7.cancel_valid, dut.u_chain6.cancel_valid, dut.u_chain5.cancel_valid,
                                   dut.u_chain4.cancel_valid, dut.u_chain3.cancel_valid, dut.u_chain2.cancel_valid,
                                   dut.u_chain1.cancel_valid, dut.u_chain0.cancel_valid};
  wire [7:0] adapt_overrun = {dut.u_chain7.adapt_overrun, dut.u_chain6.adapt_overrun, dut.u_chain5.adapt_overrun,
                              dut.u_chain4.adapt_overrun, dut.u_chain3.adapt_overrun, dut.u_chain2.adapt_overrun,
                              dut.u_chain1.adapt_overrun, dut.u_chain0.adapt_overrun};
  wire [7:0] bist_pass = {dut.u_chain7.bist_pass, dut.u_chain6.bist_pass, dut.u_chain5.bist_pass,
                          dut.u_chain4.bist_pass, dut.u_chain3.bist_pass, dut.u_chain2.bist_pass,
                          dut.u_chain1.bist_pass, dut.u_chain0.bist_pass};

  // CLOCKS
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // CHECK
  int failures = 0;

  task automatic known(input string name, input logic [191:0] value, input int width, input int cycle);
    logic [191:0] mask;
    mask = width == 192 ? '1 : (192'(1) << width) - 1;
    if ($isunknown(value & mask)) begin
      if (failures < 20)
        $display("FOURSTATE FAIL %s = %h, %0d clk cycles after reset", name, value & mask, cycle);
      failures++;
    end
  endtask

  // STIMULUS
  // Two samples during the full clear, which passes them through, and a
  // read of ID, so that the data outputs are checked while they are valid.
  bit sample_seen = 1'b0;
  always @(posedge clk)
    if (cancel_valid === 1'b1)
      sample_seen <= 1'b1;

  task automatic send_sample(input logic [191:0] value);
    @(negedge clk);
    tx_valid = 1'b1;
    rx_valid = 1'b1;
    tx_data = ~value;
    rx_data = value;
    @(negedge clk);
    tx_valid = 1'b0;
    rx_valid = 1'b0;
  endtask

  task automatic read_id();
    @(negedge reg_clk);
    reg_addr = 12'h000;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    if (reg_rdata !== 32'h4348_4D53) begin
      $display("FOURSTATE FAIL ID reads %h", reg_rdata);
      failures++;
    end
    reg_req = 1'b0;
  endtask

  // CHECK
  // Control outputs must be known from SETTLE_CYCLES after the resets end,
  // and so must scan_out, because every chain ends on a reset flop.
  // cancel_data is checked from the first cancel_valid, since it holds the
  // last sample, and reg_rdata while reg_ack is high.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    fork
      begin
        repeat (40) @(negedge clk);
        send_sample({8{24'h5A3C96}});
        repeat (40) @(negedge clk);
        send_sample({8{24'hA5C369}});
      end
      read_id();
    join_none
    @(negedge clk);
    repeat (SETTLE_CYCLES) @(negedge clk);
    for (int cycle = SETTLE_CYCLES; cycle < CHECK_CYCLES; cycle++) begin
      known("cancel_valid", 192'(cancel_valid), 1, cycle);
      known("reg_ack", 192'(reg_ack), 1, cycle);
      known("scan_out", 192'(scan_out), 34, cycle);
      known("chain cancel_valid", 192'(chain_cancel_valid), 8, cycle);
      known("cfg_ack", 192'(cfg_ack), 8, cycle);
      known("adapt_ready", 192'(adapt_ready), 8, cycle);
      known("adapt_overrun", 192'(adapt_overrun), 8, cycle);
      known("bist_busy", 192'(bist_busy), 8, cycle);
      known("bist_pass", 192'(bist_pass), 8, cycle);
      if (sample_seen)
        known("cancel_data", cancel_data, 192, cycle);
      if (reg_ack === 1'b1)
        known("reg_rdata", 192'(reg_rdata), 32, cycle);
      @(negedge clk);
    end
    if (adapt_ready !== 8'hFF)
      $display("FOURSTATE FAIL adapt_ready = %b: the full clear has not ended", adapt_ready);
    if (!sample_seen)
      $display("FOURSTATE FAIL no cancelled sample came out");
    if (failures == 0 && adapt_ready === 8'hFF && sample_seen)
      $display("FOURSTATE PASS control outputs known for %0d clk cycles after reset, data outputs while valid",
               CHECK_CYCLES);
    else
      $display("FOURSTATE FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
