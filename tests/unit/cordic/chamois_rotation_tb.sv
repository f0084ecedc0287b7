// Rotation cell against the reference vectors, update and flush operations mixed.
module chamois_rotation_tb #(
  parameter int CYCLES = chamois_pkg::ROTATION_CYCLES
);
  import chamois_pkg::*;

  typedef struct {
    logic        linear;
    logic [3:0]  forget;
    rotation_t   rotation;
    logic [63:0] r;
    logic [63:0] x;
    logic [63:0] new_r;
    logic [63:0] new_x;
  } operation_t;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [3:0]          in_forget = '0;
  logic [TAG_BITS-1:0] in_tag = '0;
  rotation_t           in_rotation = '0;
  logic [63:0]         in_r = '0;
  logic [63:0]         in_x = '0;
  logic                out_valid;
  logic [TAG_BITS-1:0] out_tag;
  logic [63:0]         out_r;
  logic [63:0]         out_x;

  chamois_rotation #(.CYCLES(CYCLES)) dut (.*);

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

  function automatic rotation_t random_rotation();
    rotation_t rotation;
    rotation = '0;
    rotation.zero_re = 1'($urandom);
    rotation.zero_im = 1'($urandom);
    rotation.quadrant = 2'($urandom);
    rotation.phase = CORDIC_ITERATIONS'($urandom);
    rotation.row = CORDIC_ITERATIONS'($urandom);
    rotation.quotient_re = LINEAR_DIGITS'($urandom);
    rotation.quotient_im = LINEAR_DIGITS'($urandom);
    return rotation;
  endfunction

  // VECTOR FILES
  // Fields that the mode does not use are random, to show that they are
  // ignored.
  function automatic void read_updates(string path);
    int fd;
    int fields;
    string header;
    logic [31:0] r_re, r_im, x_re, x_im, new_r_re, new_r_im, new_x_re, new_x_im;
    logic [3:0] forget;
    logic identity;
    logic [1:0] quadrant;
    logic [CORDIC_ITERATIONS-1:0] phase, row;
    operation_t op;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    void'($fgets(header, fd));
    forever begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", r_re, r_im, x_re, x_im,
                       forget, identity, quadrant, phase, row, new_r_re, new_r_im, new_x_re,
                       new_x_im);
      if (fields != 13) break;
      op.linear = 1'b0;
      op.forget = forget;
      op.rotation = random_rotation();
      op.rotation.linear = 1'b0;
      op.rotation.identity = identity;
      op.rotation.quadrant = quadrant;
      op.rotation.phase = phase;
      op.rotation.row = row;
      op.r = {r_re, r_im};
      op.x = {x_re, x_im};
      op.new_r = {new_r_re, new_r_im};
      op.new_x = {new_x_re, new_x_im};
      updates.push_back(op);
    end
    $fclose(fd);
  endfunction

  function automatic void read_flushes(string path);
    int fd;
    int fields;
    string header;
    logic [31:0] r_re, r_im, x_re, x_im, new_x_re, new_x_im;
    logic identity, zero_re, zero_im;
    logic [LINEAR_DIGITS-1:0] quotient_re, quotient_im;
    operation_t op;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    void'($fgets(header, fd));
    forever begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h\n", r_re, r_im, x_re, x_im,
                       identity, zero_re, zero_im, quotient_re, quotient_im, new_x_re, new_x_im);
      if (fields != 11) break;
      op.linear = 1'b1;
      op.forget = 4'($urandom_range(FORGET_MIN, FORGET_MAX));
      op.rotation = random_rotation();
      op.rotation.linear = 1'b1;
      op.rotation.identity = identity;
      op.rotation.zero_re = zero_re;
      op.rotation.zero_im = zero_im;
      op.rotation.quotient_re = quotient_re;
      op.rotation.quotient_im = quotient_im;
      op.r = {r_re, r_im};
      op.x = {x_re, x_im};
      op.new_r = {r_re, r_im};
      op.new_x = {new_x_re, new_x_im};
      flushes.push_back(op);
    end
    $fclose(fd);
  endfunction

  // STIMULUS
  // Operations issue in bursts at the full rate of one every CYCLES cycles
  // and with random gaps, update and flush picked at random.
  initial begin
    string dir;
    int seed;
    int burst;
    int wait_cycles;
    operation_t op;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "+vectors=DIR missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_updates({dir, "/rotate_update.txt"});
    read_flushes({dir, "/eliminate.txt"});
    if (updates.size() == 0 || flushes.size() == 0) $fatal(1, "no vectors in %s", dir);
    $display("rotation: %0d update and %0d flush vectors, issue interval %0d, latency %0d",
             updates.size(), flushes.size(), CYCLES, ROTATION_LATENCY);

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
        in_forget <= op.forget;
        in_rotation <= op.rotation;
        in_r <= op.r;
        in_x <= op.x;
        in_tag <= TAG_BITS'(issued.size());
        issued.push_back(op);
        wait_cycles = CYCLES;
      end else begin
        in_valid <= 1'b0;
        in_forget <= 4'($urandom);
        in_rotation <= random_rotation();
        in_r <= {$urandom, $urandom};
        in_x <= {$urandom, $urandom};
        in_tag <= TAG_BITS'($urandom);
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (ROTATION_LATENCY + 10) @(posedge clk);

    if (checked != issued.size()) begin
      $display("ERROR: %0d operations issued, %0d results", issued.size(), checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rotation interval %0d: %0d operations (%0d update, %0d flush)", CYCLES,
               checked, checked_update, checked_flush);
    end else begin
      $display("FAIL rotation interval %0d: %0d errors in %0d operations", CYCLES, errors,
               checked);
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
        if (cycle - sent != ROTATION_LATENCY) begin
          $display("ERROR: operation %0d latency %0d", checked, cycle - sent);
          errors++;
        end
        if (out_tag != TAG_BITS'(checked)) begin
          $display("ERROR: operation %0d tag %h", checked, out_tag);
          errors++;
        end
        if (out_r !== op.new_r || out_x !== op.new_x) begin
          if (errors < 20) begin
            $display("ERROR: operation %0d %s r %h x %h m %0d rotation %h", checked,
                     op.linear ? "flush" : "update", op.r, op.x, op.forget, op.rotation);
            $display("  r %h expected %h", out_r, op.new_r);
            $display("  x %h expected %h", out_x, op.new_x);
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
