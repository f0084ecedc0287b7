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

  // Stage 0 is the input register and stages 1 to 6 rotate x_j by the phase
  // directions. The row half then takes the real pair and, one cycle later,
  // the imaginary pair. With a new operation every cycle there is one row
  // half per pair and the pairs run together.
  localparam int STAGES = CORDIC_ITERATIONS / CORDIC_ITERATIONS_PER_STAGE;
  localparam int HIGH = LINEAR_DIGITS;
  localparam int BITS = 2 * LINEAR_DIGITS;
  localparam int STAGE_TERMS = 3;
  localparam int EARLY_DIGITS = STAGES * STAGE_TERMS / 2;
  localparam int LATE_DIGITS = LINEAR_DIGITS - EARLY_DIGITS;

  function automatic logic [39:0] internal(input logic [31:0] entry);
    return {{5{entry[31]}}, entry, 3'b000};
  endfunction

  function automatic logic [39:0] digit_term(input logic [31:0] entry, input int weight);
    if (weight < 0) begin
      return internal(entry) << (-weight);
    end
    return 40'($signed(internal(entry)) >>> weight);
  endfunction

  // The directions share one field with the digits, bit j holding real digit
  // j (weight 2^(1-j)) and bit HIGH+j imaginary digit j. The phase directions
  // sit on digits used in the phase stages and the row directions on digits
  // used in the row half.
  function automatic int phase_bit(input int i);
    return (i < STAGES) ? i : i + HIGH - STAGES;
  endfunction

  function automatic int row_bit(input int i);
    return (i < STAGES) ? EARLY_DIGITS + i : HIGH + EARLY_DIGITS + i - STAGES;
  endfunction

  // Term n of the early sum is digit n/2, real for even n. The x lane adds
  // re - qr*R.re + qi*R.im and the y lane im - qr*R.im - qi*R.re.
  function automatic logic [39:0] early_term(input int n, input bit imaginary_lane,
                                             input logic [31:0] real_part,
                                             input logic [31:0] imaginary_part,
                                             input logic enable_re, input logic enable_im);
    logic [39:0] value;
    if (n % 2 == 0) begin
      value = digit_term(imaginary_lane ? imaginary_part : real_part,
                         LINEAR_FIRST_SHIFT + n / 2) & {40{enable_re}};
    end else begin
      value = digit_term(imaginary_lane ? real_part : imaginary_part,
                         LINEAR_FIRST_SHIFT + n / 2) & {40{enable_im}};
    end
    return value;
  endfunction

  function automatic logic early_negate(input int n, input bit imaginary_lane,
                                        input logic [BITS-1:0] digits);
    if (n % 2 == 0) begin
      return digits[n / 2];
    end
    return digits[HIGH + n / 2] ~^ imaginary_lane;
  endfunction

  logic [STAGES:0]     valid;
  logic [STAGES:0]     flush;
  logic [STAGES:0]     linear;
  logic [STAGES:0]     enable_re;
  logic [STAGES:0]     enable_im;
  logic [TAG_BITS-1:0] tag [STAGES+1];
  logic [3:0]          forget [STAGES+1];
  logic [1:0]          quadrant;
  logic [BITS-1:0]     control [STAGES+1];
  logic [31:0]         r_re [STAGES+1];
  logic [31:0]         r_im [STAGES+1];
  logic [31:0]         x_re;
  logic [31:0]         x_im;
  logic [39:0]         lane_x [1:STAGES];
  logic [39:0]         lane_y [1:STAGES];
  logic [BITS-1:0]     control_next;
  logic                load_last;

  // INPUT REGISTER
  always_comb begin
    for (int j = 0; j < HIGH; j++) begin
      control_next[j] = in_rotation.quotient_re[HIGH - 1 - j];
      control_next[HIGH + j] = in_rotation.quotient_im[HIGH - 1 - j];
    end
    if (!in_rotation.linear) begin
      for (int i = 0; i < CORDIC_ITERATIONS; i++) begin
        control_next[phase_bit(i)] = in_rotation.phase[i];
        control_next[row_bit(i)] = in_rotation.row[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush[0] <= in_rotation.linear;
    linear[0] <= in_rotation.linear | in_rotation.identity;
    enable_re[0] <= in_rotation.linear & ~in_rotation.identity & ~in_rotation.zero_re;
    enable_im[0] <= in_rotation.linear & ~in_rotation.identity & ~in_rotation.zero_im;
    quadrant <= in_rotation.quadrant;
    tag[0] <= in_tag;
    forget[0] <= in_forget;
    control[0] <= control_next;
    r_re[0] <= in_r[63:32];
    r_im[0] <= in_r[31:0];
    x_re <= in_x[63:32];
    x_im <= in_x[31:0];
  end

  // PHASE ROTATION
  // In a flush each lane adds three terms of x - q*R per stage.
  for (genvar k = 1; k <= STAGES; k++) begin : phase
    localparam int FIRST = 2 * (k - 1);
    logic [39:0]      x_start;
    logic [39:0]      y_start;
    logic [39:0]      x_end;
    logic [39:0]      y_end;
    logic [2:0][39:0] x_term;
    logic [2:0][39:0] y_term;
    logic [2:0]       x_negate;
    logic [2:0]       y_negate;
    logic [1:0]       direction;

    for (genvar t = 0; t < STAGE_TERMS; t++) begin : term
      localparam int N = STAGE_TERMS * (k - 1) + t;
      assign x_term[t] = early_term(N, 1'b0, r_re[k-1], r_im[k-1], enable_re[k-1],
                                    enable_im[k-1]);
      assign y_term[t] = early_term(N, 1'b1, r_re[k-1], r_im[k-1], enable_re[k-1],
                                    enable_im[k-1]);
      assign x_negate[t] = early_negate(N, 1'b0, control[k-1]);
      assign y_negate[t] = early_negate(N, 1'b1, control[k-1]);
    end
    assign direction = {control[k-1][phase_bit(FIRST + 1)], control[k-1][phase_bit(FIRST)]};

    if (k == 1) begin : turn
      assign x_start = internal(x_re);
      assign y_start = internal(x_im);

      chamois_turn_pair u_pair (
        .linear    (linear[0]),
        .quadrant  (quadrant),
        .direction (direction),
        .x_negate  (x_negate),
        .y_negate  (y_negate),
        .x_term    (x_term),
        .y_term    (y_term),
        .x_in      (x_start),
        .y_in      (y_start),
        .x_out     (x_end),
        .y_out     (y_end)
      );
    end else begin : plain
      assign x_start = lane_x[k-1];
      assign y_start = lane_y[k-1];

      chamois_cordic_pair #(.SHIFT(FIRST)) u_pair (
        .linear    (linear[k-1]),
        .direction (direction),
        .x_negate  (x_negate),
        .y_negate  (y_negate),
        .x_term    (x_term),
        .y_term    (y_term),
        .x_in      (x_start),
        .y_in      (y_start),
        .x_out     (x_end),
        .y_out     (y_end)
      );
    end

    if (k < STAGES || CYCLES == 1) begin : register
      always_ff @(posedge clk) begin
        lane_x[k] <= x_end;
        lane_y[k] <= y_end;
      end
    end else begin : hold
      // The last register holds its operation for the imaginary pair.
      always_ff @(posedge clk) begin
        if (load_last) begin
          lane_x[k] <= x_end;
          lane_y[k] <= y_end;
        end
      end
    end
  end

  assign load_last = valid[STAGES-1] || CYCLES == 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      flush[s] <= flush[s-1];
      linear[s] <= linear[s-1];
      enable_re[s] <= enable_re[s-1];
      enable_im[s] <= enable_im[s-1];
      tag[s] <= tag[s-1];
      forget[s] <= forget[s-1];
      control[s] <= control[s-1];
      r_re[s] <= r_re[s-1];
      r_im[s] <= r_im[s-1];
    end
    if (load_last) begin
      flush[STAGES] <= flush[STAGES-1];
      linear[STAGES] <= linear[STAGES-1];
      enable_re[STAGES] <= enable_re[STAGES-1];
      enable_im[STAGES] <= enable_im[STAGES-1];
      tag[STAGES] <= tag[STAGES-1];
      forget[STAGES] <= forget[STAGES-1];
      control[STAGES] <= control[STAGES-1];
      r_re[STAGES] <= r_re[STAGES-1];
      r_im[STAGES] <= r_im[STAGES-1];
    end
  end

  // ROW HALVES
  logic [2*LATE_DIGITS-1:0] row_control;

  assign row_control = {control[STAGES][HIGH + EARLY_DIGITS +: LATE_DIGITS],
                        control[STAGES][EARLY_DIGITS +: LATE_DIGITS]};

  if (CYCLES == 1) begin : pair
    logic                valid_re;
    logic [TAG_BITS-1:0] tag_re;
    logic                unused_valid_im;   // the halves run in step
    logic                unused_part_re;
    logic                unused_part_im;
    logic [TAG_BITS-1:0] unused_tag_im;
    logic [31:0]         r_re_out;
    logic [31:0]         r_im_out;
    logic [31:0]         x_re_out;
    logic [31:0]         x_im_out;

    chamois_rotation_row u_real (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (valid[STAGES]),
      .in_part      (1'b0),
      .in_flush     (flush[STAGES]),
      .in_linear    (linear[STAGES]),
      .in_enable_re (enable_re[STAGES]),
      .in_enable_im (enable_im[STAGES]),
      .in_forget    (forget[STAGES]),
      .in_tag       (tag[STAGES]),
      .in_control   (row_control),
      .in_u         (lane_x[STAGES]),
      .in_r_own     (r_re[STAGES]),
      .in_r_other   (r_im[STAGES]),
      .out_valid    (valid_re),
      .out_part     (unused_part_re),
      .out_tag      (tag_re),
      .out_r        (r_re_out),
      .out_x        (x_re_out)
    );

    chamois_rotation_row u_imaginary (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (valid[STAGES]),
      .in_part      (1'b1),
      .in_flush     (flush[STAGES]),
      .in_linear    (linear[STAGES]),
      .in_enable_re (enable_re[STAGES]),
      .in_enable_im (enable_im[STAGES]),
      .in_forget    (forget[STAGES]),
      .in_tag       (tag[STAGES]),
      .in_control   (row_control),
      .in_u         (lane_y[STAGES]),
      .in_r_own     (r_im[STAGES]),
      .in_r_other   (r_re[STAGES]),
      .out_valid    (unused_valid_im),
      .out_part     (unused_part_im),
      .out_tag      (unused_tag_im),
      .out_r        (r_im_out),
      .out_x        (x_im_out)
    );

    // One more register keeps the latency of the shared row half.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= valid_re;
      end
    end

    always_ff @(posedge clk) begin
      out_tag <= tag_re;
      out_r <= {r_re_out, r_im_out};
      out_x <= {x_re_out, x_im_out};
    end
  end else begin : shared
    logic                second;
    logic                row_valid;
    logic                row_part;
    logic [TAG_BITS-1:0] row_tag;
    logic [31:0]         row_r;
    logic [31:0]         row_x;
    logic [31:0]         held_r;
    logic [31:0]         held_x;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else begin
        second <= valid[STAGES];
      end
    end

    chamois_rotation_row u_row (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (valid[STAGES] | second),
      .in_part      (second),
      .in_flush     (flush[STAGES]),
      .in_linear    (linear[STAGES]),
      .in_enable_re (enable_re[STAGES]),
      .in_enable_im (enable_im[STAGES]),
      .in_forget    (forget[STAGES]),
      .in_tag       (tag[STAGES]),
      .in_control   (row_control),
      .in_u         (second ? lane_y[STAGES] : lane_x[STAGES]),
      .in_r_own     (second ? r_im[STAGES] : r_re[STAGES]),
      .in_r_other   (second ? r_re[STAGES] : r_im[STAGES]),
      .out_valid    (row_valid),
      .out_part     (row_part),
      .out_tag      (row_tag),
      .out_r        (row_r),
      .out_x        (row_x)
    );

    // The real pair leaves one cycle before the imaginary pair.
    always_ff @(posedge clk) begin
      if (row_valid && !row_part) begin
        held_r <= row_r;
        held_x <= row_x;
      end
    end

    assign out_valid = row_valid & row_part;
    assign out_tag = row_tag;
    assign out_r = {held_r, row_r};
    assign out_x = {held_x, row_x};
  end

endmodule
