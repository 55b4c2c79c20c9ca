// ============================================================================
// pred_plane.sv : reference control of one chroma plane
// ============================================================================

// A plane has one TB in prediction at a time. The next TBs gather their
// references ahead in one of two sets: a large one for TBs wider or taller
// than 8 and a small one for the rest, so that a large TB after a small one
// reads its above row while the small one still waits.

module pred_plane
  import ilkley_pkg::*;
  import pred_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TB descriptors in stream order
  input  logic        desc_valid,
  output logic        desc_ready,
  input  tb_desc_t    desc,

  // reconstructed samples of this plane
  input  logic        rw_valid,
  input  logic [11:0] rw_x,
  input  logic [11:0] rw_y,
  input  logic [39:0] rw_data,
  input  logic        rw_right,
  input  logic        rw_bottom,

  // line memory plane port
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [8:0]  rd_word,
  input  logic        rd_data_valid,
  input  logic [79:0] rd_data,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [8:0]  wr_word,
  output logic [79:0] wr_data,

  // next TB to predict
  output logic        head_valid,
  output tb_desc_t    head_desc,
  output logic        head_ready,
  output logic        head_announced,
  input  logic        announce,
  input  logic        handoff,
  output logic [9:0]  job_ref_top  [129],
  output logic [9:0]  job_ref_left [129],
  output logic        in_flight,
  output logic        busy
);

  // ------------------------------------------------------------------------
  // Set state
  // ------------------------------------------------------------------------

  logic     owned     [2];
  logic     gathered  [2];
  logic     finalized [2];
  logic     announced [2];
  tb_desc_t set_desc  [2];

  // order of the owned sets, oldest first
  logic       order_head;
  logic [1:0] order_count;

  logic       in_flight_q;
  logic       tb_done;

  assign tb_done = rw_valid & rw_right & rw_bottom;

  // ------------------------------------------------------------------------
  // Assignment
  // ------------------------------------------------------------------------

  logic       target_set;
  logic       assign_tb;
  logic [7:0] desc_width;
  logic [7:0] desc_height;
  logic [7:0] num_top;
  logic [7:0] num_left;
  logic [12:0] read_end;

  logic       engine_busy;
  logic       engine_set;
  logic [8:0] read_next;
  logic [8:0] read_last;
  logic       read_todo;
  logic [5:0] copy_next;
  logic [5:0] copy_count;
  logic       copy_todo;
  logic [4:0] copy_base;
  logic [4:0] outstanding;

  assign target_set  = is_small(desc.header.log2w_m2, desc.header.log2h_m2);
  assign desc_width  = 8'd4 << desc.header.log2w_m2;
  assign desc_height = 8'd4 << desc.header.log2h_m2;
  assign num_top     = desc.avail_top ? desc_width + {1'b0, desc.num_top_right} : 8'd0;
  assign num_left    = desc.avail_left ? desc_height + {1'b0, desc.num_left_below} : 8'd0;
  assign read_end    = {1'b0, desc.header.x} + {5'd0, num_top} - 13'd1;
  assign assign_tb   = desc_valid & ~engine_busy & ~owned[target_set];
  assign desc_ready  = assign_tb;

  // ------------------------------------------------------------------------
  // Gathering
  // ------------------------------------------------------------------------

  logic        setup_ready;
  logic        setup_accept;
  logic        return_valid;
  logic        return_set;
  logic [8:0]  return_word;
  logic [79:0] return_data;
  logic        return_done;
  logic        snoop_valid;
  logic [8:0]  snoop_word;
  logic [79:0] snoop_data;
  logic        wb_idle;
  logic        copy_valid;
  logic        copy_two;
  logic [39:0] copy_data0;
  logic [39:0] copy_data1;
  logic        gather_done;

  assign setup_accept = engine_busy & read_todo & setup_ready;
  assign copy_valid   = engine_busy & copy_todo;
  assign copy_two     = (copy_next + 6'd1) < copy_count;
  assign gather_done  = engine_busy & ~read_todo & ~copy_todo & (outstanding == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_set  <= 1'b0;
      read_next   <= '0;
      read_last   <= '0;
      read_todo   <= 1'b0;
      copy_next   <= '0;
      copy_count  <= '0;
      copy_todo   <= 1'b0;
      copy_base   <= '0;
      outstanding <= '0;
    end else begin
      if (assign_tb) begin
        engine_busy <= 1'b1;
        engine_set  <= target_set;
        read_next   <= desc.header.x[11:3];
        read_last   <= read_end[11:3];
        read_todo   <= desc.avail_top;
        copy_next   <= '0;
        copy_count  <= num_left[7:2];
        copy_todo   <= desc.avail_left;
        copy_base   <= desc.header.y[6:2];
      end else if (gather_done) begin
        engine_busy <= 1'b0;
      end

      if (setup_accept) begin
        read_next <= read_next + 9'd1;
        if (read_next == read_last) begin
          read_todo <= 1'b0;
        end
      end

      if (copy_valid) begin
        copy_next <= copy_next + 6'd2;
        if ((copy_next + 6'd2) >= copy_count) begin
          copy_todo <= 1'b0;
        end
      end

      outstanding <= outstanding + {4'd0, setup_accept} - {4'd0, return_done};
    end
  end

  // ------------------------------------------------------------------------
  // Line memory
  // ------------------------------------------------------------------------

  logic       head_set;
  tb_desc_t   head;
  logic       finalize;
  logic [5:0] corner_index;
  logic [9:0] corner_data;
  logic       capture;
  logic [5:0] capture_index;
  logic [9:0] capture_data;

  pred_lm u_lm (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .setup_valid   (engine_busy & read_todo),
    .setup_ready   (setup_ready),
    .setup_word    (read_next),
    .setup_set     (engine_set),
    .return_valid  (return_valid),
    .return_set    (return_set),
    .return_word   (return_word),
    .return_data   (return_data),
    .return_done   (return_done),
    .snoop_valid   (snoop_valid),
    .snoop_word    (snoop_word),
    .snoop_data    (snoop_data),
    .wb_start      (handoff),
    .wb_x          (head.header.x),
    .wb_log2w_m2   (head.header.log2w_m2),
    .rw_valid      (rw_valid),
    .rw_x          (rw_x),
    .rw_data       (rw_data),
    .rw_bottom     (rw_bottom),
    .wb_idle       (wb_idle)
  );

  // ------------------------------------------------------------------------
  // Left column and corners
  // ------------------------------------------------------------------------

  pred_edge u_edge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rw_valid      (rw_valid),
    .rw_x          (rw_x),
    .rw_y          (rw_y),
    .rw_data       (rw_data),
    .rw_right      (rw_right),
    .capture_valid (capture),
    .capture_index (capture_index),
    .capture_data  (capture_data),
    .copy_group    (copy_base + copy_next[4:0]),
    .copy_data0    (copy_data0),
    .copy_data1    (copy_data1),
    .corner_index  (corner_index),
    .corner_data   (corner_data)
  );

  // ------------------------------------------------------------------------
  // Reference sets
  // ------------------------------------------------------------------------

  logic [9:0] large_top   [129];
  logic [9:0] large_left  [129];
  logic [9:0] small_top   [17];
  logic [9:0] small_left  [17];

  pred_refset #(.GROUPS(32)) u_large (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .assign_valid      (assign_tb & ~target_set),
    .assign_x          (desc.header.x),
    .assign_y          (desc.header.y),
    .assign_log2w_m2   (desc.header.log2w_m2),
    .assign_log2h_m2   (desc.header.log2h_m2),
    .assign_num_top    (num_top),
    .assign_num_left   (num_left),
    .assign_avail_top  (desc.avail_top),
    .assign_avail_left (desc.avail_left),
    .rw_valid          (rw_valid),
    .rw_x              (rw_x),
    .rw_y              (rw_y),
    .rw_data           (rw_data),
    .rw_right          (rw_right),
    .ws_valid          (snoop_valid),
    .ws_word           (snoop_word),
    .ws_data           (snoop_data),
    .rr_valid          (return_valid & ~return_set),
    .rr_word           (return_word),
    .rr_data           (return_data),
    .cp_valid          (copy_valid & ~engine_set),
    .cp_group          (copy_next[4:0]),
    .cp_two            (copy_two),
    .cp_data0          (copy_data0),
    .cp_data1          (copy_data1),
    .fin_valid         (finalize & ~head_set),
    .fin_corner        (corner_data),
    .ref_top           (large_top),
    .ref_left          (large_left)
  );

  pred_refset #(.GROUPS(4)) u_small (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .assign_valid      (assign_tb & target_set),
    .assign_x          (desc.header.x),
    .assign_y          (desc.header.y),
    .assign_log2w_m2   (desc.header.log2w_m2),
    .assign_log2h_m2   (desc.header.log2h_m2),
    .assign_num_top    (num_top),
    .assign_num_left   (num_left),
    .assign_avail_top  (desc.avail_top),
    .assign_avail_left (desc.avail_left),
    .rw_valid          (rw_valid),
    .rw_x              (rw_x),
    .rw_y              (rw_y),
    .rw_data           (rw_data),
    .rw_right          (rw_right),
    .ws_valid          (snoop_valid),
    .ws_word           (snoop_word),
    .ws_data           (snoop_data),
    .rr_valid          (return_valid & return_set),
    .rr_word           (return_word),
    .rr_data           (return_data),
    .cp_valid          (copy_valid & engine_set),
    .cp_group          (copy_next[4:0]),
    .cp_two            (copy_two),
    .cp_data0          (copy_data0),
    .cp_data1          (copy_data1),
    .fin_valid         (finalize & head_set),
    .fin_corner        (corner_data),
    .ref_top           (small_top),
    .ref_left          (small_left)
  );

  // Positions above 16 are unused by a small TB, so they come from the large
  // set alone.
  for (genvar i = 0; i < 129; i++) begin : g_job
    if (i < 17) begin : g_shared
      assign job_ref_top[i]  = head_set ? small_top[i] : large_top[i];
      assign job_ref_left[i] = head_set ? small_left[i] : large_left[i];
    end else begin : g_large
      assign job_ref_top[i]  = large_top[i];
      assign job_ref_left[i] = large_left[i];
    end
  end

  // ------------------------------------------------------------------------
  // Head TB, substitution and hand-off
  // ------------------------------------------------------------------------

  logic [7:0] head_width;

  assign head_set       = order_head;
  assign head           = set_desc[head_set];
  assign head_width     = 8'd4 << head.header.log2w_m2;
  assign head_valid     = (order_count != 2'd0);
  assign head_desc      = head;
  assign head_ready     = head_valid & finalized[head_set];
  assign head_announced = announced[head_set];
  assign in_flight      = in_flight_q;

  assign finalize     = head_valid & gathered[head_set] & ~finalized[head_set] & ~in_flight_q & wb_idle;
  assign corner_index = head.header.x[7:2] - head.header.y[7:2];

  // The sample above the TB's last column is the corner of the TB to its
  // right. On the top row of a CTU that sample lies in the CTU row above,
  // where later samples of that row overwrite its diagonal, so it is stored
  // again here.
  assign capture       = handoff & head.ctu_top;
  assign capture_index = (head.header.x[7:2] + head_width[7:2]) - head.header.y[7:2];
  always_comb begin
    case (head.header.log2w_m2)
      3'd0:    capture_data = job_ref_top[4];
      3'd1:    capture_data = job_ref_top[8];
      3'd2:    capture_data = job_ref_top[16];
      3'd3:    capture_data = job_ref_top[32];
      default: capture_data = job_ref_top[64];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        owned[s]     <= 1'b0;
        gathered[s]  <= 1'b0;
        finalized[s] <= 1'b0;
        announced[s] <= 1'b0;
        set_desc[s]  <= '0;
      end
      order_head  <= 1'b0;
      order_count <= '0;
      in_flight_q <= 1'b0;
    end else begin

      // ownership
      if (assign_tb) begin
        owned[target_set]     <= 1'b1;
        gathered[target_set]  <= 1'b0;
        finalized[target_set] <= 1'b0;
        announced[target_set] <= 1'b0;
        set_desc[target_set]  <= desc;
        if (order_count == 2'd0) begin
          order_head <= target_set;
        end
      end
      if (gather_done) begin
        gathered[engine_set] <= 1'b1;
      end
      if (finalize) begin
        finalized[head_set] <= 1'b1;
      end
      if (announce) begin
        announced[head_set] <= 1'b1;
      end

      // hand-off
      if (handoff) begin
        owned[head_set]     <= 1'b0;
        gathered[head_set]  <= 1'b0;
        finalized[head_set] <= 1'b0;
        announced[head_set] <= 1'b0;
        order_head          <= ~head_set;
      end
      order_count <= order_count + {1'b0, assign_tb} - {1'b0, handoff};

      // prediction
      if (handoff) begin
        in_flight_q <= 1'b1;
      end else if (tb_done) begin
        in_flight_q <= 1'b0;
      end
    end
  end

  assign busy = desc_valid | engine_busy | (order_count != 2'd0) | in_flight_q | ~wb_idle;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(handoff && !head_ready));
      assert (!(handoff && tb_done));
      assert (!(assign_tb && handoff && (order_count == 2'd0)));
    end
  end

endmodule
