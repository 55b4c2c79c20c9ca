// ============================================================================
// pred_tb.sv : chroma loop testbench with a picture-level reference
// ============================================================================

// The reference predicts every TB from a whole reconstructed picture and a
// per-sample record of what has been reconstructed, independent of the
// line memory, left column and corner registers.

`timescale 1ns/1ps

module pred_tb;

  import ilkley_pkg::*;
  import pred_tb_pkg::*;

  // --------------------------------------------------------------- settings
  int pic_w       = 200;
  int pic_h       = 136;
  int ctu_large   = 0;
  int pictures    = 1;
  int seed        = 1;
  int stall_cb    = 0;     // percent of cycles with chroma_cb_ready low
  int stall_cr    = 0;
  int gap_header  = 10;    // percent of cycles a header waits
  int gap_residual = 10;
  int serial_residual = 0; // one TB at a time in the merged chroma stream order
  int only_small  = 0;     // 4x4 TBs only
  int only_large  = 0;     // 64x64 TBs only
  int cclm_share  = 15;
  int joint_share = 8;
  int timeout     = 300000;
  int data_check  = 1;
  int bit_exact   = 0;     // predict with the project's bit-level model
  int luma_model  = 0;     // 1: luma from the responder below, 0: stand-in sequencer tags

  // --------------------------------------------------------------- random
  longint unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (rnd() % 100) < percent;
  endfunction

  // --------------------------------------------------------------- clock, reset
  logic clk = 0;
  logic rst_n = 0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------- DUT
  logic        cb_hdr_valid, cb_hdr_ready, cr_hdr_valid, cr_hdr_ready;
  tb_header_t  cb_hdr, cr_hdr;
  logic        cb_res_valid, cb_res_ready, cb_res_last;
  logic        cr_res_valid, cr_res_ready, cr_res_last;
  logic [63:0] cb_res_data, cr_res_data;
  logic        luma_req_valid, luma_rec_ready;
  logic [11:0] luma_req_x, luma_req_y;
  logic [7:0]  luma_req_width, luma_req_height;
  logic        chroma_cb_valid, chroma_cb_ready, chroma_cb_last;
  logic        chroma_cr_valid, chroma_cr_ready, chroma_cr_last;
  logic [39:0] chroma_cb_data, chroma_cr_data;
  logic [11:0] chroma_cb_x, chroma_cb_y, chroma_cr_x, chroma_cr_y;
  logic        unit_done, busy;
  logic        luma_rec_valid;
  logic [39:0] luma_rec_data;
  logic        residual_loaded [2];

  pred u_pred (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pic_width       (13'(pic_w)),
    .pic_height      (13'(pic_h)),
    .ctu_128         (1'(ctu_large)),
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
    .luma_req_ready  (1'b1),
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
    .busy            (busy)
  );

  // --------------------------------------------------------------- luma partition
  // Every luma sample is reconstructed from the start, so each request is
  // answered two cycles after it is accepted, one beat per cycle.
  function automatic int luma_at(input int x, input int y);
    return (x * 7 + y * 13 + (x * y) % 5) % 1024;
  endfunction

  int          luma_queue_x [$];
  int          luma_queue_y [$];
  int          luma_queue_w [$];
  int          luma_queue_h [$];
  longint      luma_queue_at [$];
  int          luma_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      luma_rec_valid <= 0;
      luma_sent = 0;
    end else begin
      if (luma_req_valid) begin
        luma_queue_x.push_back(luma_req_x);
        luma_queue_y.push_back(luma_req_y);
        luma_queue_w.push_back(luma_req_width);
        luma_queue_h.push_back(luma_req_height);
        luma_queue_at.push_back(cycle + 2);
      end
      if (luma_rec_valid && luma_rec_ready) begin
        luma_sent += 4;
        if (luma_sent == luma_queue_w[0] * luma_queue_h[0]) begin
          luma_sent = 0;
          void'(luma_queue_x.pop_front());
          void'(luma_queue_y.pop_front());
          void'(luma_queue_w.pop_front());
          void'(luma_queue_h.pop_front());
          void'(luma_queue_at.pop_front());
        end
      end
      if (!luma_rec_valid || luma_rec_ready) begin
        luma_rec_valid <= (luma_queue_x.size() != 0) && (cycle >= luma_queue_at[0]);
        if (luma_queue_x.size() != 0) begin
          for (int i = 0; i < 4; i++) begin
            int k;
            k = luma_sent + i;
            luma_rec_data[10*i +: 10] <= 10'(luma_at(luma_queue_x[0] + k % luma_queue_w[0],
                                                     luma_queue_y[0] + k / luma_queue_w[0]));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------- stream
  typedef struct {
    int x;
    int y;
    int w;
    int h;
    int mode;
    bit coded [2];
    int joint;
    bit act;
    int picture;
  } tb_t;

  tb_t tbs [$];

  function automatic int pick_mode();
    int r;
    r = rnd_range(0, 99);
    if (r < cclm_share) begin
      return rnd_range(81, 83);
    end else if (r < cclm_share + 20) begin
      return 0;
    end else if (r < cclm_share + 40) begin
      return 1;
    end else if (r < cclm_share + 55) begin
      return 18;
    end else if (r < cclm_share + 70) begin
      return 50;
    end else begin
      return rnd_range(2, 66);
    end
  endfunction

  function automatic void add_tb(input int x, input int y, input int w, input int h, input int picture);
    tb_t t;
    t.x = x;
    t.y = y;
    t.w = w;
    t.h = h;
    t.mode = pick_mode();
    t.coded[0] = chance(60);
    t.coded[1] = chance(60);
    t.joint = chance(joint_share) ? rnd_range(1, 3) : 0;
    t.act = chance(5);
    t.picture = picture;
    tbs.push_back(t);
  endfunction

  // coding tree in decoding order
  function automatic void split(input int x, input int y, input int w, input int h, input int picture);
    bit crosses;
    int choice;
    if (x >= pic_w || y >= pic_h) begin
      return;
    end
    crosses = (x + w > pic_w) || (y + h > pic_h);
    if (crosses) begin
      if (w == h) begin
        choice = 1;
      end else if (w > h) begin
        choice = 3;
      end else begin
        choice = 2;
      end
    end else if (only_small) begin
      choice = (w == 4 && h == 4) ? 0 : ((w == h) ? 1 : ((w > h) ? 3 : 2));
    end else if (only_large) begin
      choice = (w <= 64 && h <= 64) ? 0 : ((w == h) ? 1 : ((w > h) ? 3 : 2));
    end else if (w > 64 || h > 64) begin
      // leaf, quadtree or the binary split that keeps 64x64 units whole
      choice = rnd_range(0, 3);
      if (choice == 2 && w > h) choice = 3;
      if (choice == 3 && h > w) choice = 2;
      if (choice == 1 && w != h) choice = 0;
    end else begin
      choice = rnd_range(0, 5);
      if (w * h >= 2048 && chance(70)) choice = rnd_range(1, 5);
      if (choice == 1 && (w != h || w < 8)) choice = 0;
      if (choice == 2 && h < 8) choice = 0;
      if (choice == 3 && w < 8) choice = 0;
      if (choice == 4 && h < 16) choice = 0;
      if (choice == 5 && w < 16) choice = 0;
    end
    case (choice)
      0: begin
        if (w > 64 || h > 64) begin
          // transform tiles of 64 in the standard's order
          if (w > 64 && w > h) begin
            split_leaf(x, y, w / 2, h, picture);
            split_leaf(x + w / 2, y, w / 2, h, picture);
          end else begin
            split_leaf(x, y, w, h / 2, picture);
            split_leaf(x, y + h / 2, w, h / 2, picture);
          end
        end else begin
          add_tb(x, y, w, h, picture);
        end
      end
      1: begin
        split(x, y, w / 2, h / 2, picture);
        split(x + w / 2, y, w / 2, h / 2, picture);
        split(x, y + h / 2, w / 2, h / 2, picture);
        split(x + w / 2, y + h / 2, w / 2, h / 2, picture);
      end
      2: begin
        split(x, y, w, h / 2, picture);
        split(x, y + h / 2, w, h / 2, picture);
      end
      3: begin
        split(x, y, w / 2, h, picture);
        split(x + w / 2, y, w / 2, h, picture);
      end
      4: begin
        split(x, y, w, h / 4, picture);
        split(x, y + h / 4, w, h / 2, picture);
        split(x, y + 3 * h / 4, w, h / 4, picture);
      end
      5: begin
        split(x, y, w / 4, h, picture);
        split(x + w / 4, y, w / 2, h, picture);
        split(x + 3 * w / 4, y, w / 4, h, picture);
      end
    endcase
  endfunction

  function automatic void split_leaf(input int x, input int y, input int w, input int h, input int picture);
    if (x >= pic_w || y >= pic_h) begin
      return;
    end
    if (w > 64 || h > 64) begin
      if (w > 64 && w > h) begin
        split_leaf(x, y, w / 2, h, picture);
        split_leaf(x + w / 2, y, w / 2, h, picture);
      end else begin
        split_leaf(x, y, w, h / 2, picture);
        split_leaf(x, y + h / 2, w, h / 2, picture);
      end
    end else begin
      add_tb(x, y, w, h, picture);
    end
  endfunction

  // --------------------------------------------------------------- reference
  int rec [2][1024][1024];
  bit done [2][1024][1024];

  typedef struct {
    int top [129];
    int left [129];
    bit avail_top;
    bit avail_left;
    int num_top_right;
    int num_left_below;
  } refs_t;

  typedef struct {
    int data [4];
    int x;
    int y;
    bit last;
  } beat_t;

  refs_t expected_job  [2][$];
  beat_t expected_beat [2][$];
  int    residual_beats [2][$];     // flat list of residual values per plane
  int    residual_tb_beats [2][$];  // beats per TB with a residual
  int    residual_tb_index [2][$];  // stream index of each TB with a residual

  function automatic bit available(input int plane, input int x, input int y);
    if (x < 0 || y < 0 || x >= pic_w || y >= pic_h) begin
      return 0;
    end
    return done[plane][y][x];
  endfunction

  function automatic int sample_at(input int plane, input int x, input int y);
    return rec[plane][y][x];
  endfunction

  // reference sample availability marking and substitution, in the order of
  // the standard: bottom of the left column up to the corner, then the above
  // row left to right
  function automatic refs_t make_refs(input int plane, input tb_t t);
    refs_t r;
    int    count;
    int    value [257];
    bit    here  [257];
    int    any;
    int    first;
    count = 2 * t.h + 1 + 2 * t.w;
    for (int k = 0; k < count; k++) begin
      int x;
      int y;
      if (k < 2 * t.h) begin
        x = t.x - 1;
        y = t.y + 2 * t.h - 1 - k;
      end else if (k == 2 * t.h) begin
        x = t.x - 1;
        y = t.y - 1;
      end else begin
        x = t.x + (k - 2 * t.h - 1);
        y = t.y - 1;
      end
      here[k]  = available(plane, x, y);
      value[k] = here[k] ? sample_at(plane, x, y) : 0;
    end
    any = 0;
    for (int k = 0; k < count; k++) begin
      if (here[k]) any = 1;
    end
    if (!any) begin
      for (int k = 0; k < count; k++) value[k] = 512;
    end else begin
      if (!here[0]) begin
        first = 0;
        while (!here[first]) first++;
        value[0] = value[first];
      end
      for (int k = 1; k < count; k++) begin
        if (!here[k]) value[k] = value[k - 1];
      end
    end
    for (int i = 0; i < 129; i++) begin
      r.top[i]  = 0;
      r.left[i] = 0;
    end
    r.top[0]  = value[2 * t.h];
    r.left[0] = value[2 * t.h];
    for (int j = 0; j < 2 * t.h; j++) r.left[1 + j] = value[2 * t.h - 1 - j];
    for (int i = 0; i < 2 * t.w; i++) r.top[1 + i] = value[2 * t.h + 1 + i];

    r.avail_top  = available(plane, t.x, t.y - 1);
    r.avail_left = available(plane, t.x - 1, t.y);
    r.num_top_right = 0;
    if (r.avail_top) begin
      while (r.num_top_right < t.w && available(plane, t.x + t.w + r.num_top_right, t.y - 1)) r.num_top_right++;
    end
    r.num_left_below = 0;
    if (r.avail_left) begin
      while (r.num_left_below < t.h && available(plane, t.x - 1, t.y + t.h + r.num_left_below)) r.num_left_below++;
    end
    return r;
  endfunction

  // The stand-in luma sequencer sends the announced x, y and component as the
  // first three above luma samples and zero everywhere else.
  function automatic ilkley_model_pkg::int_q predict_block(input int plane, input tb_t t, input refs_t r);
    ilkley_model_pkg::int_q     pred;
    ilkley_model_pkg::reference_t chroma;
    ilkley_model_pkg::reference_t luma;
    ilkley_model_pkg::int_q     luma_block;
    chroma.corner = r.top[0];
    luma.corner   = 0;
    for (int i = 0; i < 128; i++) begin
      chroma.top[i]  = r.top[1 + i];
      chroma.left[i] = r.left[1 + i];
      luma.top[i]    = 0;
      luma.left[i]   = 0;
    end
    if (!bit_exact) begin
      for (int yy = 0; yy < t.h; yy++) begin
        for (int xx = 0; xx < t.w; xx++) begin
          pred.push_back(predict(t.mode, t.w, t.h, r.top, r.left, xx, yy));
        end
      end
    end else if (t.mode >= 81 && luma_model) begin
      for (int i = 0; i < 128; i++) begin
        luma.top[i]  = luma_at(t.x + i, t.y - 1);
        luma.left[i] = luma_at(t.x - 1, t.y + i);
      end
      for (int yy = 0; yy < t.h; yy++) begin
        for (int xx = 0; xx < t.w; xx++) begin
          luma_block.push_back(luma_at(t.x + xx, t.y + yy));
        end
      end
      pred = ilkley_model_pkg::pred_cclm(t.w, t.h, t.mode, r.avail_top, r.avail_left, r.num_top_right,
                                         r.num_left_below, chroma, luma, luma_block);
    end else if (t.mode >= 81) begin
      luma.top[0] = t.x % 1024;
      luma.top[1] = t.y % 1024;
      luma.top[2] = plane + 1;
      for (int k = 0; k < t.w * t.h; k++) luma_block.push_back(0);
      pred = ilkley_model_pkg::pred_cclm(t.w, t.h, t.mode, r.avail_top, r.avail_left, r.num_top_right,
                                         r.num_left_below, chroma, luma, luma_block);
    end else begin
      pred = ilkley_model_pkg::pred_intra(t.w, t.h, t.mode, chroma);
    end
    return pred;
  endfunction

  function automatic bit has_residual(input int plane, input tb_t t);
    return t.coded[plane] || (t.joint != 0) || t.act;
  endfunction

  function automatic int residual_value();
    if (chance(10)) return rnd_range(-1500, 1500);
    return rnd_range(-300, 300);
  endfunction

  function automatic void reference_picture(input int first, input int last);
    for (int plane = 0; plane < 2; plane++) begin
      for (int yy = 0; yy < pic_h; yy++) begin
        for (int xx = 0; xx < pic_w; xx++) begin
          done[plane][yy][xx] = 0;
        end
      end
      for (int n = first; n <= last; n++) begin
        tb_t   t;
        refs_t r;
        int    res [64][64];
        ilkley_model_pkg::int_q pred;
        t = tbs[n];
        r = make_refs(plane, t);
        pred = predict_block(plane, t, r);
        expected_job[plane].push_back(r);
        if (has_residual(plane, t)) begin
          residual_tb_beats[plane].push_back(t.w * t.h / 4);
          residual_tb_index[plane].push_back(n);
        end
        for (int yy = 0; yy < t.h; yy++) begin
          for (int xx = 0; xx < t.w; xx++) begin
            res[yy][xx] = has_residual(plane, t) ? residual_value() : 0;
            if (has_residual(plane, t)) residual_beats[plane].push_back(res[yy][xx]);
          end
        end
        for (int yy = 0; yy < t.h; yy++) begin
          for (int xx = 0; xx < t.w; xx += 4) begin
            beat_t b;
            for (int i = 0; i < 4; i++) begin
              int v;
              v = pred[yy * t.w + xx + i] + res[yy][xx + i];
              if (v < 0) v = 0;
              if (v > 1023) v = 1023;
              b.data[i] = v;
            end
            b.x = t.x + xx;
            b.y = t.y + yy;
            b.last = (yy == t.h - 1) && (xx + 4 == t.w);
            expected_beat[plane].push_back(b);
          end
        end
        for (int yy = 0; yy < t.h; yy++) begin
          for (int xx = 0; xx < t.w; xx += 4) begin
            for (int i = 0; i < 4; i++) begin
              rec[plane][t.y + yy][t.x + xx + i] = expected_beat[plane][expected_beat[plane].size() - (t.h - yy) * (t.w / 4) + xx / 4].data[i];
              done[plane][t.y + yy][t.x + xx + i] = 1;
            end
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------- drivers
  function automatic tb_header_t make_header(input int plane, input tb_t t);
    tb_header_t h;
    h = '0;
    h.comp        = 2'(plane + 1);
    h.log2w_m2    = 3'(log2_of(t.w) - 2);
    h.log2h_m2    = 3'(log2_of(t.h) - 2);
    h.x           = 12'(t.x);
    h.y           = 12'(t.y);
    h.cu_log2w_m2 = h.log2w_m2;
    h.cu_log2h_m2 = h.log2h_m2;
    h.tree        = TREE_SINGLE;
    h.mode        = 7'(t.mode);
    h.act         = t.act;
    h.joint_mode  = 2'(t.joint);
    h.joint_sign  = 1'b0;
    h.coded       = t.coded[plane];
    return h;
  endfunction

  int header_sent [2];
  int residual_sent [2];
  int residual_tb_sent [2];
  int residual_in_tb [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      cb_hdr_valid <= 0;
      cr_hdr_valid <= 0;
      residual_loaded[0] <= 0;
      residual_loaded[1] <= 0;
      granted      = '{0, 0};
      header_sent   = '{0, 0};
      residual_sent = '{0, 0};
      residual_tb_sent = '{0, 0};
      residual_in_tb   = '{0, 0};
    end else begin
      // headers
      if (cb_hdr_valid && cb_hdr_ready) header_sent[0]++;
      if (cr_hdr_valid && cr_hdr_ready) header_sent[1]++;
      if (!cb_hdr_valid || cb_hdr_ready) begin
        cb_hdr_valid <= (header_sent[0] < tbs.size()) && !chance(gap_header);
        if (header_sent[0] < tbs.size()) cb_hdr <= make_header(0, tbs[header_sent[0]]);
      end
      if (!cr_hdr_valid || cr_hdr_ready) begin
        cr_hdr_valid <= (header_sent[1] < tbs.size()) && !chance(gap_header);
        if (header_sent[1] < tbs.size()) cr_hdr <= make_header(1, tbs[header_sent[1]]);
      end

      // residuals
      if (cb_res_valid && cb_res_ready) advance_residual(0);
      if (cr_res_valid && cr_res_ready) advance_residual(1);
      grant_residual();
      if (!residual_loaded[0] || (cb_res_valid && cb_res_ready)) begin
        residual_loaded[0] <= (residual_sent[0] < residual_beats[0].size()) && !chance(gap_residual)
                              && residual_allowed(0);
        cb_res_data  <= residual_word(0);
        cb_res_last  <= (residual_in_tb[0] + 4 == 4 * residual_tb_beats[0][residual_tb_sent[0]]);
      end
      if (!residual_loaded[1] || (cr_res_valid && cr_res_ready)) begin
        residual_loaded[1] <= (residual_sent[1] < residual_beats[1].size()) && !chance(gap_residual)
                              && residual_allowed(1);
        cr_res_data  <= residual_word(1);
        cr_res_last  <= (residual_in_tb[1] + 4 == 4 * residual_tb_beats[1][residual_tb_sent[1]]);
      end
    end
  end

  // The serial mode stands in for the transform: it delivers the residual of
  // one TB at a time in the merged chroma stream order (Cb k before Cr k
  // before Cb k+1), as the arbiter grants them. The two halves of a joint
  // Cb-Cr pair leave one after the other, the Cb half first.
  bit   granted [2];
  int   granted_tb [2];

  assign cb_res_valid = residual_loaded[0];
  assign cr_res_valid = residual_loaded[1];

  function automatic bit residual_allowed(input int plane);
    if (!serial_residual) return 1;
    return granted[plane] && (residual_tb_sent[plane] == granted_tb[plane]);
  endfunction

  function automatic void grant_residual();
    bit busy_grant;
    int next [2];
    int pick;
    if (!serial_residual) return;
    busy_grant = (granted[0] && residual_tb_sent[0] == granted_tb[0])
              || (granted[1] && residual_tb_sent[1] == granted_tb[1]);
    if (busy_grant) return;
    granted[0] = 0;
    granted[1] = 0;
    for (int p = 0; p < 2; p++) begin
      next[p] = (residual_tb_sent[p] < residual_tb_index[p].size()) ? residual_tb_index[p][residual_tb_sent[p]]
                                                                   : tbs.size();
    end
    if (next[0] == tbs.size() && next[1] == tbs.size()) return;
    pick = (next[0] <= next[1]) ? 0 : 1;
    granted[pick]    = 1;
    granted_tb[pick] = residual_tb_sent[pick];
  endfunction

  function automatic void advance_residual(input int plane);
    residual_sent[plane] += 4;
    residual_in_tb[plane] += 4;
    if (residual_in_tb[plane] == 4 * residual_tb_beats[plane][residual_tb_sent[plane]]) begin
      residual_in_tb[plane] = 0;
      residual_tb_sent[plane]++;
    end
  endfunction

  function automatic logic [63:0] residual_word(input int plane);
    logic [63:0] w;
    w = '0;
    for (int i = 0; i < 4; i++) begin
      if (residual_sent[plane] + i < residual_beats[plane].size()) begin
        w[16*i +: 16] = 16'(residual_beats[plane][residual_sent[plane] + i]);
      end
    end
    return w;
  endfunction

  always @(posedge clk) begin
    chroma_cb_ready <= !chance(stall_cb);
    chroma_cr_ready <= !chance(stall_cr);
  end

  // --------------------------------------------------------------- checks
  int errors = 0;
  int beats_seen [2];
  int jobs_seen [2];
  int units_seen = 0;

  task automatic check_beat(input int plane, input logic [39:0] data, input logic [11:0] x,
                            input logic [11:0] y, input logic last);
    beat_t b;
    if (expected_beat[plane].size() == 0) begin
      $display("ERROR plane %0d: unexpected beat at (%0d,%0d)", plane, x, y);
      errors++;
      return;
    end
    b = expected_beat[plane].pop_front();
    beats_seen[plane]++;
    if (x != 12'(b.x) || y != 12'(b.y) || last != b.last
        || (data_check && (data != {10'(b.data[3]), 10'(b.data[2]), 10'(b.data[1]), 10'(b.data[0])}))) begin
      if (errors < 20) begin
        $display("ERROR plane %0d beat %0d: got (%0d,%0d,%0d) %0d %0d %0d %0d, expected (%0d,%0d,%0d) %0d %0d %0d %0d",
                 plane, beats_seen[plane], x, y, last, data[9:0], data[19:10], data[29:20], data[39:30],
                 b.x, b.y, b.last, b.data[0], b.data[1], b.data[2], b.data[3]);
      end
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (chroma_cb_valid && chroma_cb_ready) check_beat(0, chroma_cb_data, chroma_cb_x, chroma_cb_y, chroma_cb_last);
      if (chroma_cr_valid && chroma_cr_ready) check_beat(1, chroma_cr_data, chroma_cr_x, chroma_cr_y, chroma_cr_last);
      if (unit_done) units_seen++;
    end
  end

  // jobs handed to the core carry the substituted references
  int job_index [2];

  always @(posedge clk) begin
    if (rst_n && u_pred.job_valid && u_pred.job_ready) begin
      int    plane;
      refs_t r;
      tb_t   t;
      plane = u_pred.job_plane;
      t = tbs[job_index[plane]];
      r = expected_job[plane].pop_front();
      jobs_seen[plane]++;
      if (u_pred.job_desc.header.x != 12'(t.x) || u_pred.job_desc.header.y != 12'(t.y)) begin
        $display("ERROR plane %0d job %0d: position (%0d,%0d), expected (%0d,%0d)", plane, job_index[plane],
                 u_pred.job_desc.header.x, u_pred.job_desc.header.y, t.x, t.y);
        errors++;
      end
      for (int i = 0; i <= 2 * t.w; i++) begin
        if (u_pred.job_ref_top[i] != 10'(r.top[i])) begin
          if (errors < 20) $display("ERROR plane %0d TB (%0d,%0d) %0dx%0d: top[%0d] %0d, expected %0d", plane, t.x, t.y,
                                    t.w, t.h, i, u_pred.job_ref_top[i], r.top[i]);
          errors++;
        end
      end
      for (int j = 0; j <= 2 * t.h; j++) begin
        if (u_pred.job_ref_left[j] != 10'(r.left[j])) begin
          if (errors < 20) $display("ERROR plane %0d TB (%0d,%0d) %0dx%0d: left[%0d] %0d, expected %0d", plane, t.x, t.y,
                                    t.w, t.h, j, u_pred.job_ref_left[j], r.left[j]);
          errors++;
        end
      end
      if (u_pred.job_desc.avail_top != r.avail_top || u_pred.job_desc.avail_left != r.avail_left
          || u_pred.job_desc.num_top_right != 7'(r.num_top_right)
          || u_pred.job_desc.num_left_below != 7'(r.num_left_below)) begin
        if (errors < 20) $display("ERROR plane %0d TB (%0d,%0d): availability %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                                  plane, t.x, t.y, u_pred.job_desc.avail_top, u_pred.job_desc.avail_left,
                                  u_pred.job_desc.num_top_right, u_pred.job_desc.num_left_below,
                                  r.avail_top, r.avail_left, r.num_top_right, r.num_left_below);
        errors++;
      end
      job_index[plane]++;
    end
  end

  // cross-component jobs reach the core in the order of their announcements
  int cclm_jobs [$];

  always @(posedge clk) begin
    if (rst_n && u_pred.job_valid && u_pred.job_ready && (u_pred.job_desc.header.mode >= 81)) begin
      cclm_jobs.push_back(u_pred.job_plane);
    end
    if (rst_n && !luma_model && u_pred.cclm_valid && u_pred.cclm_ready) begin
      int plane;
      plane = (cclm_jobs.size() != 0) ? cclm_jobs.pop_front() : -1;
      if (u_pred.cclm_luma_top[2] != 10'(plane + 1)) begin
        $display("ERROR announcement order: core holds plane %0d, luma sequencer serves plane %0d",
                 plane, u_pred.cclm_luma_top[2] - 1);
        errors++;
      end
    end
  end

  // Announcements follow the merged chroma stream order: Cb k, Cr k, Cb k+1.
  int announced_last = -1;

  always @(posedge clk) begin
    if (rst_n && u_pred.ann_valid && u_pred.ann_ready) begin
      int position;
      position = -1;
      foreach (tbs[n]) begin
        if (position < 0 && tbs[n].x == int'(u_pred.ann_hdr.x) && tbs[n].y == int'(u_pred.ann_hdr.y)
            && 2 * n + ((u_pred.ann_hdr.comp == 2'd2) ? 1 : 0) > announced_last) begin
          position = 2 * n + ((u_pred.ann_hdr.comp == 2'd2) ? 1 : 0);
        end
      end
      if (position < 0) begin
        $display("ERROR announcement of plane %0d TB (%0d,%0d) out of the merged stream order",
                 u_pred.ann_hdr.comp - 1, u_pred.ann_hdr.x, u_pred.ann_hdr.y);
        errors++;
      end else begin
        announced_last = position;
      end
    end
  end

  // --------------------------------------------------------------- loop latency
  // From a TB's last reconstructed sample to the hand-off of the plane's next
  // TB, counted when that TB depends on it, was known while the first one was
  // predicted and had its residual waiting. The block's own share is at most
  // 7 cycles. The whole loop, to the first predicted sample, is counted only
  // where the core held no other job and no luma was awaited.
  longint last_sample [2];
  int     previous_tb [2];
  int     handed [2];
  int     own_max [2];
  int     own_count [2];
  int     loop_max [2];
  bit     known_before [2];
  longint handoff_cycle [2];
  bit     measure_first [2];
  int     own_worst_tb [2];

  function automatic bit depends(input tb_t a, input tb_t b);
    // b's references include a sample of a
    bit top_hit;
    bit left_hit;
    top_hit  = (b.y - 1 >= a.y) && (b.y - 1 < a.y + a.h) && (a.x < b.x + 2 * b.w) && (a.x + a.w > b.x - 1);
    left_hit = (b.x - 1 >= a.x) && (b.x - 1 < a.x + a.w) && (a.y < b.y + 2 * b.h) && (a.y + a.h > b.y - 1);
    return top_hit || left_hit;
  endfunction

  bit     waiting_ready [2];
  bit     known_at_handoff [2];

  // the plane's next TB already owns a reference set
  function automatic bit next_assigned(input int p);
    if (p == 0) return u_pred.g_plane[0].u_plane.order_count == 2'd2;
    return u_pred.g_plane[1].u_plane.order_count == 2'd2;
  endfunction
  int     jobs_in_core;
  bit     beat_started;

  // jobs in the core: handed and not yet finished
  always @(posedge clk) begin
    if (!rst_n) begin
      jobs_in_core <= 0;
    end else begin
      jobs_in_core <= jobs_in_core + ((u_pred.job_valid && u_pred.job_ready) ? 1 : 0)
                    - ((u_pred.pred_valid && u_pred.pred_ready && u_pred.pred_last) ? 1 : 0);
    end
  end

  // core latency: hand-off to first predicted beat, with no other job inside
  longint offered_at [2];
  bit     alone [2];
  int     core_latency_max = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (u_pred.handoff[p]) begin
          offered_at[p] = cycle;
          alone[p]      = (jobs_in_core == 0);
        end
      end
      if (u_pred.pred_valid && u_pred.pred_ready && u_pred.u_recon.column == 0 && u_pred.u_recon.row == 0) begin
        if (alone[u_pred.flight_plane] && (cycle - offered_at[u_pred.flight_plane] > core_latency_max)) begin
          core_latency_max = int'(cycle - offered_at[u_pred.flight_plane]);
        end
        alone[u_pred.flight_plane] = 0;
      end
    end
  end

  function automatic bit core_idle();
    return jobs_in_core == 0;
  endfunction
  bit     residual_early [2];
  longint ready_cycle [2];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        // own share: last sample to the next TB's job offered to the core, the
        // offer register being one cycle after eligibility; waits for the
        // shared core are not counted
        if (cycle == last_sample[p] + 1) begin
          residual_early[p] = u_pred.residual_valid[p];
        end
        if (waiting_ready[p] && u_pred.head_ready[p]) begin
          int n;
          int gap;
          n = handed[p];
          waiting_ready[p] = 0;
          ready_cycle[p] = cycle;
          if (n < tbs.size() && depends(tbs[n - 1], tbs[n]) && known_before[p]) begin
            gap = int'(cycle - last_sample[p]) + 1;
            own_count[p]++;
            if (gap > own_max[p]) begin
              own_max[p] = gap;
              own_worst_tb[p] = n;
            end
          end
        end
        if (u_pred.tb_done[p]) begin
          last_sample[p]   = cycle;
          known_before[p]  = u_pred.head_valid[p] && known_at_handoff[p];
          waiting_ready[p] = 1;
        end
        // whole loop, counted when neither the core nor the residual held the job
        if (u_pred.handoff[p]) begin
          int n;
          n = handed[p];
          known_at_handoff[p] = u_pred.desc_valid[p] || next_assigned(p);
          measure_first[p] = (n > 0) && depends(tbs[n - 1], tbs[n]) && known_before[p]
                           && (cycle == ready_cycle[p] + 1) && !waiting_ready[p]
                           && (!has_residual(p, tbs[n]) || residual_early[p])
                           && (tbs[n].mode < 81)
                           && core_idle();
          handed[p]++;
        end
      end
      if (u_pred.pred_valid && u_pred.pred_ready && u_pred.u_recon.column == 0 && u_pred.u_recon.row == 0 && !u_pred.u_recon.load_position) begin
        int p;
        p = u_pred.flight_plane;
        if (measure_first[p]) begin
          int gap;
          gap = int'(cycle - last_sample[p]);
          if (gap > loop_max[p]) loop_max[p] = gap;
          measure_first[p] = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------- run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pic_w=%d", pic_w));
    void'($value$plusargs("pic_h=%d", pic_h));
    void'($value$plusargs("ctu128=%d", ctu_large));
    void'($value$plusargs("pictures=%d", pictures));
    void'($value$plusargs("stall_cb=%d", stall_cb));
    void'($value$plusargs("stall_cr=%d", stall_cr));
    void'($value$plusargs("gap_header=%d", gap_header));
    void'($value$plusargs("gap_residual=%d", gap_residual));
    void'($value$plusargs("serial_residual=%d", serial_residual));
    void'($value$plusargs("only_small=%d", only_small));
    void'($value$plusargs("only_large=%d", only_large));
    void'($value$plusargs("cclm=%d", cclm_share));
    void'($value$plusargs("joint=%d", joint_share));
    void'($value$plusargs("data_check=%d", data_check));
    void'($value$plusargs("bit_exact=%d", bit_exact));
    void'($value$plusargs("luma_model=%d", luma_model));
    void'($value$plusargs("timeout=%d", timeout));
    rng_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    void'(rnd());

    for (int picture = 0; picture < pictures; picture++) begin
      int size;
      int first;
      size  = ctu_large ? 128 : 64;
      first = tbs.size();
      for (int cy = 0; cy < pic_h; cy += size) begin
        for (int cx = 0; cx < pic_w; cx += size) begin
          split(cx, cy, size, size, picture);
        end
      end
      reference_picture(first, tbs.size() - 1);
    end
    $display("pred_tb: %0dx%0d ctu %0d, %0d pictures, %0d TBs per plane, seed %0d", pic_w, pic_h,
             ctu_large ? 128 : 64, pictures, tbs.size(), seed);

    repeat (10) @(posedge clk);
    rst_n <= 1;

    fork
      begin
        wait (expected_beat[0].size() == 0 && expected_beat[1].size() == 0);
      end
      begin
        repeat (timeout) @(posedge clk);
        $display("ERROR timeout: %0d and %0d beats left", expected_beat[0].size(), expected_beat[1].size());
        errors++;
        for (int p = 0; p < 2; p++) begin
          $display("plane %0d head: valid %0d (%0d,%0d) %0dx%0d mode %0d announced %0d ready %0d in flight %0d residual %0d/%0d",
                   p, u_pred.head_valid[p], u_pred.head_desc[p].header.x, u_pred.head_desc[p].header.y,
                   4 << u_pred.head_desc[p].header.log2w_m2, 4 << u_pred.head_desc[p].header.log2h_m2,
                   u_pred.head_desc[p].header.mode, u_pred.head_announced[p], u_pred.head_ready[p],
                   u_pred.in_flight[p], u_pred.head_desc[p].has_residual, u_pred.residual_valid[p]);
        end
        $display("core job valid %0d ready %0d plane %0d, cclm valid %0d ready %0d, announcement valid %0d ready %0d, luma requests queued %0d",
                 u_pred.job_valid, u_pred.job_ready, u_pred.job_plane, u_pred.cclm_valid, u_pred.cclm_ready,
                 u_pred.ann_valid, u_pred.ann_ready, luma_queue_x.size());
      end
    join_any
    repeat (20) @(posedge clk);

    $display("cycles %0d, unit_done pulses %0d, core latency max %0d", cycle, units_seen, core_latency_max);
    for (int p = 0; p < 2; p++) begin
      if (own_worst_tb[p] > 0) begin
        $display("plane %0d worst: after (%0d,%0d) %0dx%0d came (%0d,%0d) %0dx%0d", p,
                 tbs[own_worst_tb[p] - 1].x, tbs[own_worst_tb[p] - 1].y, tbs[own_worst_tb[p] - 1].w, tbs[own_worst_tb[p] - 1].h,
                 tbs[own_worst_tb[p]].x, tbs[own_worst_tb[p]].y, tbs[own_worst_tb[p]].w, tbs[own_worst_tb[p]].h);
      end
    end
    for (int p = 0; p < 2; p++) begin
      $display("plane %0d: %0d jobs, %0d beats, dependent hand-offs %0d, own share max %0d (TB %0d), to first predicted beat max %0d (core free)",
               p, jobs_seen[p], beats_seen[p], own_count[p], own_max[p], own_worst_tb[p], loop_max[p]);
    end
    for (int p = 0; p < 2; p++) begin
      if (loop_max[p] > 14) begin
        $display("ERROR plane %0d: last sample to dependent first predicted sample %0d cycles, above 14", p, loop_max[p]);
        errors++;
      end
      if (own_max[p] > 7) begin
        $display("ERROR plane %0d: own share of the loop bound %0d cycles, above 7", p, own_max[p]);
        errors++;
      end
      if (expected_job[p].size() != 0) begin
        $display("ERROR plane %0d: %0d jobs never reached the core", p, expected_job[p].size());
        errors++;
      end
    end
    if (units_seen != pictures * ((pic_w + 63) / 64) * ((pic_h + 63) / 64)) begin
      $display("ERROR unit_done pulses %0d, expected %0d", units_seen, pictures * ((pic_w + 63) / 64) * ((pic_h + 63) / 64));
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
