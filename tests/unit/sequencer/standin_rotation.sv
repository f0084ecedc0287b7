// Behavioural rotation unit with the latency and issue interval of the real one.
module chamois_rotation import chamois_pkg::*, standin_math::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [3:0]          in_forget,
  input  logic [TAG_BITS-1:0] in_tag,
  input  rotation_t           in_rotation,
  input  logic [63:0]         in_r,
  input  logic [63:0]         in_x,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [63:0]         out_r,
  output logic [63:0]         out_x
);

  logic                valid [ROTATION_LATENCY];
  logic [TAG_BITS-1:0] tag [ROTATION_LATENCY];
  logic [63:0]         r [ROTATION_LATENCY];
  logic [63:0]         x [ROTATION_LATENCY];
  int                  since_last;

  logic [63:0] new_r;
  logic [63:0] new_x;

  always @(posedge clk) begin
    standin_rotation_op(in_rotation, in_forget, in_r, in_x, new_r, new_x);
    valid[0] <= rst_n && in_valid;
    tag[0] <= in_tag;
    r[0] <= in_valid ? new_r : 'x;
    x[0] <= in_valid ? new_x : 'x;
    for (int k = 1; k < ROTATION_LATENCY; k++) begin
      valid[k] <= rst_n && valid[k-1];
      tag[k] <= tag[k-1];
      r[k] <= r[k-1];
      x[k] <= x[k-1];
    end
  end

  // Issue interval check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= ROTATION_CYCLES;
    end else if (in_valid) begin
      if (since_last < ROTATION_CYCLES) begin
        $error("rotation issued %0d cycles after the previous one", since_last);
      end
      since_last <= 1;
    end else begin
      since_last <= since_last + 1;
    end
  end

  assign out_valid = valid[ROTATION_LATENCY-1];
  assign out_tag = tag[ROTATION_LATENCY-1];
  assign out_r = r[ROTATION_LATENCY-1];
  assign out_x = x[ROTATION_LATENCY-1];

endmodule
