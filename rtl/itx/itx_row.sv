// ============================================================================
// itx_row.sv : row pass issue
// ============================================================================

module itx_row
  import itx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // work items
  input  logic                   item_valid,
  input  itx_item_t              item,
  output logic                   item_pop,

  // staging buffers
  input  logic [1:0]             stage_full,
  output logic                   stage_release,
  output logic                   stage_release_parity,
  output logic                   read_parity,
  output logic [1:0]             read_row,
  output logic                   read_high,
  output logic [31:0]            read_mask,
  output logic [7:0]             fills_done,

  // reorder buffer space, in beats of each half
  input  logic [4:0]             low_read_pointer,
  input  logic [4:0]             high_read_pointer,

  // output jobs
  input  logic                   job_space,
  output logic                   job_push,
  output itx_job_t               job,

  // row pass
  output logic                   pass_valid,
  output itx_row_tag_t           pass_tag,
  output logic [1:0][31:0][11:0] pass_coef,
  output logic [1:0][1:0][11:0]  pass_correction,
  input  logic                   pass_four_point_ready,

  output logic                   busy
);

  itx_item_t  current;
  logic       current_valid;
  logic [2:0] row;
  logic [3:0] pair;
  logic [3:0] base_low;
  logic [3:0] base_high;
  logic [4:0] low_alloc_pointer;
  logic [4:0] high_alloc_pointer;

  // ------------------------------------------------------------------ issue
  // A row reserves its beats of both reorder buffers when it starts, so the
  // pass never stalls once a row has begun.
  logic [3:0] pairs_m1;
  logic [2:0] rows_m1;
  logic [4:0] low_beats;
  logic [4:0] high_beats;
  logic [4:0] low_used;
  logic [4:0] high_used;
  logic       source_ready;
  logic       row_start;
  logic       opens_now;
  logic       space_ok;
  logic       issue;
  logic       pair_last;
  logic       row_last;
  logic       item_done;
  logic       take_item;
  logic [7:0] fills_done_next;

  assign pairs_m1     = 4'((1 << current.log2w_m2) - 1);
  assign rows_m1      = current.eight_rows ? 3'd7 : 3'd3;
  assign low_beats    = (current.log2w_m2 == 3'd0) ? 5'd1 : 5'((1 << current.log2w_m2) / 2);
  assign high_beats   = 5'((1 << current.log2w_m2) / 2);
  assign low_used     = low_alloc_pointer - low_read_pointer;
  assign high_used    = high_alloc_pointer - high_read_pointer;
  assign source_ready = !current.staged || stage_full[current.parity];
  assign row_start    = (pair == 4'd0);
  assign opens_now    = current.opens_job && (row == 3'd0) && row_start;
  assign space_ok     = ((6'(low_used) + 6'(low_beats)) <= 6'd16)
                     && ((6'(high_used) + 6'(high_beats)) <= 6'd16)
                     && (!opens_now || job_space);
  assign issue        = current_valid && source_ready && (!row_start || space_ok)
                     && (current.log2w_m2 != 3'd0 || pass_four_point_ready);
  assign pair_last    = (pair == pairs_m1);
  assign row_last     = (row == rows_m1);
  assign item_done    = issue && pair_last && row_last;
  assign take_item    = item_valid && (!current_valid || item_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      row           <= 3'd0;
      pair          <= 4'd0;
      low_alloc_pointer  <= 5'd0;
      high_alloc_pointer <= 5'd0;
      fills_done    <= 8'd0;
    end else begin
      if (issue && row_start) begin
        low_alloc_pointer  <= low_alloc_pointer + low_beats;
        high_alloc_pointer <= high_alloc_pointer + high_beats;
      end

      if (issue) begin
        if (pair_last) begin
          pair <= 4'd0;
          row  <= row_last ? 3'd0 : row + 3'd1;
        end else begin
          pair <= pair + 4'd1;
        end
      end

      fills_done <= fills_done_next;

      if (take_item) begin
        current_valid <= 1'b1;
      end else if (item_done) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_item) begin
      current <= item;
    end
    if (issue && row_start) begin
      base_low  <= low_alloc_pointer[3:0];
      base_high <= high_alloc_pointer[3:0];
    end
  end

  assign fills_done_next      = fills_done + 8'(item_done && current.staged && !current.keep);
  assign item_pop             = take_item;
  assign stage_release        = item_done && current.staged && !current.keep;
  assign stage_release_parity = current.parity;

  assign job_push = issue && opens_now;
  assign job      = current.job;

  // ------------------------------------------------------------------ coefficients
  // The pass registers the staging row first, so the coefficients of the
  // issued pair are registered beside it.
  logic [2:0]             width_code;
  logic [1:0][31:0][11:0] coef_now;
  logic [1:0][31:0][11:0] coef_q;
  logic [1:0][1:0][11:0]  correction_now;
  logic [1:0][1:0][11:0]  correction_q;

  assign width_code = (current.log2w_m2 >= 3'd3) ? 3'd3 : current.log2w_m2;

  itx_coef u_coef (
    .log2n_m2   (current.log2w_m2),
    .pair       (pair),
    .zero       (!current.staged),
    .coef       (coef_now),
    .correction (correction_now)
  );

  always_ff @(posedge clk) begin
    coef_q       <= coef_now;
    correction_q <= correction_now;
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      read_mask[k] = current.staged && (k < (4 << width_code));
    end
  end

  // ------------------------------------------------------------------ pass
  assign read_parity = current.parity;
  assign read_row    = row[1:0];
  assign read_high   = row[2];

  assign pass_valid        = issue;
  assign pass_coef         = coef_q;
  assign pass_correction   = correction_q;
  assign pass_tag.role      = current.role;
  assign pass_tag.small_tb  = current.job.small_tb;
  assign pass_tag.base_low  = row_start ? low_alloc_pointer[3:0] : base_low;
  assign pass_tag.base_high = row_start ? high_alloc_pointer[3:0] : base_high;
  assign pass_tag.pair      = pair;
  assign pass_tag.log2w_m2  = current.log2w_m2;
  assign pass_tag.last_row  = current.last_group && row_last;

  assign busy = current_valid;

endmodule
