// ============================================================================
// pred_pkg.sv : chroma loop descriptor types
// ============================================================================

package pred_pkg;

  import ilkley_pkg::*;

  // --------------------------------------------------------------- TB descriptor
  // A chroma TB after intake, with its neighbour availability resolved.
  typedef struct packed {
    tb_header_t  header;
    logic        avail_left;
    logic        avail_top;
    logic [6:0]  num_top_right;    // available samples right of W, 0..W
    logic [6:0]  num_left_below;   // available samples below H, 0..H
    logic        has_residual;
    logic        is_cclm;
    logic        unit_last;        // holds the bottom-right sample of its 64x64 unit
    logic        ctu_top;          // top row of a CTU below the first CTU row
  } tb_desc_t;

  // --------------------------------------------------------------- job in flight
  typedef struct packed {
    logic        plane;            // 0 Cb, 1 Cr
    logic [11:0] x;
    logic [11:0] y;
    logic [2:0]  log2w_m2;
    logic [2:0]  log2h_m2;
    logic        has_residual;
    logic        unit_last;
  } flight_t;

  // --------------------------------------------------------------- functions
  function automatic logic is_small(input logic [2:0] log2w_m2, input logic [2:0] log2h_m2);
    return (log2w_m2 <= 3'd1) && (log2h_m2 <= 3'd1);
  endfunction

endpackage
