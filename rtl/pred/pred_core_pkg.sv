// ============================================================================
// pred_core_pkg.sv : prediction core types and mode tables
// ============================================================================

package pred_core_pkg;

  // --------------------------------------------------------------- job kinds
  localparam logic [1:0] KIND_ANGULAR = 2'd0;
  localparam logic [1:0] KIND_PLANAR  = 2'd1;
  localparam logic [1:0] KIND_DC      = 2'd2;
  localparam logic [1:0] KIND_CCLM    = 2'd3;

  // --------------------------------------------------------------- job setup
  // Decoded in the cycle a job is accepted. Angular modes are normalized so
  // that the main reference is always bank M: a horizontal-family job swaps
  // the above row and the left column when its references are captured.
  typedef struct packed {
    logic [1:0]         kind;
    logic               horizontal;
    logic               negative;     // negative angle, M extended from S
    logic               zero_angle;   // modes 18 and 50
    logic               pdpc_a;       // filter toward the side sample
    logic               pdpc_b;       // planar and DC, filter toward the above row
    logic [1:0]         nscale;
    logic signed [10:0] angle;
    logic [14:0]        inverse;      // inverse angle magnitude, 0 when unused
    logic [2:0]         log2_width;
    logic [2:0]         log2_height;
    logic [2:0]         log2_main;
    logic [2:0]         log2_side;
  } setup_t;

  // --------------------------------------------------------------- CCLM slots
  // One selected neighbour pair: position (q >> 1) + pattern * q on one side.
  // With both sides available, slots 2 and 3 read the left column with the
  // patterns of slots 0 and 1.
  typedef struct packed {
    logic       top;
    logic       pair;
    logic [1:0] pattern;
    logic [5:0] q;                    // 1 to 32
  } pick_t;

  // --------------------------------------------------------------- lane reads
  typedef struct packed {
    logic [6:0] even_index;           // M[2 * even_index]
    logic [5:0] odd_index;            // M[2 * odd_index + 1]
    logic       first_odd;            // the pair starts on the odd sample
    logic [6:0] side_index;           // S[side_index + 1]
  } lane_read_t;

  // --------------------------------------------------------------- beat fields
  typedef struct packed {
    logic [4:0] fraction;             // iFact
    logic [2:0] shift_a;              // weight 32 >> shift_a, 6 and above is 0
    logic [6:0] x1;                   // x + 1
    logic [9:0] luma;                 // co-located luma
  } lane_beat_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       zero_angle;
    logic       pdpc_a;
    logic       pdpc_b;
    logic [2:0] shift_b;
    logic [6:0] y1;                   // y + 1
    logic       tag;
    logic       last;
  } beat_t;

  // --------------------------------------------------------------- job constants
  typedef struct packed {
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [9:0] corner;
    logic [9:0] top_right;            // p[W][-1]
    logic [9:0] bottom_left;          // p[-1][H]
  } job_const_t;

  // ==========================================================================
  // Mode tables
  // ==========================================================================

  // intraPredAngle of a mapped mode, -14 to 80
  function automatic int angle_of(input int mode);
    int magnitude [0:16];
    int wide [0:13];
    magnitude = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32};
    wide      = '{35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512};
    if (mode >= 67) begin
      return wide[mode - 67];
    end
    if (mode < 2) begin
      return wide[-1 - mode];
    end
    if (mode <= 18) begin
      return magnitude[18 - mode];
    end
    if (mode <= 34) begin
      return -magnitude[mode - 18];
    end
    if (mode <= 50) begin
      return -magnitude[50 - mode];
    end
    return magnitude[mode - 50];
  endfunction

  // Round(16384 / angle) for an angle magnitude
  function automatic int inverse_of(input int magnitude);
    return (32768 / magnitude + 1) / 2;
  endfunction

  // Floor(Log2(3 * invAngle - 2)) - 8
  function automatic int pdpc_offset_of(input int magnitude);
    int value;
    int log2_value;
    value = 3 * inverse_of(magnitude) - 2;
    log2_value = 0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if ((value >> bit_index) != 0) begin
        log2_value = bit_index;
      end
    end
    return log2_value - 8;
  endfunction

endpackage
