`timescale 1ns/1ps

// Memory BIST of all 48 macros on the gate-level netlists, clean and with one stuck bit.
module chamois_bist_gates_tb;

  localparam real CLK_PERIOD_NS = 1.0172;
  localparam real REG_PERIOD_NS = 8.138;
  localparam int CHAINS = 8;
  localparam int MACROS = 6;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4348_4D53;
  localparam int BIST_OFFSET = 'h14;
  localparam int BIST_ADDR_OFFSET = 'h18;
  localparam int POLLS = 4000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic cancel_valid;
  logic [191:0] cancel_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [33:0] scan_out;

  chamois dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tx_valid(1'b0),
    .rx_valid(1'b0),
    .cancel_valid(cancel_valid),
    .tx_data(192'd0),
    .rx_data(192'd0),
    .cancel_data(cancel_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_enable(1'b0),
    .shift_clk(4'd0),
    .scan_in(34'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // RESULT
  int failures = 0;

  function automatic void fail(input string reason);
    $display("BIST FAIL %s", reason);
    failures++;
  endfunction

  // REGISTER PORT
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  function automatic logic [11:0] chain_addr(input int chain, input int offset);
    return 12'(256 * (chain + 1) + offset);
  endfunction

  // Polls STATUS until the bits in mask read zero.
  task automatic wait_status_clear(input logic [31:0] mask, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read(STATUS_ADDR, status);
      polls++;
    end while ((status & mask) != 0 && polls < POLLS);
    if ((status & mask) != 0)
      fail($sformatf("%s: STATUS %08h after %0d polls", what, status, polls));
  endtask

  // MEMORY TEST
  // Starts BIST on every chain and checks the summary and each chain's
  // record against the expected failing macro (chain -1 for none).
  task automatic memory_test(input int fault_chain, input int fault_macro, input int fault_address);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    longint start;
    write(CONTROL_ADDR, 32'h1FF);
    start = cycle;
    read(STATUS_ADDR, status);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS %08h after BIST_START: BIST not busy", status));
    wait_status_clear(32'h6, "BIST or its clear never ended");
    read(STATUS_ADDR, status);
    $display("BIST ended %0d clk cycles after BIST_START, STATUS %08h", cycle - start, status);
    if (status[3] !== 1'b1)
      fail($sformatf("STATUS %08h: BIST not done", status));
    if (status[4] !== (fault_chain < 0))
      fail($sformatf("STATUS %08h: pass bit is not %0d", status, fault_chain < 0));
    for (int c = 0; c < CHAINS; c++) begin
      read(chain_addr(c, BIST_OFFSET), value);
      expected = 32'h3F00 | (c == fault_chain ? 32'(1) << fault_macro : 32'h0);
      if (value !== expected)
        fail($sformatf("chain %0d BIST %08h, expected %08h", c, value, expected));
    end
    if (fault_chain >= 0) begin
      read(chain_addr(fault_chain, BIST_ADDR_OFFSET + 4 * fault_macro), value);
      if (value !== 32'(fault_address))
        fail($sformatf("chain %0d BIST_ADDR%0d %0d, expected %0d", fault_chain, fault_macro, value, fault_address));
      else
        $display("chain %0d macro %0d fails first at word %0d", fault_chain, fault_macro, value);
    end
  endtask

  // RUN
  // The stuck bit goes into a macro given by +fault_chain and +fault_macro
  // (0 history, 1 to 3 factor banks, 4 and 5 weight banks). With +fault_early
  // it is there from the start, so the clean test must fail. +flat names the
  // macro as a netlist written from a database does (u_factor2/u_macro).
  string macro_names [MACROS] = '{"u_history", "u_factor0", "u_factor1", "u_factor2", "u_weight0", "u_weight1"};
  int fault_chain = 6;
  int fault_macro = 3;
  int fault_address = 45;
  int fault_bit = 12;
  int fault_value = 0;
  bit fault_early = 1'b0;

  task automatic plant_fault();
    chamois_macro_fault::instance_name = $sformatf("u_chain%0d.%s%s", fault_chain, macro_names[fault_macro],
                                                   $test$plusargs("flat") ? "/u_macro" : ".u_macro");
    chamois_macro_fault::address = fault_address;
    chamois_macro_fault::bit_index = fault_bit;
    chamois_macro_fault::value = 1'(fault_value);
    chamois_macro_fault::enable = 1'b1;
    $display("bit %0d of word %0d stuck at %0d in %s", fault_bit, fault_address, fault_value,
             chamois_macro_fault::instance_name);
  endtask

  initial begin
    logic [31:0] value;
    void'($value$plusargs("fault_chain=%d", fault_chain));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    fault_early = $test$plusargs("fault_early");
    if (fault_early)
      plant_fault();
    fork
      begin
        repeat (24) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    read(ID_ADDR, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    repeat (300) @(negedge clk);
    wait_status_clear(32'h6, "the full clear after reset never ended");

    memory_test(-1, 0, 0);
    if (!fault_early)
      plant_fault();
    memory_test(fault_chain, fault_macro, fault_address);

    if (failures == 0)
      $display("BIST PASS all %0d macros, then the stuck bit found in chain %0d macro %0d word %0d",
               CHAINS * MACROS, fault_chain, fault_macro, fault_address);
    else
      $display("BIST FAIL %0d findings", failures);
    $finish;
  end

  // A hung run ends as a failure.
  initial begin
    #400us;
    $display("BIST FAIL watchdog at %0d clk cycles", cycle);
    $finish;
  end

endmodule
