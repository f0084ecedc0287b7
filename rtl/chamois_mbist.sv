// March C- engine for one memory macro, solid and checkerboard backgrounds.
module chamois_mbist #(
  parameter int ADDRESS_BITS = 7,
  parameter int DATA_BITS = 64,
  parameter bit TWO_PORT = 1'b0   // read and write of one word in the same cycle, the read seeing the old data
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    mem_read,
  output logic                    mem_write,
  output logic [ADDRESS_BITS-1:0] mem_address,
  output logic [DATA_BITS-1:0]    mem_wdata,
  input  logic [DATA_BITS-1:0]    mem_rdata,
  output logic                    done,
  output logic                    fail,
  output logic [ADDRESS_BITS-1:0] fail_address
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (DATA_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // Even bits carry the first argument, odd bits the second. The checkerboard
  // "0" is ...0101, so its even bits are ones.
  function automatic logic [DATA_BITS-1:0] pattern(input logic even, input logic odd);
    return DATA_BITS'({(DATA_BITS + 1) / 2{odd, even}});
  endfunction

  // SEQUENCE STATE
  logic                    running_q;
  logic                    checker_q;     // checkerboard background
  logic [2:0]              element_q;     // w0, r0w1, r1w0 ascending, then r0w1, r1w0, r0 descending
  logic                    write_step_q;  // write half of a read-write element
  logic [ADDRESS_BITS-1:0] count_q;

  logic has_read;
  logic has_write;
  logic descending;
  logic last_element;
  logic step_end;
  logic element_end;

  assign has_read = element_q != 3'd0;
  assign has_write = element_q != 3'd5;
  assign descending = element_q >= 3'd3;
  assign last_element = element_q == 3'd5;
  assign step_end = TWO_PORT | write_step_q | ~has_read | ~has_write;
  assign element_end = step_end & (&count_q);

  // OPERATION
  // Odd elements write ones, and every read expects the complement of what
  // its element writes. Descending elements run the same counter with the
  // address inverted, so every element starts from a count of zero.
  assign mem_read = running_q & has_read & (TWO_PORT | ~write_step_q);
  assign mem_write = running_q & has_write & (TWO_PORT | write_step_q | ~has_read);
  assign mem_address = count_q ^ {ADDRESS_BITS{descending}};
  assign mem_wdata = pattern(element_q[0] ^ checker_q, element_q[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (element_end && last_element && checker_q) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      checker_q <= 1'b0;
      element_q <= 3'd0;
      write_step_q <= 1'b0;
      count_q <= '0;
    end else if (running_q) begin
      write_step_q <= ~step_end;
      if (step_end) begin
        count_q <= count_q + ADDRESS_BITS'(1);
      end
      if (element_end) begin
        element_q <= last_element ? 3'd0 : element_q + 3'd1;
        checker_q <= checker_q ^ last_element;
      end
    end
  end

  // COMPARE PIPELINE
  // Read data leaves the macro a cycle after the read, and is compared in
  // groups of 16 bits before the groups are combined a cycle later.
  logic                    check1_q;
  logic                    expect_even1_q;
  logic                    expect_odd1_q;
  logic [ADDRESS_BITS-1:0] address1_q;
  logic                    check2_q;
  logic [GROUPS-1:0]       mismatch2_q;
  logic [ADDRESS_BITS-1:0] address2_q;

  logic [GROUPS*GROUP_BITS-1:0] difference;
  logic [GROUPS-1:0]            mismatch;

  assign difference = (GROUPS * GROUP_BITS)'(mem_rdata ^ pattern(expect_even1_q, expect_odd1_q));

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      mismatch[g] = |difference[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check1_q <= 1'b0;
      check2_q <= 1'b0;
    end else begin
      check1_q <= mem_read;
      check2_q <= check1_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_even1_q <= ~element_q[0] ^ checker_q;
    expect_odd1_q <= ~element_q[0];
    address1_q <= mem_address;
    mismatch2_q <= mismatch;
    address2_q <= address1_q;
  end

  // RESULT
  logic                    fail_q;
  logic                    done_q;
  logic [ADDRESS_BITS-1:0] fail_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail_q <= 1'b0;
      done_q <= 1'b0;
      fail_address_q <= '0;
    end else begin
      if (check2_q && (|mismatch2_q) && !fail_q) begin
        fail_q <= 1'b1;
        fail_address_q <= address2_q;
      end
      if (check2_q && !check1_q && !running_q) begin
        done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;
  assign fail_address = fail_address_q;

endmodule
