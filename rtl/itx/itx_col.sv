// ============================================================================
// itx_col.sv : job input, column staging and column pass issue
// ============================================================================

module itx_col
  import ilkley_pkg::*;
  import itx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // job stream
  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic                   job_header,
  input  logic [63:0]            job_data,

  // transpose slots and staging fills
  input  logic [3:0]             slot_free,
  output logic [3:0]             slot_take,
  input  logic [7:0]             fills_done,
  input  logic                   fill_release,

  // TB descriptors to the loader
  input  logic                   desc_space,
  output logic                   desc_push,
  output itx_desc_t              desc,

  // column pass
  output logic                   pass_valid,
  output itx_col_tag_t           pass_tag,
  output logic [31:0][15:0]      pass_data,
  output logic [1:0][31:0][11:0] pass_coef,
  output logic [1:0][1:0][11:0]  pass_correction,
  input  logic                   pass_four_point_ready,

  output logic                   busy
);

  typedef struct packed {
    logic [2:0] log2h_m2;
    logic       small_tb;
    logic [7:0] fill;
    logic [1:0] slot0;
    logic [1:0] slot1;
    logic [4:0] column;
    logic       last_column;
  } column_meta_t;

  // ==========================================================================
  // Input side
  // ==========================================================================

  tb_header_t incoming;

  assign incoming = tb_header_t'(job_data);

  logic [2:0] hdr_log2w;
  logic [2:0] hdr_log2h;
  logic [1:0] hdr_comp;
  logic       hdr_act;
  logic [1:0] hdr_joint_mode;
  logic       hdr_joint_sign;

  logic       expect_coef;
  logic       first_beat;
  logic [4:0] in_column;
  logic [2:0] in_beat;

  logic       alloc_small;
  logic [7:0] alloc_fill;
  logic [1:0] alloc_slot0;
  logic [1:0] alloc_slot1;
  logic [7:0] fill_next;

  // ------------------------------------------------------------------ TB shape
  logic       hdr_small;
  logic [2:0] beats_m1;
  logic [4:0] columns_m1;
  logic       beat_last;
  logic       column_last;

  // A joint TB outside ACT runs its row pass once per chroma plane, so a
  // large one takes its staging fills twice.
  logic hdr_two_runs;

  assign hdr_small    = (hdr_log2w <= 3'd1) && (hdr_log2h <= 3'd1);
  assign hdr_two_runs = !hdr_act
                     && (((hdr_comp == 2'd1) && (hdr_joint_mode == 2'd1 || hdr_joint_mode == 2'd2))
                      || ((hdr_comp == 2'd2) && (hdr_joint_mode == 2'd3)));
  assign beats_m1     = (hdr_log2h >= 3'd3) ? 3'd7 : 3'((1 << hdr_log2h) - 1);
  assign columns_m1   = (hdr_log2w >= 3'd3) ? 5'd31 : 5'((4 << hdr_log2w) - 1);
  assign beat_last    = (in_beat == beats_m1);
  assign column_last  = (in_column == columns_m1);

  // ------------------------------------------------------------------ allocation
  // A small TB takes the next staging fill, and its first column waits until
  // the fill two before it has been consumed. A large TB takes one slot, or
  // two for 64 rows.
  function automatic logic [1:0] lowest_set(logic [3:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end
    if (mask[1]) begin
      return 2'd1;
    end
    if (mask[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  logic [1:0] pick0;
  logic [1:0] pick1;
  logic [3:0] rest_free;
  logic       two_slots;
  logic       slots_ok;
  logic       alloc_ok;

  assign pick0      = lowest_set(slot_free);
  assign rest_free  = slot_free & ~(4'b0001 << pick0);
  assign pick1      = lowest_set(rest_free);
  assign two_slots  = (hdr_log2h == 3'd4);
  assign slots_ok   = two_slots ? (|rest_free && |slot_free) : |slot_free;
  assign alloc_ok   = desc_space && (hdr_small || slots_ok);

  // ------------------------------------------------------------------ handshake
  logic ready_column;
  logic ready_internal;
  logic accept;
  logic header_accept;
  logic coef_accept;
  logic first_accept;

  assign ready_internal = expect_coef ? (ready_column && (!first_beat || alloc_ok))
                                      : desc_space;
  // Beats are taken inside without the reset term of the port, which keeps
  // the reset input off the coefficient lookup. A beat taken in reset only
  // writes registers that are reset or rewritten before use.
  assign job_ready      = ready_internal & rst_n;
  assign accept         = job_valid && ready_internal;
  assign header_accept  = accept && !expect_coef;
  assign coef_accept    = accept && expect_coef;
  assign first_accept   = coef_accept && first_beat;

  // ------------------------------------------------------------------ descriptors
  logic [1:0] slot0_now;
  logic [1:0] slot1_now;
  logic [7:0] fill_now;

  assign slot0_now  = first_beat ? pick0 : alloc_slot0;
  assign slot1_now  = first_beat ? pick1 : alloc_slot1;
  assign fill_now   = first_beat ? fill_next : alloc_fill;

  assign desc_push = (header_accept && !incoming.coded) || first_accept;

  always_comb begin
    if (header_accept) begin
      desc.coded      = 1'b0;
      desc.small_tb   = (incoming.log2w_m2 <= 3'd1) && (incoming.log2h_m2 <= 3'd1);
      desc.log2w_m2   = incoming.log2w_m2;
      desc.log2h_m2   = incoming.log2h_m2;
      desc.comp       = incoming.comp;
      desc.act        = incoming.act;
      desc.joint_mode = incoming.joint_mode;
      desc.joint_sign = incoming.joint_sign;
      desc.two_runs   = 1'b0;
      desc.slot0      = 2'd0;
      desc.slot1      = 2'd0;
    end else begin
      desc.coded      = 1'b1;
      desc.small_tb   = hdr_small;
      desc.log2w_m2   = hdr_log2w;
      desc.log2h_m2   = hdr_log2h;
      desc.comp       = hdr_comp;
      desc.act        = hdr_act;
      desc.joint_mode = hdr_joint_mode;
      desc.joint_sign = hdr_joint_sign;
      desc.two_runs   = hdr_two_runs;
      desc.slot0      = pick0;
      desc.slot1      = pick1;
    end
  end

  always_comb begin
    slot_take = 4'b0000;
    if (first_accept && !hdr_small) begin
      slot_take = 4'b0001 << pick0;
      if (two_slots) begin
        slot_take = slot_take | (4'b0001 << pick1);
      end
    end
  end

  // ------------------------------------------------------------------ input state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_coef  <= 1'b0;
      first_beat   <= 1'b0;
      in_column    <= 5'd0;
      in_beat      <= 3'd0;
      fill_next    <= 8'd0;
    end else begin
      if (header_accept && incoming.coded) begin
        expect_coef <= 1'b1;
        first_beat  <= 1'b1;
        in_column   <= 5'd0;
        in_beat     <= 3'd0;
      end

      if (first_accept) begin
        first_beat <= 1'b0;
        if (hdr_small) begin
          fill_next <= fill_next + 8'd1;
        end else begin
          fill_next <= fill_next + (8'd1 << (hdr_log2h + 3'(hdr_two_runs)));
        end
      end

      if (coef_accept) begin
        if (beat_last) begin
          in_beat   <= 3'd0;
          in_column <= in_column + 5'd1;
          if (column_last) begin
            expect_coef <= 1'b0;
          end
        end else begin
          in_beat <= in_beat + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      hdr_log2w      <= incoming.log2w_m2;
      hdr_log2h      <= incoming.log2h_m2;
      hdr_comp       <= incoming.comp;
      hdr_act        <= incoming.act;
      hdr_joint_mode <= incoming.joint_mode;
      hdr_joint_sign <= incoming.joint_sign;
    end

    if (first_accept) begin
      alloc_small  <= hdr_small;
      alloc_fill   <= fill_next;
      alloc_slot0  <= pick0;
      alloc_slot1  <= pick1;
    end
  end

  // ==========================================================================
  // Column buffers and column pass issue
  // ==========================================================================

  // Beats go to the fill buffer. A complete column moves to the compute
  // register as soon as that is free, and the beat that completes it goes
  // straight through, so a one-beat column is computed in the next cycle.
  // The first column of a small TB waits until the fill two before its own
  // has been consumed.
  logic [31:0][15:0]      fill_data;
  column_meta_t           fill_meta;
  logic                   fill_full;
  logic [31:0][15:0]      compute_data;
  column_meta_t           compute_meta;
  logic                   compute_valid;
  logic                   fill_free;
  logic [3:0]             pair;
  logic [1:0][31:0][11:0] coef_q;
  logic [1:0][1:0][11:0]  correction_q;

  column_meta_t           meta_now;
  column_meta_t           next_meta;
  logic                   meta_write;
  logic                   column_done;
  logic [3:0]             pairs_m1;
  logic                   issue;
  logic                   pair_last;
  logic                   compute_free;
  logic                   from_fill;
  logic                   bypass;
  logic                   transfer;
  logic [3:0]             next_pair;
  logic [2:0]             next_rows_code;
  logic [7:0]             fills_ahead;
  logic [1:0][31:0][11:0] coef_next;
  logic [1:0][1:0][11:0]  correction_next;

  // ------------------------------------------------------------------ column state
  assign meta_write           = coef_accept && (in_beat == 3'd0);
  assign column_done          = coef_accept && beat_last;
  assign meta_now.log2h_m2    = hdr_log2h;
  assign meta_now.small_tb    = first_beat ? hdr_small : alloc_small;
  assign meta_now.fill        = fill_now;
  assign meta_now.slot0       = slot0_now;
  assign meta_now.slot1       = slot1_now;
  assign meta_now.column      = in_column;
  assign meta_now.last_column = column_last;

  assign pairs_m1     = 4'((1 << compute_meta.log2h_m2) - 1);
  assign issue        = compute_valid
                     && (fill_free || !compute_meta.small_tb || compute_meta.column != 5'd0)
                     && (compute_meta.log2h_m2 != 3'd0 || pass_four_point_ready);
  assign pair_last    = (pair == pairs_m1);
  assign compute_free = !compute_valid || (issue && pair_last);
  assign from_fill    = fill_full && compute_free;
  assign bypass       = !fill_full && column_done && compute_free;
  assign transfer     = from_fill || bypass;
  assign ready_column = !fill_full || compute_free;

  assign next_meta      = !transfer ? compute_meta : ((bypass && meta_write) ? meta_now : fill_meta);
  assign next_pair      = (transfer || (issue && pair_last)) ? 4'd0 : (issue ? pair + 4'd1 : pair);
  assign next_rows_code = (next_meta.log2h_m2 >= 3'd3) ? 3'd3 : next_meta.log2h_m2;
  assign fills_ahead    = next_meta.fill - fills_done;

  // ------------------------------------------------------------------ buffers
  // Lanes beyond the column height are loaded as zero, since the fill buffer
  // holds stale or never-written values there.
  // The fill beats and the compute register have their own clock gates in
  // place of hold multiplexers.
  for (genvar beat = 0; beat < 8; beat++) begin : g_fill
    logic             beat_clk;
    logic [3:0][15:0] beat_data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((coef_accept && in_beat == 3'(beat)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= job_data;
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign fill_data[4 * beat + i] = beat_data[i];
    end
  end

  logic compute_clk;

  clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    compute_meta <= next_meta;
    for (int k = 0; k < 32; k++) begin
      if (k >= (4 << next_rows_code)) begin
        compute_data[k] <= 16'd0;
      end else if (bypass && k[4:2] == in_beat) begin
        compute_data[k] <= job_data[16 * (k % 4) +: 16];
      end else begin
        compute_data[k] <= fill_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_write) begin
      fill_meta <= meta_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_full     <= 1'b0;
      compute_valid <= 1'b0;
      fill_free     <= 1'b0;
      pair          <= 4'd0;
    end else begin
      if (bypass) begin
        fill_full <= 1'b0;
      end else if (from_fill) begin
        fill_full <= column_done;
      end else if (column_done) begin
        fill_full <= 1'b1;
      end

      if (transfer) begin
        compute_valid <= 1'b1;
      end else if (issue && pair_last) begin
        compute_valid <= 1'b0;
      end

      // The row pass's release arrives late, so it picks between two
      // comparisons made without it.
      if (fill_release) begin
        fill_free <= (fills_ahead == 8'd1) || (fills_ahead == 8'd2);
      end else begin
        fill_free <= (fills_ahead <= 8'd1);
      end
      pair      <= next_pair;
    end
  end

  // ------------------------------------------------------------------ coefficients
  // The coefficient register holds the values of the next issue, so the ROM
  // stays off the multiplier path.
  itx_coef u_coef (
    .log2n_m2   (next_meta.log2h_m2),
    .pair       (next_pair),
    .zero       (1'b0),
    .coef       (coef_next),
    .correction (correction_next)
  );

  always_ff @(posedge clk) begin
    coef_q       <= coef_next;
    correction_q <= correction_next;
  end

  // ------------------------------------------------------------------ pass
  assign pass_valid        = issue;
  assign pass_data         = compute_data;
  assign pass_coef         = coef_q;
  assign pass_correction   = correction_q;
  assign pass_tag.small_tb = compute_meta.small_tb;
  assign pass_tag.parity   = compute_meta.fill[0];
  assign pass_tag.slot0    = compute_meta.slot0;
  assign pass_tag.slot1    = compute_meta.slot1;
  assign pass_tag.column   = compute_meta.column;
  assign pass_tag.pair     = pair;
  assign pass_tag.log2h_m2 = compute_meta.log2h_m2;
  assign pass_tag.last     = compute_meta.last_column && pair_last;

  assign busy = expect_coef || fill_full || compute_valid;

  // ------------------------------------------------------------------ checks
  header_in_place : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> (job_header == !expect_coef));

endmodule
