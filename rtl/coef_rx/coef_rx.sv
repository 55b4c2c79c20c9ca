// ============================================================================
// coef_rx.sv : coefficient receiver, loop FIFOs and transform arbiter
// ============================================================================

module coef_rx
  import ilkley_pkg::*;
#(
  parameter int COEF_DEPTH   = 16,
  parameter int JOB_DEPTH    = 8,    // at least 2
  parameter int STREAM_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic        coef_header,
  input  logic [63:0] coef_data,
  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_header,
  output logic [63:0] job_data,
  output logic        cb_hdr_valid,
  input  logic        cb_hdr_ready,
  output tb_header_t  cb_hdr,
  output logic        cr_hdr_valid,
  input  logic        cr_hdr_ready,
  output tb_header_t  cr_hdr,
  output logic [2:0]  stall,
  output tb_header_t  last_header
);

  localparam int FIELD_BITS     = $bits(tb_header_t) - 12;
  localparam int JOB_COUNT_BITS = $clog2(JOB_DEPTH + 1);

  // --------------------------------------------------------------- link
  // The link registers run on the free clock, since a beat wakes the unit.
  logic        beat_valid;
  logic        beat_header;
  logic [63:0] beat_data;
  logic [2:0]  beat_loop;
  logic        beat_needs;
  logic        beat_cclm;
  logic [2:0]  beat_size;
  logic        beat_pop;

  coef_rx_link u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_header (coef_header),
    .coef_data   (coef_data),
    .beat_valid  (beat_valid),
    .beat_header (beat_header),
    .beat_data   (beat_data),
    .beat_loop   (beat_loop),
    .beat_needs  (beat_needs),
    .beat_cclm   (beat_cclm),
    .beat_size   (beat_size),
    .beat_pop    (beat_pop)
  );

  // --------------------------------------------------------------- unit clock
  logic busy;
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy || beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------- decode
  logic [2:0] job_full;
  logic [2:0] coef_full;
  logic [2:0] stream_full;
  logic [2:0] job_push;
  logic [2:0] coef_push;
  logic [2:0] stream_push;
  logic       header_pop;
  tb_header_t header;

  coef_rx_decode u_decode (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_header (beat_header),
    .beat_data   (beat_data),
    .beat_loop   (beat_loop),
    .beat_needs  (beat_needs),
    .beat_pop    (beat_pop),
    .job_full    (job_full),
    .coef_full   (coef_full),
    .stream_full (stream_full),
    .job_push    (job_push),
    .coef_push   (coef_push),
    .stream_push (stream_push),
    .header_pop  (header_pop),
    .header      (header),
    .last_header (last_header)
  );

  // --------------------------------------------------------------- loop FIFOs
  logic [2:0]                     job_head_valid;
  tb_header_t [2:0]               job_head;
  logic [2:0][2:0]                job_head_size;
  logic [2:0]                     job_pop;
  logic [2:0][JOB_COUNT_BITS-1:0] job_count;
  logic [2:0]                     job_empty;
  logic [2:0]                     coef_head_valid;
  logic [2:0][63:0]               coef_head;
  logic [2:0]                     coef_pop;

  for (genvar l = 0; l < 3; l++) begin : g_loop
    logic [FIELD_BITS-1:0] job_fields;

    // job entries carry the TB length code beside the header fields
    coef_rx_job_fifo #(
      .WIDTH (FIELD_BITS + 3),
      .DEPTH (JOB_DEPTH)
    ) u_job_fifo (
      .clk        (unit_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (job_push[l]),
      .push_data  ({beat_size, header[FIELD_BITS-1:0]}),
      .pop        (job_pop[l]),
      .head_valid (job_head_valid[l]),
      .head_data  ({job_head_size[l], job_fields}),
      .empty      (job_empty[l]),
      .full       (job_full[l]),
      .count      (job_count[l])
    );

    assign job_head[l] = tb_header_t'({12'd0, job_fields});

    coef_rx_fifo #(
      .WIDTH (64),
      .DEPTH (COEF_DEPTH)
    ) u_coef_fifo (
      .clk        (unit_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (coef_push[l]),
      .push_data  (beat_data),
      .pop        (coef_pop[l]),
      .head_valid (coef_head_valid[l]),
      .head_data  (coef_head[l]),
      .empty      (),
      .full       (coef_full[l]),
      .count      ()
    );
  end

  // --------------------------------------------------------------- chroma header streams
  logic cb_busy;
  logic cr_busy;

  assign stream_full[0] = 1'b0;

  coef_rx_stream #(
    .DEPTH (STREAM_DEPTH)
  ) u_cb_stream (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (stream_push[1]),
    .push_header (header),
    .full        (stream_full[1]),
    .busy        (cb_busy),
    .out_valid   (cb_hdr_valid),
    .out_ready   (cb_hdr_ready),
    .out_header  (cb_hdr)
  );

  coef_rx_stream #(
    .DEPTH (STREAM_DEPTH)
  ) u_cr_stream (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (stream_push[2]),
    .push_header (header),
    .full        (stream_full[2]),
    .busy        (cr_busy),
    .out_valid   (cr_hdr_valid),
    .out_ready   (cr_hdr_ready),
    .out_header  (cr_hdr)
  );

  // --------------------------------------------------------------- dependencies
  logic [2:0] eligible;
  logic       group;

  seq_dep #(
    .DEPTH (JOB_DEPTH)
  ) u_seq_dep (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .header_pop  (header_pop),
    .header      (header),
    .header_loop (beat_loop),
    .header_cclm (beat_cclm),
    .job_push    (job_push),
    .job_pop     (job_pop),
    .job_count   (job_count),
    .job_empty   (job_empty),
    .head_valid  (job_head_valid),
    .head        (job_head),
    .group       (group),
    .eligible    (eligible),
    .stall       (stall)
  );

  // --------------------------------------------------------------- arbiter
  itx_arb u_itx_arb (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_valid (job_head_valid),
    .head       (job_head),
    .head_size  (job_head_size),
    .eligible   (eligible),
    .head_pop   (job_pop),
    .coef_valid (coef_head_valid),
    .coef_data  (coef_head),
    .coef_pop   (coef_pop),
    .group      (group),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_header (job_header),
    .job_data   (job_data)
  );

  // --------------------------------------------------------------- activity
  assign busy = |job_head_valid || |coef_head_valid || cb_busy || cr_busy || job_valid || |stall;

endmodule
