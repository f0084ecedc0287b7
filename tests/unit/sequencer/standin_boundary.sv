// Behavioural boundary unit with the latency and issue interval of the package.
module chamois_boundary import chamois_pkg::*, standin_math::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_linear,
  input  logic [3:0]          in_forget,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [31:0]         in_diag,
  input  logic [63:0]         in_x,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [31:0]         out_diag,
  output rotation_t           out_rotation
);

  logic                valid [BOUNDARY_LATENCY];
  logic [TAG_BITS-1:0] tag [BOUNDARY_LATENCY];
  logic [31:0]         diag [BOUNDARY_LATENCY];
  rotation_t           rot [BOUNDARY_LATENCY];

  logic [31:0] new_diag;
  rotation_t   new_rot;
  int          since_last;

  always @(posedge clk) begin
    standin_boundary_op(in_linear, in_forget, in_diag, in_x, new_diag, new_rot);
    valid[0] <= rst_n && in_valid;
    tag[0] <= in_tag;
    diag[0] <= in_valid ? new_diag : 'x;
    rot[0] <= in_valid ? new_rot : 'x;
    for (int k = 1; k < BOUNDARY_LATENCY; k++) begin
      valid[k] <= rst_n && valid[k-1];
      tag[k] <= tag[k-1];
      diag[k] <= diag[k-1];
      rot[k] <= rot[k-1];
    end
  end

  // Issue interval check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= BOUNDARY_INTERVAL;
    end else if (in_valid) begin
      if (since_last < BOUNDARY_INTERVAL) begin
        $error("boundary issued %0d cycles after the previous one", since_last);
      end
      since_last <= 1;
    end else begin
      since_last <= since_last + 1;
    end
  end

  assign out_valid = valid[BOUNDARY_LATENCY-1];
  assign out_tag = tag[BOUNDARY_LATENCY-1];
  assign out_diag = diag[BOUNDARY_LATENCY-1];
  assign out_rotation = rot[BOUNDARY_LATENCY-1];

endmodule
