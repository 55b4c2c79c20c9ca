// ============================================================================
// nbr_mem.sv : line memory of Cb, Cr and luma
// ============================================================================

module nbr_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Cb plane
  input  logic        cb_rd_valid,
  output logic        cb_rd_ready,
  input  logic [8:0]  cb_rd_word,
  output logic        cb_rd_data_valid,
  output logic [79:0] cb_rd_data,
  input  logic        cb_wr_valid,
  output logic        cb_wr_ready,
  input  logic [8:0]  cb_wr_word,
  input  logic [79:0] cb_wr_data,

  // Cr plane
  input  logic        cr_rd_valid,
  output logic        cr_rd_ready,
  input  logic [8:0]  cr_rd_word,
  output logic        cr_rd_data_valid,
  output logic [79:0] cr_rd_data,
  input  logic        cr_wr_valid,
  output logic        cr_wr_ready,
  input  logic [8:0]  cr_wr_word,
  input  logic [79:0] cr_wr_data,

  // luma plane
  input  logic        luma_rd_valid,
  output logic        luma_rd_ready,
  input  logic [8:0]  luma_rd_word,
  output logic        luma_rd_data_valid,
  output logic [79:0] luma_rd_data,
  input  logic        luma_wr_valid,
  output logic        luma_wr_ready,
  input  logic [8:0]  luma_wr_word,
  input  logic [79:0] luma_wr_data
);

  nbr_mem_plane u_cb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_valid      (cb_rd_valid),
    .rd_ready      (cb_rd_ready),
    .rd_word       (cb_rd_word),
    .rd_data_valid (cb_rd_data_valid),
    .rd_data       (cb_rd_data),
    .wr_valid      (cb_wr_valid),
    .wr_ready      (cb_wr_ready),
    .wr_word       (cb_wr_word),
    .wr_data       (cb_wr_data)
  );

  nbr_mem_plane u_cr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_valid      (cr_rd_valid),
    .rd_ready      (cr_rd_ready),
    .rd_word       (cr_rd_word),
    .rd_data_valid (cr_rd_data_valid),
    .rd_data       (cr_rd_data),
    .wr_valid      (cr_wr_valid),
    .wr_ready      (cr_wr_ready),
    .wr_word       (cr_wr_word),
    .wr_data       (cr_wr_data)
  );

  nbr_mem_plane u_luma (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_valid      (luma_rd_valid),
    .rd_ready      (luma_rd_ready),
    .rd_word       (luma_rd_word),
    .rd_data_valid (luma_rd_data_valid),
    .rd_data       (luma_rd_data),
    .wr_valid      (luma_wr_valid),
    .wr_ready      (luma_wr_ready),
    .wr_word       (luma_wr_word),
    .wr_data       (luma_wr_data)
  );

endmodule
