// ============================================================================
// seq_luma_request.sv : luma request issue in announcement order
// ============================================================================

module seq_luma_request
  import seq_luma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] pic_width,
  input  logic [12:0] pic_height,
  // announced TBs
  input  logic        announce_valid,
  output logic        announce_ready,
  input  announce_t   announce,
  // unit ends
  input  logic        unit_end_valid,
  output logic        unit_end_ready,
  input  logic [11:0] unit_x,
  input  logic [11:0] unit_y,
  // requests
  output logic        request_valid,
  input  logic        request_ready,
  output logic [39:0] request,          // x, y, width, height
  output logic        route_valid,
  input  logic        route_ready,
  output route_t      route,
  output logic        gather_valid,
  input  logic        gather_ready,
  output gather_t     gather,
  output logic        busy
);

  // --------------------------------------------------------------- bottom rows
  // The chroma loops announce a TB only after every earlier unit has ended,
  // so the bottom rows of those units are requested ahead of the TB's luma.
  logic        row_fire;
  logic [11:0] row_y;
  logic [12:0] row_space;
  logic [7:0]  row_width;
  logic [5:0]  rows_requested;

  assign row_y     = ({1'b0, unit_y} + 13'd63 < pic_height) ? unit_y + 12'd63 : 12'(pic_height - 13'd1);
  assign row_space = pic_width - {1'b0, unit_x};
  assign row_width = (row_space < 13'd64) ? 8'(row_space) : 8'd64;

  assign row_fire       = unit_end_valid && request_ready && route_ready;
  assign unit_end_ready = row_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_requested <= '0;
    end else if (row_fire) begin
      rows_requested <= rows_requested + 6'd1;
    end
  end

  // --------------------------------------------------------------- announcements
  logic       top_done;
  logic       left_done;
  logic [1:0] serial;
  logic       need_top;
  logic       need_left;
  logic       issue;
  logic       last_request;

  assign need_top     = (announce.count_top != '0) && !announce.top_from_memory && !top_done;
  assign need_left    = (announce.count_left != '0) && !left_done;
  assign last_request = !need_top && !need_left;
  assign issue        = announce_valid && !unit_end_valid && request_ready && route_ready
                     && (!last_request || gather_ready);

  assign announce_ready = issue && last_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_done  <= 1'b0;
      left_done <= 1'b0;
      serial    <= '0;
    end else if (issue) begin
      if (need_top) begin
        top_done <= 1'b1;
      end else if (need_left) begin
        left_done <= 1'b1;
      end else begin
        top_done  <= 1'b0;
        left_done <= 1'b0;
        serial    <= serial + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------- request words
  logic [11:0] request_x;
  logic [11:0] request_y;
  logic [7:0]  request_width;
  logic [7:0]  request_height;

  always_comb begin
    route        = '0;
    route.serial = serial;
    if (unit_end_valid) begin
      request_x       = unit_x;
      request_y       = row_y;
      request_width   = row_width;
      request_height  = 8'd1;
      route.kind      = ROUTE_ROW;
      route.last_beat = 10'(row_width >> 2) - 10'd1;
      route.word      = 9'(unit_x >> 3);
    end else if (need_top) begin
      request_x       = announce.x;
      request_y       = announce.y - 12'd1;
      request_width   = announce.count_top;
      request_height  = 8'd1;
      route.kind      = ROUTE_TOP;
      route.last_beat = 10'(announce.count_top >> 2) - 10'd1;
    end else if (need_left) begin
      request_x       = announce.x - 12'd1;
      request_y       = announce.y;
      request_width   = 8'd1;
      request_height  = announce.count_left;
      route.kind      = ROUTE_LEFT;
      route.last_beat = 10'(announce.count_left >> 2) - 10'd1;
    end else begin
      request_x       = announce.x;
      request_y       = announce.y;
      request_width   = 8'd1 << announce.log2_width;
      request_height  = 8'd1 << announce.log2_height;
      route.kind      = ROUTE_COLOCATED;
      route.last_beat = 10'((13'd1 << (4'(announce.log2_width) + 4'(announce.log2_height))) >> 2) - 10'd1;
    end
  end

  assign request       = {request_x, request_y, request_width, request_height};
  assign request_valid = row_fire | issue;
  assign route_valid   = row_fire | issue;

  always_comb begin
    gather                 = '0;
    gather.serial        = serial;
    gather.top_from_memory = announce.top_from_memory;
    gather.top_requested   = (announce.count_top != '0) && !announce.top_from_memory;
    gather.left_requested  = (announce.count_left != '0);
    gather.x               = announce.x;
    gather.count_top       = announce.count_top;
    gather.rows_before     = rows_requested;
  end

  assign gather_valid = issue && last_request;
  assign busy         = announce_valid | unit_end_valid;

endmodule
