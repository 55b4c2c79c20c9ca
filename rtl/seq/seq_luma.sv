// ============================================================================
// seq_luma.sv : luma requests and neighbours for CCLM TBs
// ============================================================================

module seq_luma
  import ilkley_pkg::*;
  import seq_luma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] pic_width,
  input  logic [12:0] pic_height,
  input  logic        ctu_128,
  // announced CCLM TBs
  input  logic        ann_valid,
  output logic        ann_ready,
  input  tb_header_t  ann_hdr,
  input  logic        ann_avail_top,
  input  logic        ann_avail_left,
  input  logic [7:0]  ann_num_top_right,
  input  logic [7:0]  ann_num_left_below,
  // unit bottom-row capture
  input  logic        unit_end_valid,
  output logic        unit_end_ready,
  input  logic [11:0] unit_x,
  input  logic [11:0] unit_y,
  output logic        unit_row_done,
  // luma ports
  output logic        luma_req_valid,
  input  logic        luma_req_ready,
  output logic [11:0] luma_req_x,
  output logic [11:0] luma_req_y,
  output logic [7:0]  luma_req_width,
  output logic [7:0]  luma_req_height,
  input  logic        luma_rec_valid,
  output logic        luma_rec_ready,
  input  logic [39:0] luma_rec_data,
  // to the prediction core
  output logic        cclm_valid,
  input  logic        cclm_ready,
  output logic [9:0]  cclm_luma_top  [128],
  output logic [9:0]  cclm_luma_left [128],
  output logic        colum_valid,
  input  logic        colum_ready,
  output logic [39:0] colum_data,
  // luma plane of the line memory
  output logic        lm_rd_valid,
  input  logic        lm_rd_ready,
  output logic [8:0]  lm_rd_word,
  input  logic        lm_rd_data_valid,
  input  logic [79:0] lm_rd_data,
  output logic        lm_wr_valid,
  input  logic        lm_wr_ready,
  output logic [8:0]  lm_wr_word,
  output logic [79:0] lm_wr_data
);

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic unit_clk;
  logic busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | ann_valid | unit_end_valid | luma_rec_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Announcements
  // ==========================================================================
  announce_t announce_in;

  always_comb begin
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [7:0]  width;
    logic [7:0]  height;
    logic [7:0]  top_right_used;
    logic [7:0]  left_below_used;

    log2_width      = ann_hdr.log2w_m2 + 3'd2;
    log2_height     = ann_hdr.log2h_m2 + 3'd2;
    width           = 8'd1 << log2_width;
    height          = 8'd1 << log2_height;
    top_right_used  = (ann_num_top_right < height) ? ann_num_top_right : height;
    left_below_used = (ann_num_left_below < width) ? ann_num_left_below : width;

    announce_in             = '0;
    announce_in.x           = ann_hdr.x;
    announce_in.y           = ann_hdr.y;
    announce_in.log2_width  = log2_width;
    announce_in.log2_height = log2_height;
    case (ann_hdr.mode)
      7'd81: begin
        announce_in.count_top  = ann_avail_top ? width : 8'd0;
        announce_in.count_left = ann_avail_left ? height : 8'd0;
      end
      7'd82: begin
        announce_in.count_left = ann_avail_left ? height + left_below_used : 8'd0;
      end
      default: begin
        announce_in.count_top = ann_avail_top ? width + top_right_used : 8'd0;
      end
    endcase

    announce_in.top_from_memory = (announce_in.count_top != '0) && (ann_hdr.y[5:0] == '0);
  end

  logic      announce_valid;
  logic      announce_ready;
  announce_t announce;

  seq_luma_fifo #(
    .WIDTH ($bits(announce_t)),
    .DEPTH (4)
  ) u_announce_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (ann_valid),
    .in_ready  (ann_ready),
    .in_data   (announce_in),
    .out_valid (announce_valid),
    .out_ready (announce_ready),
    .out_data  (announce)
  );

  logic        end_valid;
  logic        end_ready;
  logic [23:0] end_position;

  seq_luma_fifo #(
    .WIDTH (24),
    .DEPTH (2)
  ) u_end_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (unit_end_valid),
    .in_ready  (unit_end_ready),
    .in_data   ({unit_x, unit_y}),
    .out_valid (end_valid),
    .out_ready (end_ready),
    .out_data  (end_position)
  );

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic        request_valid;
  logic        request_ready;
  logic [39:0] request;
  logic        route_in_valid;
  logic        route_in_ready;
  route_t      route_in;
  logic        gather_in_valid;
  logic        gather_in_ready;
  gather_t     gather_in;
  logic        request_busy;

  seq_luma_request u_request (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .pic_width      (pic_width),
    .pic_height     (pic_height),
    .announce_valid (announce_valid),
    .announce_ready (announce_ready),
    .announce       (announce),
    .unit_end_valid (end_valid),
    .unit_end_ready (end_ready),
    .unit_x         (end_position[23:12]),
    .unit_y         (end_position[11:0]),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request        (request),
    .route_valid    (route_in_valid),
    .route_ready    (route_in_ready),
    .route          (route_in),
    .gather_valid   (gather_in_valid),
    .gather_ready   (gather_in_ready),
    .gather         (gather_in),
    .busy           (request_busy)
  );

  // --------------------------------------------------------------- request port
  // The port register is the head of a two-entry skid buffer, so the issue
  // logic sees a registered ready.
  logic [39:0] request_port;

  seq_luma_hold #(
    .WIDTH (40)
  ) u_request_port (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request),
    .out_valid (luma_req_valid),
    .out_ready (luma_req_ready),
    .out_data  (request_port)
  );

  assign luma_req_x      = request_port[39:28];
  assign luma_req_y      = request_port[27:16];
  assign luma_req_width  = request_port[15:8];
  assign luma_req_height = request_port[7:0];

  // ==========================================================================
  // Returned luma
  // ==========================================================================
  logic   route_valid;
  logic   route_ready;
  route_t route;

  seq_luma_fifo #(
    .WIDTH ($bits(route_t)),
    .DEPTH (8)
  ) u_route_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (route_in_valid),
    .in_ready  (route_in_ready),
    .in_data   (route_in),
    .out_valid (route_valid),
    .out_ready (route_ready),
    .out_data  (route)
  );

  logic        beat_valid;
  logic        beat_ready;
  logic [39:0] beat_data;

  seq_luma_fifo #(
    .WIDTH (40),
    .DEPTH (2)
  ) u_return_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (luma_rec_valid),
    .in_ready  (luma_rec_ready),
    .in_data   (luma_rec_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  logic        collecting;
  logic        gather_valid;
  logic        gather_ready;
  gather_t     gather;
  logic        neighbour_write;
  logic        neighbour_left;
  logic [4:0]  neighbour_group;
  logic        top_received;
  logic        left_received;
  logic        colocated_valid;
  logic        colocated_ready;
  logic        row_done;
  logic        route_busy;
  logic        row_write_valid;
  logic        row_write_ready;
  logic [8:0]  row_write_word;
  logic [79:0] row_write_data;

  seq_luma_route u_route (
    .clk                 (unit_clk),
    .rst_n               (rst_n),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .route_valid         (route_valid),
    .route_ready         (route_ready),
    .route               (route),
    .collecting          (collecting),
    .collecting_serial   (gather.serial),
    .neighbour_write     (neighbour_write),
    .neighbour_left      (neighbour_left),
    .neighbour_group     (neighbour_group),
    .top_received        (top_received),
    .left_received       (left_received),
    .colocated_valid     (colocated_valid),
    .colocated_ready     (colocated_ready),
    .row_write_valid     (row_write_valid),
    .row_write_ready     (row_write_ready),
    .row_write_word      (row_write_word),
    .row_write_data      (row_write_data),
    .row_done            (row_done),
    .busy                (route_busy)
  );

  // A bottom row counts as written once its last word has left the port.
  logic row_waiting;
  logic row_written;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      row_waiting <= 1'b0;
    end else if (row_done) begin
      row_waiting <= 1'b1;
    end else if (!lm_wr_valid) begin
      row_waiting <= 1'b0;
    end
  end

  assign row_written   = row_waiting & ~lm_wr_valid;
  assign unit_row_done = row_written;

  seq_luma_hold #(
    .WIDTH (89)
  ) u_write_port (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (row_write_valid),
    .in_ready  (row_write_ready),
    .in_data   ({row_write_word, row_write_data}),
    .out_valid (lm_wr_valid),
    .out_ready (lm_wr_ready),
    .out_data  ({lm_wr_word, lm_wr_data})
  );

  seq_luma_fifo #(
    .WIDTH (40),
    .DEPTH (4)
  ) u_colocated_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (colocated_valid),
    .in_ready  (colocated_ready),
    .in_data   (beat_data),
    .out_valid (colum_valid),
    .out_ready (colum_ready),
    .out_data  (colum_data)
  );

  // ==========================================================================
  // Neighbour sets
  // ==========================================================================
  logic       low_write;
  logic [4:0] low_group;
  logic       high_write;
  logic [4:0] high_group;
  logic       gather_busy;

  seq_luma_fifo #(
    .WIDTH ($bits(gather_t)),
    .DEPTH (4)
  ) u_gather_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .in_valid  (gather_in_valid),
    .in_ready  (gather_in_ready),
    .in_data   (gather_in),
    .out_valid (gather_valid),
    .out_ready (gather_ready),
    .out_data  (gather)
  );

  seq_luma_gather u_gather (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .gather_valid    (gather_valid),
    .gather_ready    (gather_ready),
    .gather          (gather),
    .collecting      (collecting),
    .top_received    (top_received),
    .left_received   (left_received),
    .row_done        (row_written),
    .read_valid      (lm_rd_valid),
    .read_ready      (lm_rd_ready),
    .read_word       (lm_rd_word),
    .read_data_valid (lm_rd_data_valid),
    .low_write       (low_write),
    .low_group       (low_group),
    .high_write      (high_write),
    .high_group      (high_group),
    .cclm_valid      (cclm_valid),
    .cclm_ready      (cclm_ready),
    .busy            (gather_busy)
  );

  seq_luma_neighbours u_neighbours (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_write (neighbour_write),
    .beat_left  (neighbour_left),
    .beat_group (neighbour_group),
    .beat_data  (beat_data),
    .low_write  (low_write),
    .low_group  (low_group),
    .high_write (high_write),
    .high_group (high_group),
    .word_data  (lm_rd_data),
    .top        (cclm_luma_top),
    .left       (cclm_luma_left)
  );

  assign busy = request_busy | luma_req_valid | ~request_ready | route_busy | beat_valid | colum_valid
              | gather_busy | lm_wr_valid | ~row_write_ready | row_waiting;

endmodule
