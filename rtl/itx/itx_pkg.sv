// ============================================================================
// itx_pkg.sv : inverse transform descriptors, work items and tags
// ============================================================================

package itx_pkg;

  // --------------------------------------------------------------- row roles
  // Plain TBs send their residual. In an ACT CU the Y pass is held, a Cb
  // pass followed by a coded Cr pass sends G, and the last pass sends the
  // rest.
  localparam logic [1:0] ROLE_PLAIN  = 2'd0;
  localparam logic [1:0] ROLE_HOLD   = 2'd1;
  localparam logic [1:0] ROLE_MIDDLE = 2'd2;
  localparam logic [1:0] ROLE_FINAL  = 2'd3;

  // --------------------------------------------------------------- TB descriptor
  // One per TB in the job stream, from the column side to the loader.
  typedef struct packed {
    logic       coded;
    logic       small_tb;
    logic [2:0] log2w_m2;
    logic [2:0] log2h_m2;
    logic [1:0] comp;
    logic       act;
    logic [1:0] joint_mode;
    logic       joint_sign;
    logic       two_runs;
    logic [1:0] slot0;
    logic [1:0] slot1;
  } itx_desc_t;

  // --------------------------------------------------------------- output job
  // One per residual job: one plane of a plain or joint TB, or the passes of
  // an ACT CU. A plain job's comp is the plane it leaves on and its joint
  // mode is zero unless the TB is joint. An ACT job keeps its R residual in
  // the final TB's slot, in the inverse ACT buffer for small TBs, or nowhere
  // when no component is coded.
  typedef struct packed {
    logic [1:0] comp;
    logic [1:0] joint_mode;
    logic       joint_sign;
    logic       zero_y;
    logic       green_sent;
    logic       cb_before_cr;
    logic       after_cb;
    logic       small_tb;
    logic       staged;
    logic [1:0] slot;
    logic [2:0] log2w_m2;
    logic [2:0] log2h_m2;
  } itx_job_t;

  // --------------------------------------------------------------- parked R
  localparam logic [1:0] PARK_ZERO   = 2'd0;
  localparam logic [1:0] PARK_SLOT   = 2'd1;
  localparam logic [1:0] PARK_BUFFER = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] slot;
    logic       half;
    logic [7:0] beats_m1;
  } itx_park_t;

  // --------------------------------------------------------------- row work item
  // One staging fill, or one group of rows with zero input. A kept fill is
  // read again by the next item.
  typedef struct packed {
    logic       staged;
    logic       parity;
    logic       eight_rows;
    logic [2:0] log2w_m2;
    logic [1:0] role;
    logic       last_group;
    logic       keep;
    logic       opens_job;
    itx_job_t   job;
  } itx_item_t;

  // --------------------------------------------------------------- pass tags
  typedef struct packed {
    logic       small_tb;
    logic       parity;
    logic [1:0] slot0;
    logic [1:0] slot1;
    logic [4:0] column;
    logic [3:0] pair;
    logic [2:0] log2h_m2;
    logic       last;
  } itx_col_tag_t;

  typedef struct packed {
    logic [1:0] role;
    logic       small_tb;
    logic [3:0] base_low;
    logic [3:0] base_high;
    logic [3:0] pair;
    logic [2:0] log2w_m2;
    logic       last_row;
  } itx_row_tag_t;

endpackage
