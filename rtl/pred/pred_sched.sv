// ============================================================================
// pred_sched.sv : hands the two planes' TBs to the prediction core
// ============================================================================

// A TB with a residual goes to the core only when its first residual beat is
// waiting, because the transform delivers residuals in its own grant order
// and the core predicts one TB after another. A cross-component TB is
// announced once every earlier TB of its plane is with the core.
//
// Every TB enters the core in the merged chroma stream order (Cb k, Cr k,
// Cb k+1), after every earlier TB of the other plane. A TB that entered ahead
// of an earlier TB whose residual was still in the transform would hold the
// core while its own group's ready is low, and the filter partition may keep
// that ready low until the earlier TB arrives. Cross-component TBs are
// announced in the same order, because the luma partition answers in request
// order. The heads of the two planes are compared by the count of TBs each
// has handed to the core.

module pred_sched
  import ilkley_pkg::*;
  import pred_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // planes
  input  logic        head_valid     [2],
  input  tb_desc_t    head_desc      [2],
  input  logic        head_ready     [2],
  input  logic        head_announced [2],
  input  logic        in_flight      [2],
  input  logic        residual_waiting [2],
  output logic        announce       [2],
  output logic        handoff        [2],

  // prediction core job
  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_plane,
  output tb_desc_t    job_desc,
  output flight_t     job_flight,

  // announcements
  output logic        ann_valid,
  input  logic        ann_ready,
  output tb_header_t  ann_hdr,
  output logic        ann_avail_top,
  output logic        ann_avail_left,
  output logic [7:0]  ann_num_top_right,
  output logic [7:0]  ann_num_left_below,

  // unit ends
  input  logic        tb_done        [2],
  input  logic        tb_done_unit_last [2],
  input  logic [11:0] done_x,
  input  logic [11:0] done_y,
  input  logic        unit_out       [2],
  output logic        unit_end_valid,
  input  logic        unit_end_ready,
  output logic [11:0] unit_x,
  output logic [11:0] unit_y,
  input  logic        unit_row_done,
  output logic        unit_done,
  output logic        busy
);

  // ------------------------------------------------------------------------
  // Unit counters
  // ------------------------------------------------------------------------

  // All counters run modulo 64. No plane ever waits for the other's units,
  // because the transform may stream one plane's residuals well ahead of the
  // other's.
  logic [5:0] handed_units    [2];
  logic [5:0] completed_units [2];
  logic [5:0] output_units    [2];
  logic [5:0] ended_units;
  logic [2:0] rows_pending;
  logic [5:0] units_ahead     [2];
  logic [5:0] completed_ahead [2];
  logic       end_room;

  for (genvar p = 0; p < 2; p++) begin : g_units
    assign units_ahead[p]     = handed_units[p] - ended_units;
    assign completed_ahead[p] = completed_units[p] - ended_units;
  end

  // ------------------------------------------------------------------------
  // Announcements
  // ------------------------------------------------------------------------

  logic       announce_candidate [2];
  logic       announce_pick;
  logic       announce_load;

  // stream order of the two heads
  logic signed [7:0] cb_lead;
  logic              passed [2];
  logic              turn   [2];
  logic              behind [2];

  for (genvar p = 0; p < 2; p++) begin : g_passed
    assign passed[p] = head_valid[p] & (~head_desc[p].is_cclm | head_announced[p]);
  end

  assign turn[0] = (cb_lead <= 8'sd0) | ((cb_lead == 8'sd1) & passed[1]);
  assign turn[1] = (cb_lead >= 8'sd1) | ((cb_lead == 8'sd0) & passed[0]);

  // every earlier TB of the other plane handed
  assign behind[0] = (cb_lead <= 8'sd0);
  assign behind[1] = (cb_lead >= 8'sd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_lead <= '0;
    end else begin
      cb_lead <= cb_lead + 8'(handoff[0]) - 8'(handoff[1]);
    end
  end

  // A TB of a later unit is announced once every earlier unit has ended, so
  // that the bottom luma rows of those units are requested ahead of its luma.
  // The luma partition returns in request order, and the TB may read one of
  // those rows from the line memory.
  logic luma_ready [2];

  for (genvar p = 0; p < 2; p++) begin : g_luma
    assign luma_ready[p] = (units_ahead[p] == 6'd0);
  end

  for (genvar p = 0; p < 2; p++) begin : g_candidate
    assign announce_candidate[p] = head_valid[p]
                                 & head_desc[p].is_cclm
                                 & ~head_announced[p]
                                 & (~head_desc[p].has_residual | (residual_waiting[p] & ~in_flight[p]))
                                 & luma_ready[p]
                                 & turn[p];
  end

  assign announce_pick = announce_candidate[1];

  assign announce_load = ~ann_valid & (announce_candidate[0] | announce_candidate[1]);
  assign announce[0]   = announce_load & ~announce_pick;
  assign announce[1]   = announce_load & announce_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_valid          <= 1'b0;
      ann_hdr            <= '0;
      ann_avail_top      <= 1'b0;
      ann_avail_left     <= 1'b0;
      ann_num_top_right  <= '0;
      ann_num_left_below <= '0;
    end else if (announce_load) begin
      ann_valid          <= 1'b1;
      ann_hdr            <= head_desc[announce_pick].header;
      ann_avail_top      <= head_desc[announce_pick].avail_top;
      ann_avail_left     <= head_desc[announce_pick].avail_left;
      ann_num_top_right  <= {1'b0, head_desc[announce_pick].num_top_right};
      ann_num_left_below <= {1'b0, head_desc[announce_pick].num_left_below};
    end else if (ann_ready) begin
      ann_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Jobs
  // ------------------------------------------------------------------------

  // The offer to the core is registered, so that the plane and set selects
  // of the 2,580 reference bits start from flops. An offer, once made, stays
  // valid until the core takes it: nothing but the hand-off clears it.
  logic     eligible [2];
  logic     pick;
  logic     offer_valid;
  logic     offer_plane;
  logic     job_move;
  logic     still_eligible [2];
  tb_desc_t picked;

  for (genvar p = 0; p < 2; p++) begin : g_eligible
    assign eligible[p] = head_ready[p]
                       & behind[p]
                       & (~head_desc[p].has_residual | residual_waiting[p])
                       & (~head_desc[p].is_cclm | head_announced[p])
                       & (end_room | ~head_desc[p].unit_last);
    assign still_eligible[p] = eligible[p] & ~handoff[p];
  end

  // one plane at a time is behind the other
  assign pick = still_eligible[1];

  assign picked     = head_desc[offer_plane];
  assign job_valid  = offer_valid;
  assign job_plane  = offer_plane;
  assign job_desc   = picked;
  assign job_move   = offer_valid & job_ready;
  assign handoff[0] = job_move & ~offer_plane;
  assign handoff[1] = job_move & offer_plane;

  always_comb begin
    job_flight              = '0;
    job_flight.plane        = offer_plane;
    job_flight.x            = picked.header.x;
    job_flight.y            = picked.header.y;
    job_flight.log2w_m2     = picked.header.log2w_m2;
    job_flight.log2h_m2     = picked.header.log2h_m2;
    job_flight.has_residual = picked.has_residual;
    job_flight.unit_last    = picked.unit_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_plane <= 1'b0;
    end else if (!offer_valid || job_ready) begin
      offer_valid <= still_eligible[0] | still_eligible[1];
      offer_plane <= pick;
    end
  end

  // ------------------------------------------------------------------------
  // Unit ends
  // ------------------------------------------------------------------------

  // A unit ends when the second plane completes it, so its position comes
  // from that plane's TB. Two places stay free in the queue of ended units
  // for the TBs that may be in prediction.
  logic [5:0]  lead [2];
  logic        end_push;
  logic [23:0] end_position;
  logic [2:0]  end_count;
  logic [23:0] end_head;
  logic        unit_end_move;
  logic        both_out;

  assign lead[0]       = completed_units[0] - completed_units[1];
  assign lead[1]       = completed_units[1] - completed_units[0];
  assign end_push      = (tb_done[0] & tb_done_unit_last[0] & ~lead[1][5] & (lead[1] != 6'd0))
                       | (tb_done[1] & tb_done_unit_last[1] & ~lead[0][5] & (lead[0] != 6'd0));
  assign end_position  = {done_x[11:6], 6'd0, done_y[11:6], 6'd0};
  assign end_room      = (end_count <= 3'd2);
  assign unit_end_move = unit_end_valid & unit_end_ready;
  assign both_out      = (output_units[0] != 6'd0) & (output_units[1] != 6'd0);

  pred_fifo #(.WIDTH(24), .DEPTH(4)) u_ended (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (end_push),
    .in_ready  (),
    .in_data   (end_position),
    .out_valid (unit_end_valid),
    .out_ready (unit_end_ready),
    .out_data  (end_head),
    .nonempty  ()
  );

  assign unit_x = end_head[23:12];
  assign unit_y = end_head[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        handed_units[p]    <= '0;
        completed_units[p] <= '0;
        output_units[p]    <= '0;
      end
      ended_units  <= '0;
      end_count    <= '0;
      rows_pending <= '0;
      unit_done    <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        handed_units[p]    <= handed_units[p] + {5'd0, handoff[p] & head_desc[p].unit_last};
        completed_units[p] <= completed_units[p] + {5'd0, tb_done[p] & tb_done_unit_last[p]};
        output_units[p]    <= output_units[p] + {5'd0, unit_out[p]} - {5'd0, both_out};
      end
      unit_done    <= both_out;
      ended_units  <= ended_units + {5'd0, unit_end_move};
      end_count    <= end_count + {2'd0, end_push} - {2'd0, unit_end_move};
      rows_pending <= rows_pending + {2'd0, unit_end_move} - {2'd0, unit_row_done};
    end
  end

  // The unit pulse must fall before the clock stops.
  assign busy = ann_valid | unit_end_valid | (rows_pending != 3'd0) | unit_done
              | (output_units[0] != 6'd0) | (output_units[1] != 6'd0)
              | (completed_units[0] != completed_units[1]);

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tb_done[0] && tb_done[1]));
      assert (!(end_push && (end_count == 3'd4)));
      assert (!(announce_candidate[0] && announce_candidate[1]));
      assert ((cb_lead < 8'sd64) && (cb_lead > -8'sd64));
    end
  end

endmodule
