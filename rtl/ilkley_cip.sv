// ============================================================================
// ilkley_cip.sv : chroma intra prediction and joint residual partition
// ============================================================================

module ilkley_cip
  import ilkley_pkg::*;
(
  // clocks and resets
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // coefficient link
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic        coef_header,
  input  logic [63:0] coef_data,

  // luma request
  output logic        luma_req_valid,
  input  logic        luma_req_ready,
  output logic [11:0] luma_req_x,
  output logic [11:0] luma_req_y,
  output logic [7:0]  luma_req_width,
  output logic [7:0]  luma_req_height,

  // reconstructed luma
  input  logic        luma_rec_valid,
  output logic        luma_rec_ready,
  input  logic [39:0] luma_rec_data,

  // luma residual
  output logic        luma_res_valid,
  input  logic        luma_res_ready,
  output logic [63:0] luma_res_data,
  output logic        luma_res_last,

  // reconstructed Cb
  output logic        chroma_cb_valid,
  input  logic        chroma_cb_ready,
  output logic [39:0] chroma_cb_data,
  output logic [11:0] chroma_cb_x,
  output logic [11:0] chroma_cb_y,
  output logic        chroma_cb_last,

  // reconstructed Cr
  output logic        chroma_cr_valid,
  input  logic        chroma_cr_ready,
  output logic [39:0] chroma_cr_data,
  output logic [11:0] chroma_cr_x,
  output logic [11:0] chroma_cr_y,
  output logic        chroma_cr_last,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic        core_rst_sync_n;

  // receiver to transform
  logic        job_valid;
  logic        job_ready;
  logic        job_header;
  logic [63:0] job_data;

  // receiver to predictor
  logic        cb_hdr_valid;
  logic        cb_hdr_ready;
  tb_header_t  cb_hdr;
  logic        cr_hdr_valid;
  logic        cr_hdr_ready;
  tb_header_t  cr_hdr;

  // transform to predictor
  logic        cb_res_valid;
  logic        cb_res_ready;
  logic [63:0] cb_res_data;
  logic        cb_res_last;
  logic        cr_res_valid;
  logic        cr_res_ready;
  logic [63:0] cr_res_data;
  logic        cr_res_last;

  // registers
  logic [12:0] pic_width;
  logic [12:0] pic_height;
  logic        ctu_128;
  logic [2:0]  stall;
  logic        unit_done;
  tb_header_t  last_header;

  // --------------------------------------------------------------- core reset
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // --------------------------------------------------------------- receiver
  coef_rx u_coef_rx (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_header  (coef_header),
    .coef_data    (coef_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_header   (job_header),
    .job_data     (job_data),
    .cb_hdr_valid (cb_hdr_valid),
    .cb_hdr_ready (cb_hdr_ready),
    .cb_hdr       (cb_hdr),
    .cr_hdr_valid (cr_hdr_valid),
    .cr_hdr_ready (cr_hdr_ready),
    .cr_hdr       (cr_hdr),
    .stall        (stall),
    .last_header  (last_header)
  );

  // --------------------------------------------------------------- transform
  itx #(
    .LANES (4)
  ) u_itx (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_header     (job_header),
    .job_data       (job_data),
    .luma_res_valid (luma_res_valid),
    .luma_res_ready (luma_res_ready),
    .luma_res_data  (luma_res_data),
    .luma_res_last  (luma_res_last),
    .cb_res_valid   (cb_res_valid),
    .cb_res_ready   (cb_res_ready),
    .cb_res_data    (cb_res_data),
    .cb_res_last    (cb_res_last),
    .cr_res_valid   (cr_res_valid),
    .cr_res_ready   (cr_res_ready),
    .cr_res_data    (cr_res_data),
    .cr_res_last    (cr_res_last),
    .busy           ()
  );

  // --------------------------------------------------------------- predictor
  pred u_pred (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pic_width       (pic_width),
    .pic_height      (pic_height),
    .ctu_128         (ctu_128),
    .cb_hdr_valid    (cb_hdr_valid),
    .cb_hdr_ready    (cb_hdr_ready),
    .cb_hdr          (cb_hdr),
    .cr_hdr_valid    (cr_hdr_valid),
    .cr_hdr_ready    (cr_hdr_ready),
    .cr_hdr          (cr_hdr),
    .cb_res_valid    (cb_res_valid),
    .cb_res_ready    (cb_res_ready),
    .cb_res_data     (cb_res_data),
    .cb_res_last     (cb_res_last),
    .cr_res_valid    (cr_res_valid),
    .cr_res_ready    (cr_res_ready),
    .cr_res_data     (cr_res_data),
    .cr_res_last     (cr_res_last),
    .luma_req_valid  (luma_req_valid),
    .luma_req_ready  (luma_req_ready),
    .luma_req_x      (luma_req_x),
    .luma_req_y      (luma_req_y),
    .luma_req_width  (luma_req_width),
    .luma_req_height (luma_req_height),
    .luma_rec_valid  (luma_rec_valid),
    .luma_rec_ready  (luma_rec_ready),
    .luma_rec_data   (luma_rec_data),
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
    .unit_done       (unit_done),
    .busy            ()
  );

  // --------------------------------------------------------------- registers
  regs u_regs (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .pic_width    (pic_width),
    .pic_height   (pic_height),
    .ctu_128      (ctu_128),
    .stall        (stall),
    .unit_done    (unit_done),
    .last_header  (last_header)
  );

  // --------------------------------------------------------------- scan
  // The chains are stitched by location after placement, which drives
  // scan_out and reads scan_in. Until then the outputs are tied low.
  assign scan_out = 9'd0;

endmodule
