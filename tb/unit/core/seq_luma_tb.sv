// ============================================================================
// seq_luma_tb.sv : self-checking testbench of the luma sequencer
// ============================================================================

module seq_luma_tb;

  import ilkley_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int pic_w;
  int pic_h;
  bit big_ctu;
  int seed;
  int cclm_percent;
  int stall_percent;
  bit x_fill;
  bit column_first;    // 128 CTUs split vertically first: units in the order TL, BL, TR, BR

  initial begin
    if (!$value$plusargs("width=%d", pic_w)) pic_w = 192;
    if (!$value$plusargs("height=%d", pic_h)) pic_h = 192;
    big_ctu = $test$plusargs("ctu128");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cclm=%d", cclm_percent)) cclm_percent = 60;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    x_fill = $test$plusargs("xfill");
    column_first = $test$plusargs("column_first");
  end

  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n;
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
  logic        luma_req_valid;
  logic        luma_req_ready;
  logic [11:0] luma_req_x;
  logic [11:0] luma_req_y;
  logic [7:0]  luma_req_width;
  logic [7:0]  luma_req_height;
  logic        luma_rec_valid;
  logic        luma_rec_ready;
  logic [39:0] luma_rec_data;
  logic        cclm_valid;
  logic        cclm_ready;
  logic [9:0]  cclm_luma_top  [128];
  logic [9:0]  cclm_luma_left [128];
  logic        colum_valid;
  logic        colum_ready;
  logic [39:0] colum_data;
  logic        lm_rd_valid;
  logic        lm_rd_ready;
  logic [8:0]  lm_rd_word;
  logic        lm_rd_data_valid;
  logic [79:0] lm_rd_data;
  logic        lm_wr_valid;
  logic        lm_wr_ready;
  logic [8:0]  lm_wr_word;
  logic [79:0] lm_wr_data;

  always #0.5 clk = ~clk;

  seq_luma u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .pic_width          (13'(pic_w)),
    .pic_height         (13'(pic_h)),
    .ctu_128            (big_ctu),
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
    .lm_rd_valid        (lm_rd_valid),
    .lm_rd_ready        (lm_rd_ready),
    .lm_rd_word         (lm_rd_word),
    .lm_rd_data_valid   (lm_rd_data_valid),
    .lm_rd_data         (lm_rd_data),
    .lm_wr_valid        (lm_wr_valid),
    .lm_wr_ready        (lm_wr_ready),
    .lm_wr_word         (lm_wr_word),
    .lm_wr_data         (lm_wr_data)
  );

  // ==========================================================================
  // Picture and TBs in decoding order
  // ==========================================================================
  int luma [0:4095][0:511];          // [x][y], reconstructed luma

  typedef struct {
    int x;
    int y;
    int w;
    int h;
    int mode;                        // 81 to 83, or 0 for a TB without CCLM
    int unit;
    bit avail_top;
    bit avail_left;
    int num_top_right;
    int num_left_below;
    int count_top;
    int count_left;
  } tb_t;

  tb_t tbs [$];
  int  unit_x_of [$];
  int  unit_y_of [$];
  int  owner [0:1023][0:127];        // TB index of each 4x4 block, -1 before

  function automatic void add_block(input int x, input int y, input int w, input int h, input int unit);
    bit split_quad;
    bit split_across;
    if (x >= pic_w || y >= pic_h) begin
      return;
    end
    if (x + w > pic_w || y + h > pic_h || w > 64 || h > 64 || (w > 4 && h > 4 && chance(45))
        || (w > 4 && h == 4 && chance(30)) || (h > 4 && w == 4 && chance(30))) begin
      split_quad   = (w > 4 && h > 4) && (x + w > pic_w) == (y + h > pic_h) && chance(60);
      split_across = (h > 4) && ((y + h > pic_h) || (w == 4) || (!(x + w > pic_w) && chance(50)));
      if (split_quad) begin
        add_block(x, y, w / 2, h / 2, unit);
        add_block(x + w / 2, y, w / 2, h / 2, unit);
        add_block(x, y + h / 2, w / 2, h / 2, unit);
        add_block(x + w / 2, y + h / 2, w / 2, h / 2, unit);
      end else if (split_across) begin
        add_block(x, y, w, h / 2, unit);
        add_block(x, y + h / 2, w, h / 2, unit);
      end else begin
        add_block(x, y, w / 2, h, unit);
        add_block(x + w / 2, y, w / 2, h, unit);
      end
      return;
    end
    begin
      tb_t tb;
      tb.x    = x;
      tb.y    = y;
      tb.w    = w;
      tb.h    = h;
      tb.unit = unit;
      tb.mode = chance(cclm_percent) ? pick(81, 83) : 0;
      tbs.push_back(tb);
    end
  endfunction

  function automatic bit decoded_before(input int x, input int y, input int index);
    if (x < 0 || y < 0 || x >= pic_w || y >= pic_h) begin
      return 0;
    end
    return owner[x / 4][y / 4] >= 0 && owner[x / 4][y / 4] < index;
  endfunction

  function automatic void build_picture();
    int unit;
    int ctu;
    ctu = big_ctu ? 128 : 64;
    for (int x = 0; x < 4096; x++) begin
      for (int y = 0; y < 512; y++) begin
        luma[x][y] = (x < pic_w && y < pic_h) ? pick(0, 1023) : 0;
      end
    end
    unit = 0;
    for (int cy = 0; cy < pic_h; cy += ctu) begin
      for (int cx = 0; cx < pic_w; cx += ctu) begin
        for (int part = 0; part < ctu * ctu / 4096; part++) begin
          int ux;
          int uy;
          ux = cx + 64 * (column_first ? part / 2 : part % 2);
          uy = cy + 64 * (column_first ? part % 2 : part / 2);
          if (ux < pic_w && uy < pic_h) begin
            unit_x_of.push_back(ux);
            unit_y_of.push_back(uy);
            add_block(ux, uy, 64, 64, unit);
            unit++;
          end
        end
      end
    end
    for (int i = 0; i < 1024; i++) begin
      for (int j = 0; j < 128; j++) begin
        owner[i][j] = -1;
      end
    end
    foreach (tbs[t]) begin
      for (int i = 0; i < tbs[t].w / 4; i++) begin
        for (int j = 0; j < tbs[t].h / 4; j++) begin
          owner[tbs[t].x / 4 + i][tbs[t].y / 4 + j] = t;
        end
      end
    end
    foreach (tbs[t]) begin
      int n;
      tbs[t].avail_top  = decoded_before(tbs[t].x, tbs[t].y - 1, t);
      tbs[t].avail_left = decoded_before(tbs[t].x - 1, tbs[t].y, t);
      n = 0;
      while (n < tbs[t].w && decoded_before(tbs[t].x + tbs[t].w + n, tbs[t].y - 1, t)) n += 4;
      tbs[t].num_top_right = tbs[t].avail_top ? n : 0;
      n = 0;
      while (n < tbs[t].h && decoded_before(tbs[t].x - 1, tbs[t].y + tbs[t].h + n, t)) n += 4;
      tbs[t].num_left_below = tbs[t].avail_left ? n : 0;
      case (tbs[t].mode)
        81: begin
          tbs[t].count_top  = tbs[t].avail_top ? tbs[t].w : 0;
          tbs[t].count_left = tbs[t].avail_left ? tbs[t].h : 0;
        end
        82: begin
          tbs[t].count_top  = 0;
          tbs[t].count_left = tbs[t].avail_left
                            ? tbs[t].h + ((tbs[t].num_left_below < tbs[t].w) ? tbs[t].num_left_below : tbs[t].w) : 0;
        end
        83: begin
          tbs[t].count_left = 0;
          tbs[t].count_top  = tbs[t].avail_top
                            ? tbs[t].w + ((tbs[t].num_top_right < tbs[t].h) ? tbs[t].num_top_right : tbs[t].h) : 0;
        end
        default: begin
          tbs[t].count_top  = 0;
          tbs[t].count_left = 0;
        end
      endcase
    end
  endfunction

  int cclm_list [$];

  initial begin
    random_state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    #0.1;
    build_picture();
    foreach (tbs[t]) begin
      if (tbs[t].mode != 0) begin
        cclm_list.push_back(t);
      end
    end
  end

  // ==========================================================================
  // Announcements, ahead of need
  // ==========================================================================
  longint cycle;
  int     announced;
  longint announce_cycle [$];
  int     unit_done_count;
  int     errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ann_valid <= 1'b0;
      announced <= 0;
    end else begin
      int next;
      next = announced;
      if (ann_valid && ann_ready) begin
        next++;
        announce_cycle.push_back(cycle);
      end
      announced <= next;
      // As the chroma loops do, a TB is announced once every earlier unit
      // has ended.
      if (next < cclm_list.size() && (!ann_valid || ann_ready) && !chance(stall_percent)
          && tbs[cclm_list[next]].unit <= unit_done_count) begin
        tb_t tb;
        tb = tbs[cclm_list[next]];
        ann_valid                <= 1'b1;
        ann_hdr                  <= '0;
        ann_hdr.comp             <= 2'd1;
        ann_hdr.x                <= 12'(tb.x);
        ann_hdr.y                <= 12'(tb.y);
        ann_hdr.log2w_m2         <= 3'($clog2(tb.w) - 2);
        ann_hdr.log2h_m2         <= 3'($clog2(tb.h) - 2);
        ann_hdr.mode             <= 7'(tb.mode);
        ann_avail_top            <= tb.avail_top;
        ann_avail_left           <= tb.avail_left;
        ann_num_top_right        <= 8'(tb.num_top_right);
        ann_num_left_below       <= 8'(tb.num_left_below);
      end else if (!ann_valid || ann_ready) begin
        ann_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Luma partition
  // ==========================================================================
  typedef struct {
    int x;
    int y;
    int w;
    int h;
  } rect_t;

  rect_t  request_queue [$];
  int     rows_ended [$];           // ended units not yet requested, as x * 4096 + y
  int     answer_wait;
  int     answer_beat;
  longint first_request_seen [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      luma_req_ready <= 1'b0;
      luma_rec_valid <= 1'b0;
      answer_wait    <= 0;
      answer_beat    <= 0;
    end else begin
      int beat;
      if (luma_req_valid && luma_req_ready) begin
        rect_t r;
        r.x = luma_req_x;
        r.y = luma_req_y;
        r.w = luma_req_width;
        r.h = luma_req_height;
        if (r.w == 0 || r.h == 0 || (r.w * r.h) % 4 != 0 || r.x + r.w > pic_w || r.y + r.h > pic_h) begin
          $error("bad luma request %0d,%0d %0dx%0d", r.x, r.y, r.w, r.h);
          errors++;
        end
        // A one-row request on a unit's last row is only a bottom-row capture.
        if (r.h == 1 && (r.y % 64 == 63 || r.y == pic_h - 1)) begin
          if (rows_ended.size() == 0) begin
            $error("row request %0d,%0d with no unit ended", r.x, r.y);
            errors++;
          end else begin
            int key;
            int ux;
            int uy;
            key = rows_ended.pop_front();
            ux  = key / 4096;
            uy  = key % 4096;
            if (r.x != ux || r.y != ((uy + 63 < pic_h) ? uy + 63 : pic_h - 1)
                || r.w != ((pic_w - ux < 64) ? pic_w - ux : 64)) begin
              $error("row request %0d,%0d %0d wide for unit %0d,%0d", r.x, r.y, r.w, ux, uy);
              errors++;
            end
          end
        end
        request_queue.push_back(r);
      end
      luma_req_ready <= (request_queue.size() + ((luma_req_valid && luma_req_ready) ? 1 : 0) < 4)
                        && !chance(stall_percent);

      beat = answer_beat;
      if (luma_rec_valid && luma_rec_ready) begin
        beat++;
        if (beat == request_queue[0].w * request_queue[0].h / 4) begin
          void'(request_queue.pop_front());
          beat = 0;
          answer_wait <= pick(0, 8);
        end
      end else if (answer_wait > 0 && !luma_rec_valid) begin
        answer_wait <= answer_wait - 1;
      end
      answer_beat <= beat;
      if (request_queue.size() > 0 && answer_wait == 0
          && (luma_rec_valid && !luma_rec_ready || !chance(stall_percent))
          && !(luma_rec_valid && luma_rec_ready && beat == 0)) begin
        luma_rec_valid <= 1'b1;
        for (int i = 0; i < 4; i++) begin
          int s;
          s = 4 * beat + i;
          luma_rec_data[10 * i +: 10] <= 10'(luma[request_queue[0].x + s % request_queue[0].w]
                                                [request_queue[0].y + s / request_queue[0].w]);
        end
      end else begin
        luma_rec_valid <= 1'b0;
        luma_rec_data  <= x_fill ? 'x : '0;
      end
    end
  end

  // ==========================================================================
  // Line memory
  // ==========================================================================
  logic [79:0] line_word [512];
  logic [2:0]  read_pipe_valid;
  logic [8:0]  read_pipe_word [3];

  initial begin
    for (int w = 0; w < 512; w++) begin
      line_word[w] = x_fill ? 'x : {next_random(), next_random(), 16'(next_random())};
    end
  end

  // The write goes first when both hit one bank; writes may also be held off.
  logic write_allowed;

  always_comb begin
    lm_wr_ready = rst_n && write_allowed;
    lm_rd_ready = rst_n && !(lm_wr_valid && lm_wr_ready && lm_wr_word[0] == lm_rd_word[0]);
  end

  always @(posedge clk) begin
    write_allowed <= !chance(stall_percent);
    if (!rst_n) begin
      read_pipe_valid  <= '0;
      lm_rd_data_valid <= 1'b0;
    end else begin
      if (lm_wr_valid && lm_wr_ready) begin
        line_word[lm_wr_word] <= lm_wr_data;
      end
      read_pipe_valid   <= {read_pipe_valid[1:0], lm_rd_valid && lm_rd_ready};
      read_pipe_word[0] <= lm_rd_word;
      read_pipe_word[1] <= read_pipe_word[0];
      lm_rd_data_valid  <= read_pipe_valid[0];
      lm_rd_data        <= read_pipe_valid[0] ? line_word[read_pipe_word[0]] : (x_fill ? 'x : '0);
    end
  end

  // ==========================================================================
  // Prediction side: TBs in order, then each unit's end
  // ==========================================================================
  int     tb_index;
  int     colum_beat;
  bit     neighbours_taken;
  bit     end_pending;
  int     tbs_checked;
  int     rows_done;

  function automatic int current_unit();
    return (tb_index < tbs.size()) ? tbs[tb_index].unit : unit_x_of.size();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cclm_ready       <= 1'b0;
      colum_ready      <= 1'b0;
      unit_end_valid   <= 1'b0;
      tb_index         <= 0;
      colum_beat       <= 0;
      neighbours_taken <= 1'b0;
      unit_done_count  <= 0;
      end_pending      <= 1'b0;
    end else begin
      int index;
      int beat;
      bit taken;
      index = tb_index;
      beat  = colum_beat;
      taken = neighbours_taken;

      if (unit_end_valid && unit_end_ready) begin
        rows_ended.push_back(unit_x * 4096 + unit_y);
        unit_end_valid <= 1'b0;
        unit_done_count <= unit_done_count + 1;
      end

      // skip TBs without CCLM
      while (index < tbs.size() && tbs[index].mode == 0 && tbs[index].unit == unit_done_count) begin
        index++;
      end

      if (cclm_valid && cclm_ready) begin
        tb_t tb;
        tb = tbs[index];
        for (int i = 0; i < tb.count_top; i++) begin
          if (cclm_luma_top[i] !== 10'(luma[tb.x + i][tb.y - 1])) begin
            if (errors < 30) $error("TB %0d (%0d,%0d) above luma %0d: got %0d want %0d", index, tb.x, tb.y, i,
                                    cclm_luma_top[i], luma[tb.x + i][tb.y - 1]);
            errors++;
          end
        end
        for (int j = 0; j < tb.count_left; j++) begin
          if (cclm_luma_left[j] !== 10'(luma[tb.x - 1][tb.y + j])) begin
            if (errors < 30) $error("TB %0d (%0d,%0d) left luma %0d: got %0d want %0d", index, tb.x, tb.y, j,
                                    cclm_luma_left[j], luma[tb.x - 1][tb.y + j]);
            errors++;
          end
        end
        taken = 1'b1;
      end
      if (colum_valid && colum_ready) begin
        tb_t tb;
        tb = tbs[index];
        for (int i = 0; i < 4; i++) begin
          int s;
          s = 4 * beat + i;
          if (colum_data[10 * i +: 10] !== 10'(luma[tb.x + s % tb.w][tb.y + s / tb.w])) begin
            if (errors < 30) $error("TB %0d %0dx%0d at %0d,%0d co-located sample %0d: got %0d want %0d", index, tb.w, tb.h, tb.x, tb.y, s, colum_data[10 * i +: 10], luma[tb.x + s % tb.w][tb.y + s / tb.w]);
            errors++;
          end
        end
        beat++;
        if (beat == tb.w * tb.h / 4) begin
          beat  = 0;
          taken = 1'b0;
          index++;
          tbs_checked++;
        end
      end

      // A unit ends when every TB of it has been predicted.
      if (!unit_end_valid && unit_done_count < unit_x_of.size()
          && (index >= tbs.size() || tbs[index].unit > unit_done_count)
          && !(unit_end_valid && unit_end_ready)) begin
        unit_end_valid <= 1'b1;
        unit_x         <= 12'(unit_x_of[unit_done_count]);
        unit_y         <= 12'(unit_y_of[unit_done_count]);
      end

      tb_index         <= index;
      colum_beat       <= beat;
      neighbours_taken <= taken;
      cclm_ready       <= !chance(stall_percent) && index < tbs.size() && tbs[index].unit == unit_done_count && !taken
                          && !(cclm_valid && cclm_ready);
      colum_ready      <= !chance(stall_percent) && (taken || (cclm_valid && cclm_ready));
    end
  end

  always @(posedge clk) begin
    if (rst_n && unit_row_done) begin
      rows_done++;
    end
  end

  // --------------------------------------------------------------- control outputs
  // Known after reset, and the port handshakes low in reset.
  always @(posedge clk) begin
    if (rst_n && $isunknown({ann_ready, unit_end_ready, unit_row_done, luma_req_valid, luma_rec_ready, cclm_valid,
                             colum_valid, lm_rd_valid, lm_wr_valid})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
    if (!rst_n && cycle > 2 && (luma_req_valid !== 1'b0 || luma_rec_ready !== 1'b0)) begin
      $error("luma port handshake not low in reset");
      errors++;
    end
  end

  // --------------------------------------------------------------- trace
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (luma_req_valid && luma_req_ready) begin
        $display("%0d request %0d,%0d %0dx%0d", cycle, luma_req_x, luma_req_y, luma_req_width, luma_req_height);
      end
      if (luma_rec_valid && luma_rec_ready) begin
        $display("%0d return %h", cycle, luma_rec_data);
      end
      if (colum_valid && colum_ready) begin
        $display("%0d co-located %h", cycle, colum_data);
      end
      if (cclm_valid && cclm_ready) begin
        $display("%0d neighbours", cycle);
      end
      if (unit_end_valid && unit_end_ready) begin
        $display("%0d unit end %0d,%0d", cycle, unit_x, unit_y);
      end
      if (ann_valid && ann_ready) begin
        $display("%0d announcement %0d,%0d", cycle, ann_hdr.x, ann_hdr.y);
      end
      if (unit_row_done) begin
        $display("%0d row written", cycle);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    while (!(tb_index >= tbs.size() && unit_done_count == unit_x_of.size() && rows_done == unit_x_of.size())
           && cycle < 2_000_000) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (cycle >= 2_000_000) begin
      $error("timeout at TB %0d of %0d, unit %0d of %0d", tb_index, tbs.size(), unit_done_count, unit_x_of.size());
      errors++;
    end
    $display("seq_luma %0dx%0d ctu%0d: %0d TBs, %0d with CCLM checked, %0d units, %0d cycles, %0d errors",
             pic_w, pic_h, big_ctu ? 128 : 64, tbs.size(), tbs_checked, unit_x_of.size(), cycle, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
