// ============================================================================
// pred_core.sv : chroma intra prediction core
// ============================================================================

module pred_core
  import pred_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // job
  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_plane,
  input  logic [2:0]  job_log2w_m2,
  input  logic [2:0]  job_log2h_m2,
  input  logic [6:0]  job_mode,
  input  logic [9:0]  job_ref_top  [129],
  input  logic [9:0]  job_ref_left [129],
  input  logic        job_avail_top,
  input  logic        job_avail_left,
  input  logic [7:0]  job_num_top_right,
  input  logic [7:0]  job_num_left_below,
  // predicted samples
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [39:0] pred_data,
  output logic        pred_last,
  // luma for CCLM
  input  logic        cclm_valid,
  output logic        cclm_ready,
  input  logic [9:0]  cclm_luma_top  [128],
  input  logic [9:0]  cclm_luma_left [128],
  input  logic        colum_valid,
  output logic        colum_ready,
  input  logic [39:0] colum_data
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk;
  logic pipe_clk;
  logic busy;
  logic advance;
  logic pipe_active;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (busy | job_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      ((advance & pipe_active) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ==========================================================================
  // Job intake
  // ==========================================================================
  setup_t           setup_in;
  logic [3:0][16:0] angle_base_in;
  logic [3:0][16:0] inverse_base_in;
  logic [3:0][20:0] inverse_ahead_in;
  pick_t [3:0]      picks_in;
  logic             no_neighbours_in;

  pred_core_decode u_decode (
    .log2w_m2       (job_log2w_m2),
    .log2h_m2       (job_log2h_m2),
    .mode           (job_mode),
    .avail_top      (job_avail_top),
    .avail_left     (job_avail_left),
    .num_top_right  (job_num_top_right),
    .num_left_below (job_num_left_below),
    .setup          (setup_in),
    .angle_base     (angle_base_in),
    .inverse_base   (inverse_base_in),
    .inverse_ahead  (inverse_ahead_in),
    .picks          (picks_in),
    .no_neighbours  (no_neighbours_in)
  );

  logic gen_busy;
  logic idx_valid;
  logic extend_active;
  logic cclm_busy;
  logic dc_busy;
  logic accept;
  logic job_tag;
  logic new_tag;

  assign job_ready = rst_n & ~gen_busy & ~extend_active & ~cclm_busy & ~dc_busy & (~idx_valid | advance);
  assign accept    = job_valid & job_ready;
  assign new_tag   = ~job_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_tag <= 1'b0;
    end else if (accept) begin
      job_tag <= new_tag;
    end
  end

  // --------------------------------------------------------------- job constants
  // Two sets, selected by each beat's tag, because the last beats of one job
  // are still in the pipeline while the next job starts.
  job_const_t         job_const     [2];
  logic [9:0]         dc_value      [2];
  logic signed [4:0]  slope         [2];
  logic [3:0]         shift         [2];
  logic [9:0]         offset        [2];
  logic signed [14:0] offset_scaled [2];

  logic [2:0]         log2_width;
  logic [2:0]         log2_height;
  logic [9:0]         dc_result;
  logic               dc_write;
  logic               dc_tag;
  logic signed [4:0]  slope_result;
  logic [3:0]         shift_result;
  logic [9:0]         offset_result;
  logic signed [14:0] scaled_result;
  logic               slope_write;
  logic               offset_write;
  logic               cclm_tag;

  assign log2_width  = job_log2w_m2 + 3'd2;
  assign log2_height = job_log2h_m2 + 3'd2;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      job_const[new_tag].log2_width  <= log2_width;
      job_const[new_tag].log2_height <= log2_height;
      job_const[new_tag].corner      <= job_ref_top[0];
      job_const[new_tag].top_right   <= job_ref_top[(8'd1 << log2_width) + 8'd1];
      job_const[new_tag].bottom_left <= job_ref_left[(8'd1 << log2_height) + 8'd1];
    end
    if (dc_write) begin
      dc_value[dc_tag] <= dc_result;
    end
    if (slope_write) begin
      slope[cclm_tag] <= slope_result;
      shift[cclm_tag] <= shift_result;
    end
    if (offset_write) begin
      offset[cclm_tag]        <= offset_result;
      offset_scaled[cclm_tag] <= scaled_result;
    end
  end

  // ==========================================================================
  // References
  // ==========================================================================
  lane_read_t [3:0] idx_read;
  lane_read_t [3:0] read;
  logic [3:0][9:0]  first;
  logic [3:0][9:0]  second;
  logic [3:0][9:0]  side;
  logic [9:0]       main_bank [129];
  logic [9:0]       side_bank [129];
  logic [3:0][6:0]  extend_index;
  logic             extend_write;
  logic [4:0]       extend_group;

  // Each source holds its indices at zero while it does not read, so the
  // sources merge by OR and the wide bank selects wait on no multiplexer.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read[k]            = idx_read[k];
      read[k].side_index = idx_read[k].side_index | extend_index[k];
    end
  end

  pred_core_refs u_refs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (accept),
    .swap         (setup_in.horizontal),
    .ref_top      (job_ref_top),
    .ref_left     (job_ref_left),
    .extend_write (extend_write),
    .extend_group (extend_group),
    .extend_data  (side),
    .read         (read),
    .first        (first),
    .second       (second),
    .side         (side),
    .main_bank    (main_bank),
    .side_bank    (side_bank)
  );

  pred_core_extend u_extend (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .accept          (accept),
    .setup_in        (setup_in),
    .inverse_base_in (inverse_base_in),
    .inverse_ahead_in (inverse_ahead_in),
    .active          (extend_active),
    .side_index      (extend_index),
    .write           (extend_write),
    .group           (extend_group)
  );

  pred_core_dc u_dc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (accept && setup_in.kind == KIND_DC),
    .tag_in      (new_tag),
    .log2_width  (log2_width),
    .log2_height (log2_height),
    .main_bank   (main_bank),
    .side_bank   (side_bank),
    .busy        (dc_busy),
    .write       (dc_write),
    .tag         (dc_tag),
    .value       (dc_result)
  );

  // A CCLM job's first beat leaves in the cycle its luma neighbours are
  // taken, since the model is needed only from the third arithmetic stage.
  logic cclm_go;

  pred_core_cclm u_cclm (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .accept           (accept && setup_in.kind == KIND_CCLM),
    .picks_in         (picks_in),
    .no_neighbours_in (no_neighbours_in),
    .tag_in           (new_tag),
    .main_bank        (main_bank),
    .side_bank        (side_bank),
    .cclm_valid       (cclm_valid),
    .cclm_ready       (cclm_ready),
    .cclm_luma_top    (cclm_luma_top),
    .cclm_luma_left   (cclm_luma_left),
    .go               (cclm_go),
    .busy             (cclm_busy),
    .write_slope      (slope_write),
    .write_offset     (offset_write),
    .tag              (cclm_tag),
    .slope            (slope_result),
    .shift            (shift_result),
    .offset           (offset_result),
    .offset_scaled    (scaled_result)
  );

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================
  // Every stage moves together when the output register is empty or read.
  // Stages: beat register (reads the banks), select, three arithmetic stages,
  // filter into the output register.
  lane_beat_t [3:0] idx_lane;
  beat_t            idx_beat;
  logic             fire;
  logic             valid_read;
  logic             valid_one;
  logic             valid_two;
  logic             valid_mid;
  logic             valid_three;
  logic             out_valid;
  beat_t            beat_read;
  beat_t            beat_one;
  beat_t            beat_two;
  beat_t            beat_mid;
  beat_t            beat_three;
  logic             out_last;

  assign advance     = ~out_valid | pred_ready;
  assign pipe_active = gen_busy | idx_valid | valid_read | valid_one | valid_two | valid_mid | valid_three;
  assign busy        = pipe_active | out_valid | extend_active | cclm_busy | dc_busy;

  pred_core_beat u_beat (
    .clk             (core_clk),
    .pipe_clk        (pipe_clk),
    .rst_n           (rst_n),
    .accept          (accept),
    .setup_in        (setup_in),
    .angle_base_in   (angle_base_in),
    .inverse_base_in (inverse_base_in),
    .tag_in          (new_tag),
    .advance         (advance),
    .cclm_go         (cclm_go | cclm_ready),
    .colum_valid     (colum_valid),
    .colum_ready     (colum_ready),
    .colum_data      (colum_data),
    .busy            (gen_busy),
    .fire            (fire),
    .read            (idx_read),
    .lane            (idx_lane),
    .beat            (idx_beat)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idx_valid   <= 1'b0;
      valid_read  <= 1'b0;
      valid_one   <= 1'b0;
      valid_two   <= 1'b0;
      valid_mid   <= 1'b0;
      valid_three <= 1'b0;
      out_valid   <= 1'b0;
    end else if (advance) begin
      idx_valid   <= fire;
      valid_read  <= idx_valid;
      valid_one   <= valid_read;
      valid_two   <= valid_one;
      valid_mid   <= valid_two;
      valid_three <= valid_mid;
      out_valid   <= valid_three;
    end
  end

  always_ff @(posedge pipe_clk) begin
    beat_read  <= idx_beat;
    beat_one   <= beat_read;
    beat_two   <= beat_one;
    beat_mid   <= beat_two;
    beat_three <= beat_mid;
    out_last   <= beat_three.last;
  end

  // --------------------------------------------------------------- lanes
  job_const_t const_select;
  job_const_t const_one;
  job_const_t const_two;
  job_const_t const_mid;

  assign const_select = job_const[beat_read.tag];
  assign const_one    = job_const[beat_one.tag];
  assign const_two    = job_const[beat_two.tag];
  assign const_mid    = job_const[beat_mid.tag];

  // A DC job's value is written in the cycle its first beat reaches the third
  // arithmetic stage, so that stage takes it from the writer.
  logic [9:0] dc_mid;

  assign dc_mid = (dc_write && dc_tag == beat_mid.tag) ? dc_result : dc_value[beat_mid.tag];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    pred_core_lane u_lane (
      .clk             (pipe_clk),
      .first           (first[k]),
      .second          (second[k]),
      .side            (side[k]),
      .lane_in         (idx_lane[k]),
      .beat_select     (beat_read),
      .top_right       (const_select.top_right),
      .bottom_left     (const_select.bottom_left),
      .beat_one        (beat_one),
      .beat_two        (beat_two),
      .log2_width_one  (const_one.log2_width),
      .log2_height_one (const_one.log2_height),
      .corner_one      (const_one.corner),
      .log2_width_two  (const_two.log2_width),
      .log2_height_two (const_two.log2_height),
      .beat_mid        (beat_mid),
      .log2_width_mid  (const_mid.log2_width),
      .log2_height_mid (const_mid.log2_height),
      .slope           (slope[beat_mid.tag]),
      .shift           (shift[beat_mid.tag]),
      .dc              (dc_mid),
      .beat_three      (beat_three),
      .offset          (offset[beat_three.tag]),
      .offset_scaled   (offset_scaled[beat_three.tag]),
      .sample          (pred_data[10 * k +: 10])
    );
  end

  assign pred_valid = out_valid & rst_n;
  assign pred_last  = out_last;

endmodule
