// BIST stand-in: writes and reads back one pattern in every macro.
module chamois_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic [5:0]   done,
  output logic [5:0]   fail,
  output logic         pass,
  output logic [41:0]  fail_address,
  output logic         bist_history_ce,
  output logic         bist_history_we,
  output logic [5:0]   bist_history_addr,
  output logic [255:0] bist_history_wdata,
  input  logic [255:0] bist_history_rdata,
  output logic         bist_factor0_ren,
  output logic [6:0]   bist_factor0_raddr,
  output logic         bist_factor0_wen,
  output logic [6:0]   bist_factor0_waddr,
  output logic [63:0]  bist_factor0_wdata,
  input  logic [63:0]  bist_factor0_rdata,
  output logic         bist_factor1_ren,
  output logic [6:0]   bist_factor1_raddr,
  output logic         bist_factor1_wen,
  output logic [6:0]   bist_factor1_waddr,
  output logic [63:0]  bist_factor1_wdata,
  input  logic [63:0]  bist_factor1_rdata,
  output logic         bist_factor2_ren,
  output logic [6:0]   bist_factor2_raddr,
  output logic         bist_factor2_wen,
  output logic [6:0]   bist_factor2_waddr,
  output logic [63:0]  bist_factor2_wdata,
  input  logic [63:0]  bist_factor2_rdata,
  output logic         bist_weight0_ce,
  output logic         bist_weight0_we,
  output logic [4:0]   bist_weight0_addr,
  output logic [45:0]  bist_weight0_wdata,
  input  logic [45:0]  bist_weight0_rdata,
  output logic         bist_weight1_ce,
  output logic         bist_weight1_we,
  output logic [4:0]   bist_weight1_addr,
  output logic [45:0]  bist_weight1_wdata,
  input  logic [45:0]  bist_weight1_rdata,
  output logic         bist_active
);
  // Step s < 128 writes word s, 128 <= s < 256 reads word s - 128 and checks
  // it one cycle later. Addresses wrap at each macro's depth.
  int step;
  logic checking;
  logic [6:0] check_word;

  always_comb begin
    bist_history_ce = bist_active && step < 256 && (step % 128) < 64;
    bist_history_we = bist_active && step < 128;
    bist_history_addr = 6'(step % 128);
    bist_history_wdata = {4{64'h5555_aaaa_3333_cccc}};
    bist_factor0_wen = bist_active && step < 128;
    bist_factor1_wen = bist_factor0_wen;
    bist_factor2_wen = bist_factor0_wen;
    bist_factor0_waddr = 7'(step);
    bist_factor1_waddr = 7'(step);
    bist_factor2_waddr = 7'(step);
    bist_factor0_wdata = 64'h0123_4567_89ab_cdef;
    bist_factor1_wdata = ~64'h0123_4567_89ab_cdef;
    bist_factor2_wdata = 64'hffff_0000_ffff_0000;
    bist_factor0_ren = bist_active && step >= 128 && step < 256;
    bist_factor1_ren = bist_factor0_ren;
    bist_factor2_ren = bist_factor0_ren;
    bist_factor0_raddr = 7'(step - 128);
    bist_factor1_raddr = 7'(step - 128);
    bist_factor2_raddr = 7'(step - 128);
    bist_weight0_ce = bist_active && step < 256 && (step % 128) < 32;
    bist_weight1_ce = bist_weight0_ce;
    bist_weight0_we = bist_active && step < 128;
    bist_weight1_we = bist_weight0_we;
    bist_weight0_addr = 5'(step % 128);
    bist_weight1_addr = 5'(step % 128);
    bist_weight0_wdata = 46'h2aaa_5555_1234;
    bist_weight1_wdata = 46'h1555_aaaa_4321;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_active <= 1'b0;
      done <= '0;
      fail <= '0;
      pass <= 1'b0;
      fail_address <= '0;
      step <= 0;
      checking <= 1'b0;
    end else begin
      checking <= bist_active && step >= 128 && step < 256;
      check_word <= 7'(step - 128);
      if (start && !busy) begin
        busy <= 1'b1;
        bist_active <= 1'b1;
        done <= '0;
        fail <= '0;
        step <= 0;
      end else if (bist_active) begin
        step <= step + 1;
        if (step == 260) begin
          bist_active <= 1'b0;
          busy <= 1'b0;
          done <= '1;
          pass <= fail == '0;
        end
      end
      if (checking) begin
        if (check_word < 64 && bist_history_rdata != {4{64'h5555_aaaa_3333_cccc}}) fail[0] <= 1'b1;
        if (bist_factor0_rdata != 64'h0123_4567_89ab_cdef) fail[1] <= 1'b1;
        if (bist_factor1_rdata != ~64'h0123_4567_89ab_cdef) fail[2] <= 1'b1;
        if (bist_factor2_rdata != 64'hffff_0000_ffff_0000) fail[3] <= 1'b1;
        if (check_word < 32 && bist_weight0_rdata != 46'h2aaa_5555_1234) fail[4] <= 1'b1;
        if (check_word < 32 && bist_weight1_rdata != 46'h1555_aaaa_4321) fail[5] <= 1'b1;
      end
    end
  end
endmodule
