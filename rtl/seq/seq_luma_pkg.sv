// ============================================================================
// seq_luma_pkg.sv : luma request and neighbour set types
// ============================================================================

package seq_luma_pkg;

  // --------------------------------------------------------------- announced TB
  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [7:0]  count_top;        // numSampT
    logic [7:0]  count_left;       // numSampL
    logic        top_from_memory;  // the above row lies in the unit above
  } announce_t;

  // --------------------------------------------------------------- returned data
  localparam logic [1:0] ROUTE_TOP       = 2'd0;
  localparam logic [1:0] ROUTE_LEFT      = 2'd1;
  localparam logic [1:0] ROUTE_COLOCATED = 2'd2;
  localparam logic [1:0] ROUTE_ROW       = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  last_beat;
    logic [1:0]  serial;           // announcement, for neighbour rows and columns
    logic [8:0]  word;             // first line memory word of a bottom row
  } route_t;

  // --------------------------------------------------------------- neighbour set
  typedef struct packed {
    logic [1:0]  serial;
    logic        top_from_memory;
    logic        top_requested;
    logic        left_requested;
    logic [11:0] x;
    logic [7:0]  count_top;
    logic [5:0]  rows_before;      // bottom rows requested ahead of the TB
  } gather_t;

endpackage
