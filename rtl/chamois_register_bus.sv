// Core side of the register port: address decode, top registers and the partition register bus.
module chamois_register_bus
  import chamois_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // access from the register port
  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [9:0]           access_word,
  input  logic [31:0]          access_wdata,
  output logic                 access_done,
  output logic [31:0]          access_rdata,

  // top registers
  output logic [CHAINS-1:0]    adapt_enable,
  output logic                 bist_write,
  output logic                 test_write,
  output logic                 test_data,
  output logic [CHAINS-1:0]    overrun_clear,
  output logic [3:0]           power_index,
  input  logic [31:0]          power,             // registered, a cycle after power_index
  input  logic                 running,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic                 bist_pass,
  input  logic [31:0]          frame_count,
  input  logic [CHAINS-1:0]    overrun,
  input  logic                 scan_mode,

  // partitions
  input  logic                 bist_start,
  output logic [CHAINS-1:0]    chain_bist_start,
  output logic [CHAINS-1:0]    chain_cfg_req,
  output logic [CHAINS-1:0]    chain_cfg_write,
  output logic [CHAINS*8-1:0]  chain_cfg_addr,
  output logic [CHAINS*32-1:0] chain_cfg_wdata,
  input  logic [CHAINS-1:0]    chain_cfg_ack,
  input  logic [CHAINS*32-1:0] chain_cfg_rdata,
  input  logic [CHAINS-1:0]    chain_adapt_ready,
  input  logic [CHAINS-1:0]    chain_adapt_overrun,
  input  logic [CHAINS-1:0]    chain_bist_busy,
  input  logic [CHAINS-1:0]    chain_bist_pass,

  // partition summary
  output logic                 chains_ready,
  output logic                 chains_bist_busy,
  output logic                 chains_bist_pass,
  output logic [CHAINS-1:0]    chains_overrun
);

  localparam int GROUPS = CHAINS / 2;

  localparam logic [31:0] ID_VALUE = 32'h4348_4D53;
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] STATUS_WORD = 6'h02;
  localparam logic [5:0] FRAME_WORD = 6'h03;
  localparam logic [5:0] OVERRUN_WORD = 6'h04;
  localparam logic [5:0] TEST_WORD = 6'h05;
  localparam int BIST_START_BIT = 8;

  // A chain clears its own overrun flag on a write of 1 to STATUS bit 3.
  localparam logic [7:0] CHAIN_STATUS_OFFSET = 8'h10;
  localparam logic [31:0] CHAIN_OVERRUN_CLEAR = 32'h0000_0008;
  localparam logic [5:0] CHAIN_STATUS_WORD = 6'(CHAIN_STATUS_OFFSET >> 2);

  logic [3:0]        region;
  logic [5:0]        top_word;
  logic              top_access;
  logic              overrun_write;
  logic              status_write;      // host write to a chain's STATUS
  logic [CHAINS-1:0] chain_mask;
  logic              start;             // access_valid a cycle later
  logic              start_top_write;
  logic              start_overrun;
  logic              start_status_write;
  logic [CHAINS-1:0] start_mask;
  logic              top_write;
  logic [CHAINS-1:0] pending;
  logic [31:0]       top_read;
  logic              chains_clearing;
  logic [CHAINS-1:0] overrun_late;

  // partition bus, one node under each pair of partitions
  logic [CHAINS-1:0] forward_request [GROUPS];
  logic              forward_write [GROUPS];
  logic [7:0]        forward_address [GROUPS];
  logic [31:0]       forward_wdata [GROUPS];
  logic              forward_bist [GROUPS];

  logic [CHAINS-1:0] return_ack [GROUPS];
  logic [31:0]       return_rdata [GROUPS];
  logic              return_ready [GROUPS];
  logic              return_clearing [GROUPS];
  logic              return_bist_busy [GROUPS];
  logic              return_bist_pass [GROUPS];
  logic [CHAINS-1:0] return_overrun [GROUPS];

  // DECODE
  // The access fields hold from access_valid to the end of the access, so the
  // decode is registered and the access starts a cycle later.
  assign region = access_word[9:6];
  assign top_word = access_word[5:0];
  assign top_access = region == 4'd0;
  assign overrun_write = top_access && access_write && top_word == OVERRUN_WORD;
  assign status_write = !top_access && access_write && top_word == CHAIN_STATUS_WORD;

  // Chains that take part in the access: the addressed chain, or those whose
  // overrun flag an OVERRUN write clears.
  assign chain_mask = overrun_write ? access_wdata[CHAINS-1:0]
                    : region != 4'd0 && region <= 4'(CHAINS) ? CHAINS'(1) << (region - 4'd1)
                    : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= access_valid;
    start_top_write <= top_access && access_write;
    start_overrun <= overrun_write;
    start_status_write <= status_write;
    start_mask <= chain_mask;
  end

  assign top_write = start && start_top_write;

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      access_done <= 1'b0;
    end else if (start) begin
      pending <= start_mask;
      access_done <= start_mask == '0;
    end else begin
      pending <= pending & ~return_ack[0];
      access_done <= pending != '0 && (pending & ~return_ack[0]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      access_rdata <= top_read;
    else if ((pending & return_ack[0]) != '0)
      access_rdata <= return_rdata[0];
  end

  // TOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_enable <= '1;
      bist_write <= 1'b0;
      test_write <= 1'b0;
    end else begin
      bist_write <= top_write && top_word == CONTROL_WORD && access_wdata[BIST_START_BIT];
      test_write <= top_write && top_word == TEST_WORD;
      if (top_write && top_word == CONTROL_WORD)
        adapt_enable <= access_wdata[CHAINS-1:0];
    end
  end

  assign test_data = access_wdata[0];
  assign power_index = top_word[3:0];

  // Unmapped addresses read as zero. Words 0x10 to 0x1F are the power meters.
  always_comb begin
    top_read = '0;
    if (top_access) begin
      if (top_word[5:4] == 2'b01) begin
        top_read = power;
      end else begin
        case (top_word)
          ID_WORD: top_read = ID_VALUE;
          CONTROL_WORD: top_read[CHAINS-1:0] = adapt_enable;
          STATUS_WORD: top_read[4:0] = {bist_pass, bist_done, bist_busy, chains_clearing, running};
          FRAME_WORD: top_read = frame_count;
          OVERRUN_WORD: top_read[CHAINS-1:0] = overrun;
          TEST_WORD: top_read[0] = scan_mode;
          default: top_read = '0;
        endcase
      end
    end
  end

  // PARTITION BUS
  // Requests and BIST starts run east along the strip, one node per pair of
  // partitions, so that no net spans the block.
  for (genvar g = 0; g < GROUPS; g++) begin : g_forward
    if (g == 0) begin : g_source
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          forward_request[g] <= '0;
          forward_bist[g] <= 1'b0;
        end else begin
          forward_request[g] <= start ? start_mask : '0;
          forward_bist[g] <= bist_start;
        end
        forward_write[g] <= access_write;
        forward_address[g] <= start_overrun ? CHAIN_STATUS_OFFSET : {top_word, 2'b00};
        // Chain STATUS is read-only, so a host write to it goes out with zero data
        // and leaves the overrun flag alone.
        forward_wdata[g] <= start_overrun ? CHAIN_OVERRUN_CLEAR
                          : start_status_write ? '0
                          : access_wdata;
      end
    end else begin : g_link
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          forward_request[g] <= '0;
          forward_bist[g] <= 1'b0;
        end else begin
          forward_request[g] <= forward_request[g-1];
          forward_bist[g] <= forward_bist[g-1];
        end
        forward_write[g] <= forward_write[g-1];
        forward_address[g] <= forward_address[g-1];
        forward_wdata[g] <= forward_wdata[g-1];
      end
    end
  end

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain_forward
    assign chain_cfg_req[k] = forward_request[k/2][k];
    assign chain_cfg_write[k] = forward_write[k/2];
    assign chain_cfg_addr[8*k +: 8] = forward_address[k/2];
    assign chain_cfg_wdata[32*k +: 32] = forward_wdata[k/2];
    assign chain_bist_start[k] = forward_bist[k/2];
  end

  // Answers and status run west, each node merging its own two partitions.
  // Read data is masked with its acknowledge, so the nodes can OR it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_return
    localparam int A = 2 * g;
    localparam int B = 2 * g + 1;

    logic [CHAINS-1:0] upstream_ack;
    logic [31:0]       upstream_rdata;
    logic              upstream_ready;
    logic              upstream_clearing;
    logic              upstream_bist_busy;
    logic              upstream_bist_pass;
    logic [CHAINS-1:0] upstream_overrun;
    logic [CHAINS-1:0] own_ack;
    logic [CHAINS-1:0] own_overrun;

    if (g == GROUPS - 1) begin : g_end
      assign upstream_ack = '0;
      assign upstream_rdata = '0;
      assign upstream_ready = 1'b1;
      assign upstream_clearing = 1'b0;
      assign upstream_bist_busy = 1'b0;
      assign upstream_bist_pass = 1'b1;
      assign upstream_overrun = '0;
    end else begin : g_link
      assign upstream_ack = return_ack[g+1];
      assign upstream_rdata = return_rdata[g+1];
      assign upstream_ready = return_ready[g+1];
      assign upstream_clearing = return_clearing[g+1];
      assign upstream_bist_busy = return_bist_busy[g+1];
      assign upstream_bist_pass = return_bist_pass[g+1];
      assign upstream_overrun = return_overrun[g+1];
    end

    assign own_ack = CHAINS'(chain_cfg_ack[A +: 2]) << A;
    assign own_overrun = CHAINS'(chain_adapt_overrun[A +: 2]) << A;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_ack[g] <= '0;
        return_ready[g] <= 1'b0;
        return_clearing[g] <= 1'b0;
        return_bist_busy[g] <= 1'b0;
        return_bist_pass[g] <= 1'b0;
        return_overrun[g] <= '0;
      end else begin
        return_ack[g] <= upstream_ack | own_ack;
        return_ready[g] <= upstream_ready && chain_adapt_ready[A] && chain_adapt_ready[B];
        return_clearing[g] <= upstream_clearing
                              || (!chain_adapt_ready[A] && !chain_bist_busy[A])
                              || (!chain_adapt_ready[B] && !chain_bist_busy[B]);
        return_bist_busy[g] <= upstream_bist_busy || chain_bist_busy[A] || chain_bist_busy[B];
        return_bist_pass[g] <= upstream_bist_pass && chain_bist_pass[A] && chain_bist_pass[B];
        return_overrun[g] <= upstream_overrun | own_overrun;
      end
      return_rdata[g] <= upstream_rdata
                         | ({32{chain_cfg_ack[A]}} & chain_cfg_rdata[32*A +: 32])
                         | ({32{chain_cfg_ack[B]}} & chain_cfg_rdata[32*B +: 32]);
    end
  end

  assign chains_ready = return_ready[0];
  assign chains_clearing = return_clearing[0];
  assign chains_bist_busy = return_bist_busy[0];
  assign chains_bist_pass = return_bist_pass[0];

  // OVERRUN ORDER
  // The top's OVERRUN copies each chain's flag at a fixed delay, so that both show a set
  // and a clear that meet in the same order. The chain's flag is set a cycle after its
  // pulse and cleared in the cycle of its acknowledge, and the pulse wins a tie. The
  // pulse therefore takes two registers here and the acknowledge of the clear one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_late <= '0;
      chains_overrun <= '0;
      overrun_clear <= '0;
    end else begin
      overrun_late <= return_overrun[0];
      chains_overrun <= overrun_late;
      overrun_clear <= start_overrun ? pending & return_ack[0] : '0;
    end
  end

endmodule
