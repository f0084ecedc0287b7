// Memory BIST of the partition: one March C- engine per macro, all started together.
module chamois_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic [5:0]   done,
  output logic [5:0]   fail,
  output logic         pass,
  output logic [41:0]  fail_address,   // macro m at 7m+6:7m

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

  logic busy_q;
  logic launch;

  // A start while the engines run is ignored.
  assign launch = start & ~busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (launch) begin
      busy_q <= 1'b1;
    end else if (&done) begin
      busy_q <= 1'b0;
    end
  end

  assign busy = busy_q;
  assign bist_active = busy_q;
  assign pass = (&done) & ~(|fail);

  // HISTORY
  logic       history_read;
  logic       history_write;
  logic [5:0] history_fail_address;

  chamois_mbist #(
    .ADDRESS_BITS (6),
    .DATA_BITS    (256),
    .TWO_PORT     (1'b0)
  ) u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch),
    .mem_read     (history_read),
    .mem_write    (history_write),
    .mem_address  (bist_history_addr),
    .mem_wdata    (bist_history_wdata),
    .mem_rdata    (bist_history_rdata),
    .done         (done[0]),
    .fail         (fail[0]),
    .fail_address (history_fail_address)
  );

  assign bist_history_ce = history_read | history_write;
  assign bist_history_we = history_write;
  assign fail_address[6:0] = {1'b0, history_fail_address};

  // FACTOR BANKS
  chamois_mbist #(
    .ADDRESS_BITS (7),
    .DATA_BITS    (64),
    .TWO_PORT     (1'b1)
  ) u_factor0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch),
    .mem_read     (bist_factor0_ren),
    .mem_write    (bist_factor0_wen),
    .mem_address  (bist_factor0_raddr),
    .mem_wdata    (bist_factor0_wdata),
    .mem_rdata    (bist_factor0_rdata),
    .done         (done[1]),
    .fail         (fail[1]),
    .fail_address (fail_address[13:7])
  );

  assign bist_factor0_waddr = bist_factor0_raddr;

  chamois_mbist #(
    .ADDRESS_BITS (7),
    .DATA_BITS    (64),
    .TWO_PORT     (1'b1)
  ) u_factor1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch),
    .mem_read     (bist_factor1_ren),
    .mem_write    (bist_factor1_wen),
    .mem_address  (bist_factor1_raddr),
    .mem_wdata    (bist_factor1_wdata),
    .mem_rdata    (bist_factor1_rdata),
    .done         (done[2]),
    .fail         (fail[2]),
    .fail_address (fail_address[20:14])
  );

  assign bist_factor1_waddr = bist_factor1_raddr;

  chamois_mbist #(
    .ADDRESS_BITS (7),
    .DATA_BITS    (64),
    .TWO_PORT     (1'b1)
  ) u_factor2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch),
    .mem_read     (bist_factor2_ren),
    .mem_write    (bist_factor2_wen),
    .mem_address  (bist_factor2_raddr),
    .mem_wdata    (bist_factor2_wdata),
    .mem_rdata    (bist_factor2_rdata),
    .done         (done[3]),
    .fail         (fail[3]),
    .fail_address (fail_address[27:21])
  );

  assign bist_factor2_waddr = bist_factor2_raddr;

  // WEIGHT BANKS
  logic       weight0_read;
  logic       weight0_write;
  logic [4:0] weight0_fail_address;

  chamois_mbist #(
    .ADDRESS_BITS (5),
    .DATA_BITS    (46),
    .TWO_PORT     (1'b0)
  ) u_weight0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch),
    .mem_read     (weight0_read),
    .mem_write    (weight0_write),
    .mem_address  (bist_weight0_addr),
    .mem_wdata    (bist_weight0_wdata),
    .mem_rdata    (bist_weight0_rdata),
    .done         (done[4]),
    .fail         (fail[4]),
    .fail_address (weight0_fail_address)
  );

  assign bist_weight0_ce = weight0_read | weight0_write;
  assign bist_weight0_we = weight0_write;
  assign fail_address[34:28] = {2'b0, weight0_fail_address};

  logic       weight1_read;
  logic       weight1_write;
  logic [4:0] weight1_fail_address;

  chamois_mbist #(
    .ADDRESS_BITS (5),
    .DATA_BITS    (46),
    .TWO_PORT     (1'b0)
  ) u_weight1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch),
    .mem_read     (weight1_read),
    .mem_write    (weight1_write),
    .mem_address  (bist_weight1_addr),
    .mem_wdata    (bist_weight1_wdata),
    .mem_rdata    (bist_weight1_rdata),
    .done         (done[5]),
    .fail         (fail[5]),
    .fail_address (weight1_fail_address)
  );

  assign bist_weight1_ce = weight1_read | weight1_write;
  assign bist_weight1_we = weight1_write;
  assign fail_address[41:35] = {2'b0, weight1_fail_address};

endmodule
