// Rotation cell: complex Givens rotation for updates, x - q*R for flushes.
module chamois_rotation import chamois_pkg::*; #(
  parameter int CYCLES = ROTATION_CYCLES
) (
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

  // A core takes one element every two cycles. At one cycle two cores take
  // turns.
  if (CYCLES >= 2) begin : single
    chamois_rotation_core u_core (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (in_valid),
      .in_forget   (in_forget),
      .in_tag      (in_tag),
      .in_rotation (in_rotation),
      .in_r        (in_r),
      .in_x        (in_x),
      .out_valid   (out_valid),
      .out_tag     (out_tag),
      .out_r       (out_r),
      .out_x       (out_x)
    );
  end else begin : pair
    logic                turn;
    logic [1:0]          valid;
    logic [TAG_BITS-1:0] tag [2];
    logic [63:0]         r [2];
    logic [63:0]         x [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn <= 1'b0;
      end else begin
        turn <= turn ^ in_valid;
      end
    end

    for (genvar n = 0; n < 2; n++) begin : core
      chamois_rotation_core u_core (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid & (turn == 1'(n))),
        .in_forget   (in_forget),
        .in_tag      (in_tag),
        .in_rotation (in_rotation),
        .in_r        (in_r),
        .in_x        (in_x),
        .out_valid   (valid[n]),
        .out_tag     (tag[n]),
        .out_r       (r[n]),
        .out_x       (x[n])
      );
    end

    assign out_valid = |valid;
    assign out_tag = valid[1] ? tag[1] : tag[0];
    assign out_r = valid[1] ? r[1] : r[0];
    assign out_x = valid[1] ? x[1] : x[0];
  end

endmodule
