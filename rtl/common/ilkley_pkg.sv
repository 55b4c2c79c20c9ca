// ============================================================================
// ilkley_pkg.sv : shared types and header field layout
// ============================================================================

package ilkley_pkg;

  // --------------------------------------------------------------- sizes
  localparam int SAMPLE_BITS = 10;
  localparam int COEF_BITS   = 16;
  localparam int RES_BITS    = 16;
  localparam int POS_BITS    = 12;

  // --------------------------------------------------------------- loops
  localparam logic [1:0] LOOP_LUMA = 2'd0;
  localparam logic [1:0] LOOP_CB   = 2'd1;
  localparam logic [1:0] LOOP_CR   = 2'd2;

  // --------------------------------------------------------------- tree types
  localparam logic [1:0] TREE_SINGLE      = 2'd0;
  localparam logic [1:0] TREE_DUAL_LUMA   = 2'd1;
  localparam logic [1:0] TREE_DUAL_CHROMA = 2'd2;

  // --------------------------------------------------------------- intra modes
  localparam logic [6:0] MODE_PLANAR = 7'd0;
  localparam logic [6:0] MODE_DC     = 7'd1;
  localparam logic [6:0] MODE_HOR    = 7'd18;
  localparam logic [6:0] MODE_VER    = 7'd50;
  localparam logic [6:0] MODE_LM     = 7'd81;
  localparam logic [6:0] MODE_LM_L   = 7'd82;
  localparam logic [6:0] MODE_LM_T   = 7'd83;

  // --------------------------------------------------------------- TB header
  // Field layout of the 64-bit header beat on the coefficient link.
  typedef struct packed {
    logic [11:0] reserved;     // 63:52, zero
    logic        coded;        // 51
    logic        joint_sign;   // 50
    logic [1:0]  joint_mode;   // 49:48
    logic        act;          // 47
    logic [6:0]  mode;         // 46:40
    logic [1:0]  tree;         // 39:38
    logic [2:0]  cu_log2h_m2;  // 37:35
    logic [2:0]  cu_log2w_m2;  // 34:32
    logic [11:0] y;            // 31:20
    logic [11:0] x;            // 19:8
    logic [2:0]  log2h_m2;     // 7:5
    logic [2:0]  log2w_m2;     // 4:2
    logic [1:0]  comp;         // 1:0
  } tb_header_t;

endpackage
