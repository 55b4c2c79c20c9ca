// ============================================================================
// itx.sv : inverse transform, joint Cb-Cr and inverse ACT
// ============================================================================

module itx
  import itx_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_header,
  input  logic [63:0] job_data,

  output logic        luma_res_valid,
  input  logic        luma_res_ready,
  output logic [63:0] luma_res_data,
  output logic        luma_res_last,

  output logic        cb_res_valid,
  input  logic        cb_res_ready,
  output logic [63:0] cb_res_data,
  output logic        cb_res_last,
  output logic        cr_res_valid,
  input  logic        cr_res_ready,
  output logic [63:0] cr_res_data,
  output logic        cr_res_last,

  output logic        busy
);

  // ------------------------------------------------------------------ clock
  // A job beat wakes the unit from the ungated side. The gate takes the busy
  // flags through a register on the ungated clock, which keeps the wide OR
  // off the gate's enable and runs the unit one cycle longer than needed.
  logic unit_clk;
  logic unit_busy;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= unit_busy;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy_q | job_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Column pass
  // ==========================================================================

  logic [3:0]             slot_free;
  logic [3:0]             slot_take;
  logic [3:0]             slot_ready;
  logic [3:0]             slot_written;
  logic [3:0]             slot_release;
  logic [7:0]             fills_done;
  logic                   stage_release;
  logic                   desc_space;
  logic                   desc_push;
  itx_desc_t              desc;
  logic                   column_issue;
  itx_col_tag_t           column_tag;
  logic [31:0][15:0]      column_in;
  logic [1:0][31:0][11:0] column_coef;
  logic [1:0][1:0][11:0]  column_correction;
  logic                   column_four_point_ready;
  logic                   column_busy;

  itx_col u_col (
    .clk                   (unit_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_header            (job_header),
    .job_data              (job_data),
    .slot_free             (slot_free),
    .slot_take             (slot_take),
    .fills_done            (fills_done),
    .fill_release          (stage_release),
    .desc_space            (desc_space),
    .desc_push             (desc_push),
    .desc                  (desc),
    .pass_valid            (column_issue),
    .pass_tag              (column_tag),
    .pass_data             (column_in),
    .pass_coef             (column_coef),
    .pass_correction       (column_correction),
    .pass_four_point_ready (column_four_point_ready),
    .busy                  (column_busy)
  );

  logic             column_out_valid;
  itx_col_tag_t     column_out_tag;
  logic [3:0][15:0] column_out;
  logic             column_pass_busy;

  itx_pass #(
    .SHIFT          (7),
    .TAG_BITS       ($bits(itx_col_tag_t)),
    .INPUT_REGISTER (1'b0)
  ) u_column_pass (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .in_valid         (column_issue),
    .in_four_point    (column_tag.log2h_m2 == 3'd0),
    .in_tag           (column_tag),
    .in_data          (column_in),
    .coef             (column_coef),
    .correction       (column_correction),
    .four_point_ready (column_four_point_ready),
    .out_valid        (column_out_valid),
    .out_tag          (column_out_tag),
    .out_data         (column_out),
    .busy             (column_pass_busy)
  );

  logic             stage_low_valid;
  logic             stage_high_valid;
  logic             stage_parity;
  logic [2:0]       stage_column;
  logic [3:0][15:0] stage_low_word;
  logic [3:0][15:0] stage_high_word;
  logic             stage_fill_done;
  logic             slot_write_valid;
  logic [1:0]       slot_write_slot;
  logic [7:0]       slot_write_addr;
  logic [63:0]      slot_write_data;
  logic             writer_busy;

  itx_colwr u_colwr (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .pass_valid       (column_out_valid),
    .pass_tag         (column_out_tag),
    .pass_data        (column_out),
    .stage_low_valid  (stage_low_valid),
    .stage_high_valid (stage_high_valid),
    .stage_parity     (stage_parity),
    .stage_column     (stage_column),
    .stage_low_word   (stage_low_word),
    .stage_high_word  (stage_high_word),
    .stage_fill_done  (stage_fill_done),
    .slot_write_valid (slot_write_valid),
    .slot_write_slot  (slot_write_slot),
    .slot_write_addr  (slot_write_addr),
    .slot_write_data  (slot_write_data),
    .slot_written     (slot_written),
    .busy             (writer_busy)
  );

  // ==========================================================================
  // Transpose
  // ==========================================================================

  logic        slots_busy;
  logic        read_valid;
  logic        read_grant;
  logic [1:0]  read_slot;
  logic [7:0]  read_addr;
  logic [63:0] read_data;
  logic        tpose_busy;
  logic        park_write_valid;
  logic [1:0]  park_write_slot;
  logic [7:0]  park_write_addr;
  logic [63:0] park_write_data;
  logic        park_read_valid;
  logic        park_read_grant;
  logic [1:0]  park_read_slot;
  logic [7:0]  park_read_addr;
  logic [63:0] park_read_data;
  logic [3:0]  park_release;

  itx_slots u_slots (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .take         (slot_take),
    .written      (slot_written),
    .release_slot (slot_release | park_release),
    .free         (slot_free),
    .ready        (slot_ready),
    .busy         (slots_busy)
  );

  itx_tpose u_tpose (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (slot_write_valid),
    .write_slot       (slot_write_slot),
    .write_addr       (slot_write_addr),
    .write_data       (slot_write_data),
    .read_valid       (read_valid),
    .read_grant       (read_grant),
    .read_slot        (read_slot),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .park_write_valid (park_write_valid),
    .park_write_slot  (park_write_slot),
    .park_write_addr  (park_write_addr),
    .park_write_data  (park_write_data),
    .park_read_valid  (park_read_valid),
    .park_read_grant  (park_read_grant),
    .park_read_slot   (park_read_slot),
    .park_read_addr   (park_read_addr),
    .park_read_data   (park_read_data),
    .busy             (tpose_busy)
  );

  logic            desc_pop_one;
  logic            desc_pop_three;
  logic [3:0]      desc_count;
  itx_desc_t [2:0] desc_window;

  itx_descq u_descq (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .push      (desc_push),
    .push_desc (desc),
    .space     (desc_space),
    .pop_one   (desc_pop_one),
    .pop_three (desc_pop_three),
    .count     (desc_count),
    .window    (desc_window)
  );

  logic             load_valid;
  logic             load_parity;
  logic [4:0]       load_column;
  logic [3:0][15:0] load_word;
  logic             load_last;
  logic             item_space;
  logic             item_push;
  itx_item_t        item_in;
  logic             loader_busy;

  itx_load u_load (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .desc_count     (desc_count),
    .window         (desc_window),
    .desc_pop_one   (desc_pop_one),
    .desc_pop_three (desc_pop_three),
    .slot_ready     (slot_ready),
    .slot_release   (slot_release),
    .read_valid     (read_valid),
    .read_grant     (read_grant),
    .read_slot      (read_slot),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .fill_release   (stage_release),
    .load_valid     (load_valid),
    .load_parity    (load_parity),
    .load_column    (load_column),
    .load_word      (load_word),
    .load_last      (load_last),
    .item_space     (item_space),
    .item_push      (item_push),
    .item           (item_in),
    .busy           (loader_busy)
  );

  logic      item_valid;
  logic      item_busy;
  itx_item_t item_out;
  logic      item_pop;

  itx_fifo #(
    .WIDTH        ($bits(itx_item_t)),
    .DEPTH        (4),
    .FALL_THROUGH (1'b1)
  ) u_item_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .push      (item_push),
    .push_data (item_in),
    .space     (item_space),
    .pop       (item_pop),
    .valid     (item_valid),
    .data      (item_out),
    .busy      (item_busy)
  );

  // ==========================================================================
  // Row pass
  // ==========================================================================

  logic                   stage_release_parity;
  logic                   stage_read_parity;
  logic [1:0]             stage_read_row;
  logic                   stage_read_high;
  logic [31:0]            stage_read_mask;
  logic [31:0][15:0]      stage_read_data;
  logic [1:0]             stage_full;
  logic [4:0]             low_read_pointer;
  logic [4:0]             high_read_pointer;
  logic                   job_space;
  logic                   job_push;
  itx_job_t               job_in;
  logic                   row_issue;
  itx_row_tag_t           row_tag;
  logic [1:0][31:0][11:0] row_coef;
  logic [1:0][1:0][11:0]  row_correction;
  logic                   row_four_point_ready;
  logic                   row_busy;

  itx_stage u_stage (
    .clk               (unit_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load_valid        (load_valid),
    .load_parity       (load_parity),
    .load_column       (load_column),
    .load_word         (load_word),
    .load_last         (load_last),
    .column_low_valid  (stage_low_valid),
    .column_high_valid (stage_high_valid),
    .column_parity     (stage_parity),
    .column_index      (stage_column),
    .column_low_word   (stage_low_word),
    .column_high_word  (stage_high_word),
    .column_last       (stage_fill_done),
    .read_parity       (stage_read_parity),
    .read_row          (stage_read_row),
    .read_high         (stage_read_high),
    .read_mask         (stage_read_mask),
    .read_data         (stage_read_data),
    .release_valid     (stage_release),
    .release_parity    (stage_release_parity),
    .full              (stage_full)
  );

  itx_row u_row (
    .clk                   (unit_clk),
    .rst_n                 (rst_n),
    .item_valid            (item_valid),
    .item                  (item_out),
    .item_pop              (item_pop),
    .stage_full            (stage_full),
    .stage_release         (stage_release),
    .stage_release_parity  (stage_release_parity),
    .read_parity           (stage_read_parity),
    .read_row              (stage_read_row),
    .read_high             (stage_read_high),
    .read_mask             (stage_read_mask),
    .fills_done            (fills_done),
    .low_read_pointer      (low_read_pointer),
    .high_read_pointer     (high_read_pointer),
    .job_space             (job_space),
    .job_push              (job_push),
    .job                   (job_in),
    .pass_valid            (row_issue),
    .pass_tag              (row_tag),
    .pass_coef             (row_coef),
    .pass_correction       (row_correction),
    .pass_four_point_ready (row_four_point_ready),
    .busy                  (row_busy)
  );

  logic             row_out_valid;
  itx_row_tag_t     row_out_tag;
  logic [3:0][15:0] row_out;
  logic             row_pass_busy;

  itx_pass #(
    .SHIFT          (10),
    .TAG_BITS       ($bits(itx_row_tag_t)),
    .INPUT_REGISTER (1'b1)
  ) u_row_pass (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .in_valid         (row_issue),
    .in_four_point    (row_tag.log2w_m2 == 3'd0),
    .in_tag           (row_tag),
    .in_data          (stage_read_data),
    .coef             (row_coef),
    .correction       (row_correction),
    .four_point_ready (row_four_point_ready),
    .out_valid        (row_out_valid),
    .out_tag          (row_out_tag),
    .out_data         (row_out),
    .busy             (row_pass_busy)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  logic             head_valid;
  logic [3:0][15:0] head_data;
  logic [1:0]       head_role;
  logic             head_small;
  logic             head_last;
  logic             head_pop;
  logic             reorder_busy;

  itx_reorder u_reorder (
    .clk               (unit_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_valid       (row_out_valid),
    .write_tag         (row_out_tag),
    .write_data        (row_out),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_role         (head_role),
    .head_small        (head_small),
    .head_last         (head_last),
    .pop               (head_pop),
    .low_read_pointer  (low_read_pointer),
    .high_read_pointer (high_read_pointer),
    .busy              (reorder_busy)
  );

  logic     job_valid_out;
  logic     job_busy;
  itx_job_t job_out;
  logic     job_pop;

  itx_fifo #(
    .WIDTH        ($bits(itx_job_t)),
    .DEPTH        (8),
    .FALL_THROUGH (1'b0)
  ) u_job_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .push      (job_push),
    .push_data (job_in),
    .space     (job_space),
    .pop       (job_pop),
    .valid     (job_valid_out),
    .data      (job_out),
    .busy      (job_busy)
  );

  logic             act_beat;
  logic             act_park;
  logic             act_room;
  logic             act_out_green;
  logic             act_out_blue_red;
  logic             act_out_last;
  logic [3:0][15:0] act_out_g;
  logic [3:0][15:0] act_out_b;
  logic [3:0][15:0] act_out_r;
  logic             act_park_half;
  logic             act_stream_read;
  logic             act_stream_half;
  logic [3:0]       act_stream_index;
  logic [3:0][15:0] act_stream_data;
  logic             act_stream_release;
  logic             act_release_half;
  logic             act_busy;
  logic             out_busy;

  act_inv u_act_inv (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .role           (head_role),
    .small_tb       (head_small),
    .beat           (act_beat),
    .last           (head_last),
    .residual       (head_data),
    .room           (act_room),
    .final_comp     (job_out.comp),
    .joint_mode     (job_out.joint_mode),
    .joint_sign     (job_out.joint_sign),
    .zero_y         (job_out.zero_y),
    .green_sent     (job_out.green_sent),
    .park           (act_park),
    .out_green      (act_out_green),
    .out_blue_red   (act_out_blue_red),
    .out_last       (act_out_last),
    .out_g          (act_out_g),
    .out_b          (act_out_b),
    .out_r          (act_out_r),
    .park_half      (act_park_half),
    .stream_read    (act_stream_read),
    .stream_half    (act_stream_half),
    .stream_index   (act_stream_index),
    .stream_data    (act_stream_data),
    .stream_release (act_stream_release),
    .release_half   (act_release_half),
    .busy           (act_busy)
  );

  itx_out u_out (
    .clk                (unit_clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_role          (head_role),
    .head_last          (head_last),
    .head_pop           (head_pop),
    .job_valid          (job_valid_out),
    .job                (job_out),
    .job_pop            (job_pop),
    .act_beat           (act_beat),
    .act_park           (act_park),
    .act_room           (act_room),
    .act_out_green      (act_out_green),
    .act_out_blue_red   (act_out_blue_red),
    .act_out_last       (act_out_last),
    .act_out_g          (act_out_g),
    .act_out_b          (act_out_b),
    .act_out_r          (act_out_r),
    .act_park_half      (act_park_half),
    .act_stream_read    (act_stream_read),
    .act_stream_half    (act_stream_half),
    .act_stream_index   (act_stream_index),
    .act_stream_data    (act_stream_data),
    .act_stream_release (act_stream_release),
    .act_release_half   (act_release_half),
    .slot_write_valid   (park_write_valid),
    .slot_write_slot    (park_write_slot),
    .slot_write_addr    (park_write_addr),
    .slot_write_data    (park_write_data),
    .slot_read_valid    (park_read_valid),
    .slot_read_grant    (park_read_grant),
    .slot_read_slot     (park_read_slot),
    .slot_read_addr     (park_read_addr),
    .slot_read_data     (park_read_data),
    .slot_release       (park_release),
    .luma_valid         (luma_res_valid),
    .luma_ready         (luma_res_ready),
    .luma_data          (luma_res_data),
    .luma_last          (luma_res_last),
    .cb_valid           (cb_res_valid),
    .cb_ready           (cb_res_ready),
    .cb_data            (cb_res_data),
    .cb_last            (cb_res_last),
    .cr_valid           (cr_res_valid),
    .cr_ready           (cr_res_ready),
    .cr_data            (cr_res_data),
    .cr_last            (cr_res_last),
    .busy               (out_busy)
  );

  // ------------------------------------------------------------------ activity
  assign unit_busy = column_busy || column_pass_busy || writer_busy || slots_busy || tpose_busy
                  || loader_busy || item_busy || row_busy || row_pass_busy || reorder_busy
                  || job_busy || act_busy || out_busy;

  assign busy = unit_busy;

  // ------------------------------------------------------------------ checks
  // The datapath is built for four samples per pass and cycle.
  four_lanes : assert property (@(posedge clk) LANES == 4);

endmodule
