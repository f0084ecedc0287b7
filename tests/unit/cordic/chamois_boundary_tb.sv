// Boundary cell against the reference vectors, update and flush operations mixed.
module chamois_boundary_tb;
  import chamois_pkg::*;

  localparam int MAX_CASES = 1 << 16;

  typedef struct {
    logic                linear;
    logic [3:0]          forget;
    logic [31:0]         diag;
    logic [63:0]         x;
    logic [31:0]         new_diag;
    rotation_t           rotation;
  } operation_t;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_linear = 1'b0;
  logic [3:0]          in_forget = '0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic [31:0]         in_diag = '0;
  logic [63:0]         in_x = '0;
  logic                out_valid;
  logic [TAG_BITS-1:0] out_tag;
  logic [31:0]         out_diag;
  rotation_t           out_rotation;

  chamois_boundary dut (.*);

  always #1 clk = ~clk;

  operation_t updates [$];
  operation_t flushes [$];
  operation_t issued [$];
  int         issue_cycle [$];
  int         cycle = 0;
  int         errors = 0;
  int         checked = 0;
  int         checked_update = 0;
  int         checked_flush = 0;

  // VECTOR FILES
  function automatic void read_updates(string path);
    int fd;
    int fields;
    string header;
    logic [31:0] diag, x_re, x_im, new_diag;
    logic [3:0] forget;
    logic identity;
    logic [1:0] quadrant;
    logic [CORDIC_ITERATIONS-1:0] phase, row;
    operation_t op;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    void'($fgets(header, fd));
    forever begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", diag, x_re, x_im, forget, new_diag,
                       identity, quadrant, phase, row);
      if (fields != 9) break;
      op = '{default: '0};
      op.linear = 1'b0;
      op.forget = forget;
      op.diag = diag;
      op.x = {x_re, x_im};
      op.new_diag = new_diag;
      op.rotation = '0;
      op.rotation.identity = identity;
      op.rotation.quadrant = quadrant;
      op.rotation.phase = phase;
      op.rotation.row = row;
      updates.push_back(op);
    end
    $fclose(fd);
  endfunction

  function automatic void read_flushes(string path);
    int fd;
    int fields;
    string header;
    logic [31:0] diag, x_re, x_im;
    logic [3:0] forget;
    logic identity, zero_re, zero_im;
    logic [LINEAR_DIGITS-1:0] quotient_re, quotient_im;
    operation_t op;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    void'($fgets(header, fd));
    forever begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", diag, x_re, x_im, forget, identity,
                       zero_re, zero_im, quotient_re, quotient_im);
      if (fields != 9) break;
      op = '{default: '0};
      op.linear = 1'b1;
      op.forget = forget;
      op.diag = diag;
      op.x = {x_re, x_im};
      op.new_diag = diag;
      op.rotation = '0;
      op.rotation.linear = 1'b1;
      op.rotation.identity = identity;
      op.rotation.zero_re = zero_re;
      op.rotation.zero_im = zero_im;
      op.rotation.quotient_re = quotient_re;
      op.rotation.quotient_im = quotient_im;
      flushes.push_back(op);
    end
    $fclose(fd);
  endfunction

  // STIMULUS
  // Operations issue in bursts every BOUNDARY_INTERVAL cycles and with random
  // gaps, update and flush picked at random, until both files are used up.
  initial begin
    string dir;
    int seed;
    int burst;
    int wait_cycles;
    operation_t op;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "+vectors=DIR missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_updates({dir, "/boundary_update.txt"});
    read_flushes({dir, "/boundary_flush.txt"});
    if (updates.size() == 0 || flushes.size() == 0) $fatal(1, "no vectors in %s", dir);
    $display("boundary: %0d update and %0d flush vectors, issue interval %0d, latency %0d",
             updates.size(), flushes.size(), BOUNDARY_INTERVAL, BOUNDARY_LATENCY);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    burst = 0;
    wait_cycles = 0;
    while (updates.size() + flushes.size() > 0) begin
      @(posedge clk);
      if (wait_cycles > 0) begin
        wait_cycles--;
      end
      if (burst == 0 && $urandom_range(0, 3) == 0) begin
        burst = $urandom_range(1, 40);
      end
      if (wait_cycles == 0 && (burst > 0 || $urandom_range(0, 2) == 0)) begin
        if (burst > 0) burst--;
        if (flushes.size() == 0 || (updates.size() > 0 && $urandom_range(0, 1) == 0)) begin
          op = updates.pop_front();
        end else begin
          op = flushes.pop_front();
        end
        in_valid <= 1'b1;
        in_linear <= op.linear;
        in_forget <= op.forget;
        in_diag <= op.diag;
        in_x <= op.x;
        in_tag <= TAG_BITS'(issued.size());
        issued.push_back(op);
        wait_cycles = BOUNDARY_INTERVAL;
      end else begin
        in_valid <= 1'b0;
        in_linear <= 1'($urandom);
        in_forget <= 4'($urandom);
        in_diag <= $urandom;
        in_x <= {$urandom, $urandom};
        in_tag <= TAG_BITS'($urandom);
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (BOUNDARY_LATENCY + 10) @(posedge clk);

    if (checked != issued.size()) begin
      $display("ERROR: %0d operations issued, %0d results", issued.size(), checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS boundary: %0d operations (%0d update, %0d flush)", checked, checked_update,
               checked_flush);
    end else begin
      $display("FAIL boundary: %0d errors in %0d operations", errors, checked);
    end
    $finish;
  end

  // CHECKER
  always @(posedge clk) begin
    operation_t op;
    int sent;
    cycle <= cycle + 1;
    if (rst_n && in_valid) begin
      issue_cycle.push_back(cycle);
    end
    if (out_valid) begin
      if (checked >= issued.size() || issue_cycle.size() == 0) begin
        $display("ERROR: unexpected result at cycle %0d", cycle);
        errors++;
      end else begin
        op = issued[checked];
        sent = issue_cycle.pop_front();
        if (cycle - sent != BOUNDARY_LATENCY) begin
          $display("ERROR: operation %0d latency %0d", checked, cycle - sent);
          errors++;
        end
        if (out_tag != TAG_BITS'(checked)) begin
          $display("ERROR: operation %0d tag %h", checked, out_tag);
          errors++;
        end
        if (out_diag !== op.new_diag || out_rotation !== op.rotation) begin
          if (errors < 20) begin
            $display("ERROR: operation %0d %s diag %h x %h m %0d", checked,
                     op.linear ? "flush" : "update", op.diag, op.x, op.forget);
            $display("  diag %h expected %h", out_diag, op.new_diag);
            $display("  rotation %h", out_rotation);
            $display("  expected %h", op.rotation);
          end
          errors++;
        end
        if (op.linear) checked_flush++;
        else checked_update++;
        checked++;
      end
    end
  end

endmodule
