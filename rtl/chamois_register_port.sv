// Register port: four-phase handshake on reg_clk and its crossing into the core clock.
module chamois_register_port (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,        // synchronised
  input  logic        reg_rst_pin_n,    // the pin itself
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,         // byte address bits 11:2
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,            // synchronised
  output logic        access_valid,     // one-cycle pulse
  output logic        access_write,
  output logic [9:0]  access_word,      // byte address bits 11:2
  output logic [31:0] access_wdata,
  input  logic        access_done,      // one-cycle pulse
  input  logic [31:0] access_rdata
);

  // register clock side
  logic        request_pin;
  logic        request;                 // to the core, synchronised there
  logic        hold_write;              // to the core, qualified by the request
  logic [9:0]  hold_word;
  logic [31:0] hold_wdata;
  logic        acknowledge_sync;
  logic        start;
  logic        finish;
  logic        acknowledged;

  // core side
  logic        request_sync;
  logic        register_running;        // reg_rst_n pin, synchronised to clk
  logic        busy;
  logic        abandoned;
  logic        acknowledge;             // to the register side, synchronised there
  logic [31:0] read_data;               // to the register side, qualified by the acknowledge
  logic        take;

  // HOST HANDSHAKE
  always_ff @(posedge reg_clk)
    request_pin <= reg_req;

  chamois_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new request waits until the core has dropped the acknowledge of the last one.
  assign start = reg_rst_n && request_pin && !request && !acknowledged && !acknowledge_sync;
  assign finish = request && acknowledge_sync;

  // The reset drops the request at once. An access that the core has already
  // taken is completed there, and the host sees no acknowledge for it.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      acknowledged <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
      acknowledged <= 1'b1;
    end else if (acknowledged && !request_pin) begin
      acknowledged <= 1'b0;
    end
  end

  // The reset pin masks the acknowledge at once, so that it cannot rise while
  // the reset passes the synchroniser. This path from reg_rst_n to reg_ack is
  // asynchronous.
  assign reg_ack = acknowledged && reg_rst_pin_n;

  // The hold registers are not reset, so an access in flight on the core side
  // never sees them change.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_word <= reg_word;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk)
    if (finish)
      reg_rdata <= read_data;

  // CORE HANDSHAKE
  chamois_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The register side's request and hold registers are undefined until its
  // own reset has acted, three reg_clk edges after the pin, which at
  // power-up can be after the core's reset has ended. So the core takes no
  // request while it sees the pin low. The pin's minimum length lets the
  // cleared request pass its synchroniser before the core sees the pin high.
  // The core reset leaves this alone, so an access held through a core
  // reset is still taken after it.
  chamois_sync u_register_reset_sync (
    .clk (clk),
    .d   (reg_rst_pin_n),
    .q   (register_running)
  );

  assign take = register_running && request_sync && !busy && !acknowledge;

  // An access whose request falls before it is done was abandoned by a
  // register-side reset. It still completes, but is not acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
      if (take) begin
        busy <= 1'b1;
        abandoned <= 1'b0;
      end else if (busy) begin
        if (!request_sync)
          abandoned <= 1'b1;
        if (access_done)
          busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= hold_write;
      access_word <= hold_word;
      access_wdata <= hold_wdata;
    end
  end

  // The core reset leaves the acknowledge alone, so an access acknowledged
  // before the reset stays complete and is not run again after it.
  always_ff @(posedge clk) begin
    if (!request_sync)
      acknowledge <= 1'b0;
    else if (busy && access_done && !abandoned)
      acknowledge <= 1'b1;
  end

  always_ff @(posedge clk)
    if (access_done)
      read_data <= access_rdata;

endmodule
