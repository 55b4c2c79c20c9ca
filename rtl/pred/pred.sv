// ============================================================================
// pred.sv : chroma loops around the shared prediction core
// ============================================================================

module pred
  import ilkley_pkg::*;
  import pred_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] pic_width,
  input  logic [12:0] pic_height,
  input  logic        ctu_128,

  // chroma headers
  input  logic        cb_hdr_valid,
  output logic        cb_hdr_ready,
  input  tb_header_t  cb_hdr,
  input  logic        cr_hdr_valid,
  output logic        cr_hdr_ready,
  input  tb_header_t  cr_hdr,

  // chroma residuals
  input  logic        cb_res_valid,
  output logic        cb_res_ready,
  input  logic [63:0] cb_res_data,
  input  logic        cb_res_last,
  input  logic        cr_res_valid,
  output logic        cr_res_ready,
  input  logic [63:0] cr_res_data,
  input  logic        cr_res_last,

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

  // chroma ports
  output logic        chroma_cb_valid,
  input  logic        chroma_cb_ready,
  output logic [39:0] chroma_cb_data,
  output logic [11:0] chroma_cb_x,
  output logic [11:0] chroma_cb_y,
  output logic        chroma_cb_last,
  output logic        chroma_cr_valid,
  input  logic        chroma_cr_ready,
  output logic [39:0] chroma_cr_data,
  output logic [11:0] chroma_cr_x,
  output logic [11:0] chroma_cr_y,
  output logic        chroma_cr_last,

  output logic        unit_done,
  output logic        busy
);

  // ------------------------------------------------------------------------
  // Input registers, on the free-running clock
  // ------------------------------------------------------------------------

  logic        header_valid [2];
  logic        header_take  [2];
  tb_header_t  header       [2];
  logic [63:0] header_bits  [2];
  logic        residual_valid [2];
  logic        residual_take  [2];
  logic [64:0] residual       [2];

  pred_fifo #(.WIDTH(64), .DEPTH(2)) u_cb_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cb_hdr_valid),
    .in_ready  (cb_hdr_ready),
    .in_data   (cb_hdr),
    .out_valid (header_valid[0]),
    .out_ready (header_take[0]),
    .out_data  (header_bits[0]),
    .nonempty  ()
  );

  pred_fifo #(.WIDTH(64), .DEPTH(2)) u_cr_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cr_hdr_valid),
    .in_ready  (cr_hdr_ready),
    .in_data   (cr_hdr),
    .out_valid (header_valid[1]),
    .out_ready (header_take[1]),
    .out_data  (header_bits[1]),
    .nonempty  ()
  );

  // Four residual beats per plane let a 4x4 joint Cb-Cr or ACT TB, whose two
  // residuals arrive together, pass while the core predicts the other plane.
  pred_fifo #(.WIDTH(65), .DEPTH(4)) u_cb_residual (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cb_res_valid),
    .in_ready  (cb_res_ready),
    .in_data   ({cb_res_last, cb_res_data}),
    .out_valid (residual_valid[0]),
    .out_ready (residual_take[0]),
    .out_data  (residual[0]),
    .nonempty  ()
  );

  pred_fifo #(.WIDTH(65), .DEPTH(4)) u_cr_residual (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cr_res_valid),
    .in_ready  (cr_res_ready),
    .in_data   ({cr_res_last, cr_res_data}),
    .out_valid (residual_valid[1]),
    .out_ready (residual_take[1]),
    .out_data  (residual[1]),
    .nonempty  ()
  );

  assign header[0] = header_bits[0];
  assign header[1] = header_bits[1];

  // ------------------------------------------------------------------------
  // Unit clock
  // ------------------------------------------------------------------------

  logic unit_busy;
  logic wake;
  logic gated_clk;

  assign wake = header_valid[0] | header_valid[1] | residual_valid[0] | residual_valid[1];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_busy | wake | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Intake and availability
  // ------------------------------------------------------------------------

  logic     avail_valid [2];
  logic     avail_ready [2];
  tb_desc_t avail_desc  [2];
  logic     desc_valid  [2];
  logic     desc_ready  [2];
  tb_desc_t desc        [2];
  logic     desc_nonempty [2];
  logic     avail_busy    [2];

  for (genvar p = 0; p < 2; p++) begin : g_intake
    logic [$bits(tb_desc_t)-1:0] desc_bits;

    pred_avail u_avail (
      .clk        (gated_clk),
      .rst_n      (rst_n),
      .pic_width  (pic_width),
      .pic_height (pic_height),
      .ctu_128    (ctu_128),
      .in_valid   (header_valid[p]),
      .in_ready   (header_take[p]),
      .in_header  (header[p]),
      .out_valid  (avail_valid[p]),
      .out_ready  (avail_ready[p]),
      .out_desc   (avail_desc[p]),
      .busy       (avail_busy[p])
    );

    pred_fifo #(.WIDTH($bits(tb_desc_t)), .DEPTH(2)) u_desc (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (avail_valid[p]),
      .in_ready  (avail_ready[p]),
      .in_data   (avail_desc[p]),
      .out_valid (desc_valid[p]),
      .out_ready (desc_ready[p]),
      .out_data  (desc_bits),
      .nonempty  (desc_nonempty[p])
    );

    assign desc[p] = desc_bits;
  end

  // ------------------------------------------------------------------------
  // Reconstruction
  // ------------------------------------------------------------------------

  logic        flight_push;
  flight_t     flight_in;
  logic        flight_done;
  logic        flight_plane;
  logic        flight_unit_last;

  logic        pred_valid;
  logic        pred_ready;
  logic [39:0] pred_data;
  logic        pred_last;

  logic        rw_valid [2];
  logic [11:0] rw_x;
  logic [11:0] rw_y;
  logic [39:0] rw_data;
  logic        rw_right;
  logic        rw_bottom;
  logic        unit_out [2];
  logic        recon_busy;

  recon u_recon (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .job_push        (flight_push),
    .job_in          (flight_in),
    .job_done        (flight_done),
    .job_plane       (flight_plane),
    .job_unit_last   (flight_unit_last),
    .pred_valid      (pred_valid),
    .pred_ready      (pred_ready),
    .pred_data       (pred_data),
    .pred_last       (pred_last),
    .cb_res_valid    (residual_valid[0]),
    .cb_res_ready    (residual_take[0]),
    .cb_res_data     (residual[0][63:0]),
    .cb_res_last     (residual[0][64]),
    .cr_res_valid    (residual_valid[1]),
    .cr_res_ready    (residual_take[1]),
    .cr_res_data     (residual[1][63:0]),
    .cr_res_last     (residual[1][64]),
    .cb_rw_valid     (rw_valid[0]),
    .cr_rw_valid     (rw_valid[1]),
    .rw_x            (rw_x),
    .rw_y            (rw_y),
    .rw_data         (rw_data),
    .rw_right        (rw_right),
    .rw_bottom       (rw_bottom),
    .chroma_cb_valid (chroma_cb_valid),
    .chroma_cb_ready (chroma_cb_ready),
    .chroma_cb_data  (chroma_cb_data),
    .chroma_cb_x     (chroma_cb_x),
    .chroma_cb_y     (chroma_cb_y),
    .chroma_cb_last  (chroma_cb_last),
    .chroma_cr_valid (chroma_cr_valid),
    .chroma_cr_ready (chroma_cr_ready),
    .chroma_cr_data  (chroma_cr_data),
    .chroma_cr_x     (chroma_cr_x),
    .chroma_cr_y     (chroma_cr_y),
    .chroma_cr_last  (chroma_cr_last),
    .cb_unit_out     (unit_out[0]),
    .cr_unit_out     (unit_out[1]),
    .busy            (recon_busy)
  );

  // ------------------------------------------------------------------------
  // Planes
  // ------------------------------------------------------------------------

  logic        lm_rd_valid      [3];
  logic        lm_rd_ready      [3];
  logic [8:0]  lm_rd_word       [3];
  logic        lm_rd_data_valid [3];
  logic [79:0] lm_rd_data       [3];
  logic        lm_wr_valid      [3];
  logic        lm_wr_ready      [3];
  logic [8:0]  lm_wr_word       [3];
  logic [79:0] lm_wr_data       [3];

  logic        head_valid     [2];
  tb_desc_t    head_desc      [2];
  logic        head_ready     [2];
  logic        head_announced [2];
  logic        announce       [2];
  logic        handoff        [2];
  logic        in_flight      [2];
  logic        plane_busy     [2];
  logic [9:0]  plane_top      [2][129];
  logic [9:0]  plane_left     [2][129];
  logic        tb_done        [2];
  logic        tb_done_unit_last [2];

  for (genvar p = 0; p < 2; p++) begin : g_plane
    pred_plane u_plane (
      .clk            (gated_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .desc_valid     (desc_valid[p]),
      .desc_ready     (desc_ready[p]),
      .desc           (desc[p]),
      .rw_valid       (rw_valid[p]),
      .rw_x           (rw_x),
      .rw_y           (rw_y),
      .rw_data        (rw_data),
      .rw_right       (rw_right),
      .rw_bottom      (rw_bottom),
      .rd_valid       (lm_rd_valid[p]),
      .rd_ready       (lm_rd_ready[p]),
      .rd_word        (lm_rd_word[p]),
      .rd_data_valid  (lm_rd_data_valid[p]),
      .rd_data        (lm_rd_data[p]),
      .wr_valid       (lm_wr_valid[p]),
      .wr_ready       (lm_wr_ready[p]),
      .wr_word        (lm_wr_word[p]),
      .wr_data        (lm_wr_data[p]),
      .head_valid     (head_valid[p]),
      .head_desc      (head_desc[p]),
      .head_ready     (head_ready[p]),
      .head_announced (head_announced[p]),
      .announce       (announce[p]),
      .handoff        (handoff[p]),
      .job_ref_top    (plane_top[p]),
      .job_ref_left   (plane_left[p]),
      .in_flight      (in_flight[p]),
      .busy           (plane_busy[p])
    );

    assign tb_done[p]           = flight_done & (flight_plane == 1'(p));
    assign tb_done_unit_last[p] = flight_unit_last;
  end

  // ------------------------------------------------------------------------
  // Scheduling
  // ------------------------------------------------------------------------

  logic        job_valid;
  logic        job_ready;
  logic        job_plane;
  tb_desc_t    job_desc;
  logic [9:0]  job_ref_top  [129];
  logic [9:0]  job_ref_left [129];

  logic        ann_valid;
  logic        ann_ready;
  tb_header_t  ann_hdr;
  logic        ann_avail_top;
  logic        ann_avail_left;
  logic [7:0]  ann_num_top_right;
  logic [7:0]  ann_num_left_below;

  logic        unit_end_valid;
  logic        unit_end_ready;
  logic [11:0] unit_x;
  logic [11:0] unit_y;
  logic        unit_row_done;
  logic        sched_busy;

  pred_sched u_sched (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_desc          (head_desc),
    .head_ready         (head_ready),
    .head_announced     (head_announced),
    .in_flight          (in_flight),
    .residual_waiting   (residual_valid),
    .announce           (announce),
    .handoff            (handoff),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_plane          (job_plane),
    .job_desc           (job_desc),
    .job_flight         (flight_in),
    .ann_valid          (ann_valid),
    .ann_ready          (ann_ready),
    .ann_hdr            (ann_hdr),
    .ann_avail_top      (ann_avail_top),
    .ann_avail_left     (ann_avail_left),
    .ann_num_top_right  (ann_num_top_right),
    .ann_num_left_below (ann_num_left_below),
    .tb_done            (tb_done),
    .tb_done_unit_last  (tb_done_unit_last),
    .done_x             (rw_x),
    .done_y             (rw_y),
    .unit_out           (unit_out),
    .unit_end_valid     (unit_end_valid),
    .unit_end_ready     (unit_end_ready),
    .unit_x             (unit_x),
    .unit_y             (unit_y),
    .unit_row_done      (unit_row_done),
    .unit_done          (unit_done),
    .busy               (sched_busy)
  );

  assign flight_push = job_valid & job_ready;

  for (genvar i = 0; i < 129; i++) begin : g_job
    assign job_ref_top[i]  = job_plane ? plane_top[1][i] : plane_top[0][i];
    assign job_ref_left[i] = job_plane ? plane_left[1][i] : plane_left[0][i];
  end

  // ------------------------------------------------------------------------
  // Prediction core and luma sequencer
  // ------------------------------------------------------------------------

  logic        cclm_valid;
  logic        cclm_ready;
  logic [9:0]  cclm_luma_top  [128];
  logic [9:0]  cclm_luma_left [128];
  logic        colum_valid;
  logic        colum_ready;
  logic [39:0] colum_data;

  pred_core u_core (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_plane          (job_plane),
    .job_log2w_m2       (job_desc.header.log2w_m2),
    .job_log2h_m2       (job_desc.header.log2h_m2),
    .job_mode           (job_desc.header.mode),
    .job_ref_top        (job_ref_top),
    .job_ref_left       (job_ref_left),
    .job_avail_top      (job_desc.avail_top),
    .job_avail_left     (job_desc.avail_left),
    .job_num_top_right  ({1'b0, job_desc.num_top_right}),
    .job_num_left_below ({1'b0, job_desc.num_left_below}),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_data          (pred_data),
    .pred_last          (pred_last),
    .cclm_valid         (cclm_valid),
    .cclm_ready         (cclm_ready),
    .cclm_luma_top      (cclm_luma_top),
    .cclm_luma_left     (cclm_luma_left),
    .colum_valid        (colum_valid),
    .colum_ready        (colum_ready),
    .colum_data         (colum_data)
  );

  seq_luma u_seq_luma (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pic_width          (pic_width),
    .pic_height         (pic_height),
    .ctu_128            (ctu_128),
    .ann_valid          (ann_valid),
    .ann_ready          (ann_ready),
    .ann_hdr            (ann_hdr),
    .ann_avail_top      (ann_avail_top),
    .ann_avail_left     (ann_avail_left),
    .ann_num_top_right  (ann_num_top_right),
    .ann_num_left_below (ann_num_left_below),
    .unit_end_valid     (unit_end_valid),
    .unit_end_ready     (unit_end_ready),
    .unit_x             (unit_x),
    .unit_y             (unit_y),
    .unit_row_done      (unit_row_done),
    .luma_req_valid     (luma_req_valid),
    .luma_req_ready     (luma_req_ready),
    .luma_req_x         (luma_req_x),
    .luma_req_y         (luma_req_y),
    .luma_req_width     (luma_req_width),
    .luma_req_height    (luma_req_height),
    .luma_rec_valid     (luma_rec_valid),
    .luma_rec_ready     (luma_rec_ready),
    .luma_rec_data      (luma_rec_data),
    .cclm_valid         (cclm_valid),
    .cclm_ready         (cclm_ready),
    .cclm_luma_top      (cclm_luma_top),
    .cclm_luma_left     (cclm_luma_left),
    .colum_valid        (colum_valid),
    .colum_ready        (colum_ready),
    .colum_data         (colum_data),
    .lm_rd_valid        (lm_rd_valid[2]),
    .lm_rd_ready        (lm_rd_ready[2]),
    .lm_rd_word         (lm_rd_word[2]),
    .lm_rd_data_valid   (lm_rd_data_valid[2]),
    .lm_rd_data         (lm_rd_data[2]),
    .lm_wr_valid        (lm_wr_valid[2]),
    .lm_wr_ready        (lm_wr_ready[2]),
    .lm_wr_word         (lm_wr_word[2]),
    .lm_wr_data         (lm_wr_data[2])
  );

  // ------------------------------------------------------------------------
  // Line memory
  // ------------------------------------------------------------------------

  nbr_mem u_nbr_mem (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cb_rd_valid        (lm_rd_valid[0]),
    .cb_rd_ready        (lm_rd_ready[0]),
    .cb_rd_word         (lm_rd_word[0]),
    .cb_rd_data_valid   (lm_rd_data_valid[0]),
    .cb_rd_data         (lm_rd_data[0]),
    .cb_wr_valid        (lm_wr_valid[0]),
    .cb_wr_ready        (lm_wr_ready[0]),
    .cb_wr_word         (lm_wr_word[0]),
    .cb_wr_data         (lm_wr_data[0]),
    .cr_rd_valid        (lm_rd_valid[1]),
    .cr_rd_ready        (lm_rd_ready[1]),
    .cr_rd_word         (lm_rd_word[1]),
    .cr_rd_data_valid   (lm_rd_data_valid[1]),
    .cr_rd_data         (lm_rd_data[1]),
    .cr_wr_valid        (lm_wr_valid[1]),
    .cr_wr_ready        (lm_wr_ready[1]),
    .cr_wr_word         (lm_wr_word[1]),
    .cr_wr_data         (lm_wr_data[1]),
    .luma_rd_valid      (lm_rd_valid[2]),
    .luma_rd_ready      (lm_rd_ready[2]),
    .luma_rd_word       (lm_rd_word[2]),
    .luma_rd_data_valid (lm_rd_data_valid[2]),
    .luma_rd_data       (lm_rd_data[2]),
    .luma_wr_valid      (lm_wr_valid[2]),
    .luma_wr_ready      (lm_wr_ready[2]),
    .luma_wr_word       (lm_wr_word[2]),
    .luma_wr_data       (lm_wr_data[2])
  );

  // ------------------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------------------

  assign unit_busy = plane_busy[0] | plane_busy[1] | desc_nonempty[0] | desc_nonempty[1]
                   | avail_busy[0] | avail_busy[1]
                   | recon_busy | sched_busy;
  assign busy      = unit_busy | wake;

endmodule
