// Shared sizes and constants of the Chamois-SIC canceller.
package chamois_pkg;

  // SIZES
  localparam int CHAINS = 8;
  localparam int TRANSMITTERS = 8;
  localparam int TAPS_PER_TRANSMITTER = 3;
  localparam int TAPS = TRANSMITTERS * TAPS_PER_TRANSMITTER;  // 24
  localparam int COLUMNS = TAPS + 1;                          // taps and right-hand column

  // SAMPLE TIMING
  localparam int SAMPLE_CYCLES = 32;
  localparam int FRAME_SAMPLES = 512;
  localparam int UPDATES_PER_FRAME = 16;
  localparam int FIRST_UPDATE_SAMPLE = 8;
  localparam int UPDATE_SPACING_SAMPLES = 19;
  localparam int SWAP_SAMPLE = 508;

  // WORD LENGTHS
  localparam int SAMPLE_BITS = 12;          // Q1.11
  localparam int WEIGHT_BITS = 23;          // Q3.20
  localparam int WEIGHT_FRACTION = 20;
  localparam int ENTRY_BITS = 32;           // Q8.24
  localparam int ENTRY_FRACTION = 24;
  localparam int INTERNAL_BITS = 40;        // Q13.27
  localparam int INTERNAL_FRACTION = 27;
  localparam int MAC_BITS = 40;

  // CORDIC
  localparam int CORDIC_ITERATIONS = 12;
  localparam int LINEAR_FIRST_SHIFT = -1;   // digits weigh 2^1 down to 2^-20
  localparam int LINEAR_DIGITS = 22;

  // Rotation-unit issue interval in cycles, 1 to 4.
  localparam int ROTATION_CYCLES = 2;

  // Unit latencies in cycles, from in_valid to out_valid.
  localparam int BOUNDARY_LATENCY = 28;
  localparam int ROTATION_LATENCY = 29;
  localparam int BOUNDARY_INTERVAL = 14;    // least cycles between boundary operations


  // PASS TAGS
  localparam int PASS_SLOTS = 3;
  localparam int TAG_BITS = 12;             // {slot[1:0], row[4:0], column[4:0]}

  // Directions that the boundary unit hands to the rotation unit.
  typedef struct packed {
    logic linear;                           // flush elimination
    logic identity;                         // update: x_i zero, flush: quotient zero
    logic zero_re;                          // flush: real quotient zero
    logic zero_im;                          // flush: imaginary quotient zero
    logic [1:0] quadrant;                   // 00 none, 01 (y,-x), 11 (-y,x)
    logic [CORDIC_ITERATIONS-1:0] phase;    // bit i set: s_i = +1
    logic [CORDIC_ITERATIONS-1:0] row;
    logic [LINEAR_DIGITS-1:0] quotient_re;  // bit b set: digit +1 of weight 2^(b-20)
    logic [LINEAR_DIGITS-1:0] quotient_im;
  } rotation_t;

  // FORGETTING AND START VALUES
  localparam int FORGET_MIN = 3;
  localparam int FORGET_MAX = 8;
  localparam int FORGET_DEFAULT = 6;
  localparam logic [31:0] DELTA_DEFAULT = 32'h0020_0000;  // 0.125
  localparam int DELAY_MIN = 2;
  localparam int DELAY_MAX = 60;
  localparam int DELAY_DEFAULT = 2;

  // MEMORIES
  localparam int HISTORY_WORDS = 64;
  localparam int HISTORY_BITS = 256;
  localparam int FACTOR_BANKS = 3;
  localparam int FACTOR_WORDS = 128;
  localparam int FACTOR_BITS = 64;
  localparam int WEIGHT_WORDS = 32;
  localparam int WEIGHT_WORD_BITS = 46;

endpackage
