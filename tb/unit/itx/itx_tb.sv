// ============================================================================
// itx_tb.sv : unit testbench of the inverse transform
// ============================================================================

`timescale 1ns / 1ps

module itx_tb;

  import ilkley_pkg::*;

  typedef int int_q[$];

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  logic        job_valid;
  logic        job_ready;
  logic        job_header;
  logic [63:0] job_data;
  logic        luma_valid;
  logic        luma_ready;
  logic [63:0] luma_data;
  logic        luma_last;
  logic        cb_valid;
  logic        cb_ready;
  logic [63:0] cb_data;
  logic        cb_last;
  logic        cr_valid;
  logic        cr_ready;
  logic [63:0] cr_data;
  logic        cr_last;
  logic        busy;

  itx #(.LANES(4)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_header     (job_header),
    .job_data       (job_data),
    .luma_res_valid (luma_valid),
    .luma_res_ready (luma_ready),
    .luma_res_data  (luma_data),
    .luma_res_last  (luma_last),
    .cb_res_valid   (cb_valid),
    .cb_res_ready   (cb_ready),
    .cb_res_data    (cb_data),
    .cb_res_last    (cb_last),
    .cr_res_valid   (cr_valid),
    .cr_res_ready   (cr_ready),
    .cr_res_data    (cr_data),
    .cr_res_last    (cr_last),
    .busy           (busy)
  );

  int failures = 0;
  int checks   = 0;
  int cycle    = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reference transform, written from the standard's formulas
  // ==========================================================================

  // Odd-frequency magnitudes of the 2-, 4-, 8-, 16-, 32- and 64-point stages
  // of the standard's DCT-II matrix, each for angles (2i + 1) pi / (2L).
  int layer2  [1]  = '{64};
  int layer4  [2]  = '{83, 36};
  int layer8  [4]  = '{89, 75, 50, 18};
  int layer16 [8]  = '{90, 87, 80, 70, 57, 43, 25, 9};
  int layer32 [16] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};
  int layer64 [32] = '{91, 90, 90, 90, 88, 87, 86, 84, 83, 81, 79, 77, 73, 71, 69, 65,
                       62, 59, 56, 52, 48, 44, 41, 37, 33, 28, 24, 20, 15, 11, 7, 2};
  int matrix [64][64];
  int matrix_size = 64;

  // Loop bounds kept in variables, so that the simulator does not unroll
  // the phase loops and inline the reference into every copy.
  int size_codes        = 5;
  int last_style        = 6;
  int joint_modes       = 3;
  int flag_combinations = 8;
  int signs             = 2;
  int mixed_blocks      = 120;
  int stalled_blocks    = 40;
  int large_blocks      = 3;
  int act_blocks        = 4;
  int small_blocks      = 96;
  int components        = 3;

  function automatic int layer_value(int layer, int index);
    case (layer)
      2:       return layer2[index];
      4:       return layer4[index];
      8:       return layer8[index];
      16:      return layer16[index];
      32:      return layer32[index];
      default: return layer64[index];
    endcase
  endfunction

  // Frequency k = 2^s * odd belongs to the odd part of the (64 >> s)-point
  // stage. The entry's magnitude is the stage value whose angle has the same
  // cosine, and its sign is the cosine's.
  function automatic void build_matrix();
    real pi = 3.14159265358979323846;
    for (int k = 0; k < matrix_size; k++) begin
      for (int n = 0; n < matrix_size; n++) begin
        if (k == 0) begin
          matrix[k][n] = 64;
        end else begin
          int  s     = 0;
          int  odd   = k;
          int  layer;
          int  best  = 0;
          real value;
          real error = 2.0;
          while (odd % 2 == 0) begin
            odd = odd / 2;
            s++;
          end
          layer = 64 >> s;
          value = $cos(pi * (2 * n + 1) * odd / (2.0 * layer));
          for (int i = 0; i < layer / 2; i++) begin
            real candidate = $cos(pi * (2 * i + 1) / (2.0 * layer));
            real distance  = (value < 0.0) ? (candidate + value) : (candidate - value);
            if (distance < 0.0) begin
              distance = -distance;
            end
            if (distance < error) begin
              error = distance;
              best  = i;
            end
          end
          matrix[k][n] = (value < 0.0) ? -layer_value(layer, best) : layer_value(layer, best);
        end
      end
    end
  endfunction

  function automatic int coef_of(int points, int k, int n);
    return matrix[k * (64 / points)][n];
  endfunction

  function automatic int clip(int low, int high, longint value);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return int'(value);
  endfunction

  // coefficients in link order to the raster residual
  function automatic int_q transform(int width, int height, int_q coefs);
    int     kept_width  = (width < 32) ? width : 32;
    int     kept_height = (height < 32) ? height : 32;
    int     middle [64][64];
    int_q   residual;
    for (int x = 0; x < width; x++) begin
      for (int y = 0; y < height; y++) begin
        longint sum = 0;
        if (x < kept_width) begin
          for (int k = 0; k < kept_height; k++) begin
            sum += longint'(coef_of(height, k, y)) * coefs[x * kept_height + k];
          end
        end
        middle[x][y] = clip(-32768, 32767, (sum + 64) >>> 7);
      end
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        longint sum = 0;
        for (int k = 0; k < width; k++) begin
          sum += longint'(coef_of(width, k, x)) * middle[k][y];
        end
        residual.push_back(clip(-32768, 32767, (sum + 512) >>> 10));
      end
    end
    return residual;
  endfunction

  function automatic int joint_half(bit sign, int value);
    return ((sign ? -value : value) >>> 1);
  endfunction

  function automatic int joint_whole(bit sign, int value);
    return clip(-32768, 32767, sign ? -value : value);
  endfunction

  // ==========================================================================
  // Stimulus and expected streams
  // ==========================================================================

  logic [64:0] beats [$];
  logic [64:0] expect_luma [$];
  logic [64:0] expect_cb [$];
  logic [64:0] expect_cr [$];
  bit          corrupt = 0;

  // Chroma TBs are numbered in the order the chroma loops take them, Cb
  // before Cr of the same transform unit. A Cr TB of a joint TU or an ACT CU
  // may only be offered once its Cb TB has left.
  int cb_tbs_expected = 0;
  int cb_tbs_done     = 0;
  int cr_after [$];
  int chroma_tbs      = 0;
  int cb_beat_tb [$];
  int cr_beat_tb [$];
  int tb_plane [int];
  int tb_beats [int];
  int tb_moved [int];

  function automatic logic [63:0] make_header(int comp, int log2w, int log2h, bit coded, bit act,
                                               int joint_mode, bit joint_sign);
    tb_header_t header = '0;
    header.comp        = 2'(comp);
    header.log2w_m2    = 3'(log2w);
    header.log2h_m2    = 3'(log2h);
    header.cu_log2w_m2 = 3'(log2w);
    header.cu_log2h_m2 = 3'(log2h);
    header.act         = act;
    header.joint_mode  = 2'(joint_mode);
    header.joint_sign  = joint_sign;
    header.coded       = coded;
    header.mode        = 7'($urandom_range(66));
    return 64'(header);
  endfunction

  // Coefficient styles: 0 small, 1 sparse large, 2 full range, 3 all maximum,
  // 4 all minimum, 5 alternating extremes, 6 DC only.
  function automatic int_q make_coefs(int width, int height, int style);
    int   count = ((width < 32) ? width : 32) * ((height < 32) ? height : 32);
    int_q coefs;
    for (int i = 0; i < count; i++) begin
      int value;
      case (style)
        0:       value = $urandom_range(511) - 256;
        1:       value = ($urandom_range(7) == 0) ? ($urandom_range(65535) - 32768) : 0;
        2:       value = $urandom_range(65535) - 32768;
        3:       value = 32767;
        4:       value = -32768;
        5:       value = ((i + i / 4) % 2 == 0) ? 32767 : -32768;
        default: value = (i == 0) ? 64 : 0;
      endcase
      coefs.push_back(value);
    end
    return coefs;
  endfunction

  function automatic void send_tb(int comp, int log2w, int log2h, bit coded, bit act,
                                  int joint_mode, bit joint_sign, int_q coefs);
    beats.push_back({1'b1, make_header(comp, log2w, log2h, coded, act, joint_mode, joint_sign)});
    if (coded) begin
      for (int i = 0; i < coefs.size(); i += 4) begin
        logic [63:0] word;
        for (int j = 0; j < 4; j++) begin
          word[16 * j +: 16] = 16'(coefs[i + j]);
        end
        beats.push_back({1'b0, word});
      end
    end
  endfunction

  function automatic void expect_block(int plane, int_q values, int after = 0);
    if (plane != 0) begin
      tb_plane[chroma_tbs] = plane;
      tb_beats[chroma_tbs] = values.size() / 4;
      tb_moved[chroma_tbs] = 0;
    end
    for (int i = 0; i < values.size(); i += 4) begin
      logic [63:0] word;
      for (int j = 0; j < 4; j++) begin
        word[16 * j +: 16] = 16'(values[i + j]);
      end
      if (corrupt && i == 0) begin
        word[0] = !word[0];
      end
      case (plane)
        0: begin
          expect_luma.push_back({(i + 4 == values.size()), word});
        end
        1: begin
          expect_cb.push_back({(i + 4 == values.size()), word});
          cb_beat_tb.push_back(chroma_tbs);
        end
        default: begin
          expect_cr.push_back({(i + 4 == values.size()), word});
          cr_beat_tb.push_back(chroma_tbs);
          cr_after.push_back(after);
        end
      endcase
    end
    if (plane == 1) begin
      cb_tbs_expected++;
    end
    if (plane != 0) begin
      chroma_tbs++;
    end
  endfunction

  // one coded TB outside ACT, with its joint Cb-Cr expansion
  function automatic void add_plain(int comp, int log2w, int log2h, int style,
                                    int joint_mode = 0, bit joint_sign = 0);
    int   width  = 4 << log2w;
    int   height = 4 << log2h;
    int_q coefs  = make_coefs(width, height, style);
    int_q res    = transform(width, height, coefs);
    int_q other;
    send_tb(comp, log2w, log2h, 1'b1, 1'b0, joint_mode, joint_sign, coefs);
    if (comp == 1 && (joint_mode == 1 || joint_mode == 2)) begin
      foreach (res[i]) begin
        other.push_back((joint_mode == 1) ? joint_half(joint_sign, res[i]) : joint_whole(joint_sign, res[i]));
      end
      expect_block(1, res);
      expect_block(2, other, cb_tbs_expected);
    end else if (comp == 2 && joint_mode == 3) begin
      foreach (res[i]) begin
        other.push_back(joint_half(joint_sign, res[i]));
      end
      expect_block(1, other);
      expect_block(2, res, cb_tbs_expected);
    end else begin
      expect_block(comp, res);
    end
  endfunction

  // one ACT transform unit: Y, Cb and Cr TBs of the same size
  function automatic void add_act(int log2w, int log2h, bit [2:0] coded, int joint_mode, bit joint_sign,
                                  int style);
    int   width  = 4 << log2w;
    int   height = 4 << log2h;
    int_q res [3];
    int_q green;
    int_q blue;
    int_q red;
    for (int c = 0; c < components; c++) begin
      int_q coefs = make_coefs(width, height, style);
      send_tb(c, log2w, log2h, coded[c], 1'b1, (c == 0) ? 0 : joint_mode, joint_sign, coefs);
      if (coded[c]) begin
        res[c] = transform(width, height, coefs);
      end else begin
        for (int i = 0; i < width * height; i++) begin
          res[c].push_back(0);
        end
      end
    end
    for (int i = 0; i < width * height; i++) begin
      int luma = res[0][i];
      int cg   = res[1][i];
      int co   = res[2][i];
      int t;
      case (joint_mode)
        1: co = joint_half(joint_sign, res[1][i]);
        2: co = joint_whole(joint_sign, res[1][i]);
        3: cg = joint_half(joint_sign, res[2][i]);
        default: ;
      endcase
      luma = clip(-2048, 2047, luma);
      cg   = clip(-2048, 2047, cg);
      co   = clip(-2048, 2047, co);
      t    = luma - (cg >>> 1);
      green.push_back(cg + t);
      blue.push_back(t - (co >>> 1));
      red.push_back(t - (co >>> 1) + co);
    end
    expect_block(0, green);
    expect_block(1, blue);
    expect_block(2, red, cb_tbs_expected);
  endfunction

  // random mix of plain, joint and ACT blocks of every size
  function automatic void add_mix(int count);
    int       kind;
    int       mode;
    bit [2:0] flags;
    for (int i = 0; i < count; i++) begin
      kind = $urandom_range(9);
      if (kind < 5) begin
        add_plain($urandom_range(2), $urandom_range(4), $urandom_range(4), $urandom_range(2));
      end else if (kind < 7) begin
        mode = 1 + $urandom_range(2);
        add_plain((mode == 3) ? 2 : 1, $urandom_range(4), $urandom_range(4), 0, mode, $urandom_range(1));
      end else begin
        mode  = $urandom_range(3);
        flags = 3'($urandom_range(7));
        if (mode == 1 || mode == 2) begin
          flags[1] = 1'b1;
          flags[2] = 1'b0;
        end else if (mode == 3) begin
          flags[1] = 1'b0;
          flags[2] = 1'b1;
        end
        add_act($urandom_range(3), $urandom_range(3), flags, mode, $urandom_range(1), $urandom_range(2));
      end
    end
  endfunction

  // ==========================================================================
  // Job driver and output checkers
  // ==========================================================================

  int   valid_percent = 100;
  int   ready_percent [3] = '{100, 100, 100};
  int   accepted_beats = 0;
  int   last_coef_cycle = 0;
  int   first_beat_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        accepted_beats <= accepted_beats + 1;
        if (!job_header) begin
          last_coef_cycle <= cycle;
        end
        if (accepted_beats == 0) begin
          first_beat_cycle <= cycle;
        end
      end
      if (!job_valid || job_ready) begin
        if (beats.size() != 0 && $urandom_range(99) < valid_percent) begin
          logic [64:0] beat;
          beat = beats.pop_front();
          job_valid  <= 1'b1;
          job_header <= beat[64];
          job_data   <= beat[63:0];
        end else begin
          job_valid  <= 1'b0;
          job_header <= 1'bx;
          job_data   <= 'x;
        end
      end
    end
  end

  int last_out_cycle = 0;
  int last_port_cycle [3] = '{0, 0, 0};
  int block_ends [$];

  task automatic check_port(string name, int plane, logic valid, logic ready, logic [63:0] data,
                            logic last, ref logic [64:0] expected [$]);
    if (valid && ready) begin
      checks++;
      last_out_cycle = cycle;
      last_port_cycle[plane] = cycle;
      if (last && name != "cr") begin
        block_ends.push_back(cycle);
      end
      if ($isunknown({data, last})) begin
        failures++;
        $display("FAIL %s: unknown data at cycle %0d", name, cycle);
      end else if (expected.size() == 0) begin
        failures++;
        $display("FAIL %s: unexpected beat %h at cycle %0d", name, data, cycle);
      end else begin
        logic [64:0] want = expected.pop_front();
        if ({last, data} !== want) begin
          failures++;
          if (failures < 20) begin
            $display("FAIL %s at cycle %0d: got last %0b %h, expected last %0b %h",
                     name, cycle, last, data, want[64], want[63:0]);
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------------ chroma loop model
  // In the chroma order flow each chroma loop takes the beats of the TB that
  // the shared prediction core works on, and at most a few beats ahead into
  // its own residual buffer. The core works on the chroma TBs in their order.
  bit chroma_order     = 0;
  int chroma_lookahead = 4;
  int chroma_current   = 0;
  int early [3]        = '{0, 0, 0};

  function automatic void chroma_moved(int plane, int tb);
    tb_moved[tb]++;
    if (tb != chroma_current) begin
      early[plane]++;
    end
    while (tb_beats.exists(chroma_current) && tb_moved[chroma_current] == tb_beats[chroma_current]) begin
      tb_beats.delete(chroma_current);
      tb_moved.delete(chroma_current);
      tb_plane.delete(chroma_current);
      chroma_current++;
      if (tb_plane.exists(chroma_current)) begin
        early[tb_plane[chroma_current]] -= tb_moved[chroma_current];
      end
    end
  endfunction

  function automatic bit chroma_takes(int plane);
    int next_tb;
    if (plane == 1) begin
      if (cb_beat_tb.size() == 0) begin
        return 1'b1;
      end
      next_tb = cb_beat_tb[0];
    end else begin
      if (cr_beat_tb.size() == 0) begin
        return 1'b1;
      end
      next_tb = cr_beat_tb[0];
    end
    return !chroma_order || next_tb == chroma_current || early[plane] < chroma_lookahead;
  endfunction

  function automatic void forget_expectations();
    beats.delete();
    expect_luma.delete();
    expect_cb.delete();
    expect_cr.delete();
    cr_after.delete();
    cb_beat_tb.delete();
    cr_beat_tb.delete();
    tb_plane.delete();
    tb_beats.delete();
    tb_moved.delete();
    cb_tbs_expected = 0;
    cb_tbs_done     = 0;
    chroma_tbs      = 0;
    chroma_current  = 0;
    early           = '{0, 0, 0};
  endfunction

  always @(posedge clk) begin
    if (!rst_n && (job_ready || luma_valid || cb_valid || cr_valid)) begin
      failures++;
      $display("FAIL ready or valid high in reset at cycle %0d", cycle);
    end
    if (rst_n) begin
      if (cr_valid && cr_after.size() != 0 && cr_after[0] > cb_tbs_done) begin
        failures++;
        if (failures < 20) begin
          $display("FAIL cr at cycle %0d: Cr residual offered before its Cb TB %0d has left",
                   cycle, cr_after[0] - 1);
        end
      end
      check_port("luma", 0, luma_valid, luma_ready, luma_data, luma_last, expect_luma);
      check_port("cb", 1, cb_valid, cb_ready, cb_data, cb_last, expect_cb);
      check_port("cr", 2, cr_valid, cr_ready, cr_data, cr_last, expect_cr);
      if (cb_valid && cb_ready && cb_beat_tb.size() != 0) begin
        chroma_moved(1, cb_beat_tb.pop_front());
        if (cb_last) begin
          cb_tbs_done++;
        end
      end
      if (cr_valid && cr_ready && cr_beat_tb.size() != 0) begin
        chroma_moved(2, cr_beat_tb.pop_front());
        void'(cr_after.pop_front());
      end
    end
    luma_ready <= ($urandom_range(99) < ready_percent[0]);
    cb_ready   <= ($urandom_range(99) < ready_percent[1]) && chroma_takes(1);
    cr_ready   <= ($urandom_range(99) < ready_percent[2]) && chroma_takes(2);
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic drain(string phase);
    int waited = 0;
    while ((beats.size() != 0 || expect_luma.size() != 0 || expect_cb.size() != 0
            || expect_cr.size() != 0 || busy || job_valid) && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400000) begin
      failures++;
      $display("FAIL %s: timeout with %0d beats to send, %0d/%0d/%0d residual beats outstanding",
               phase, beats.size(), expect_luma.size(), expect_cb.size(), expect_cr.size());
      forget_expectations();
    end
    repeat (4) @(posedge clk);
    $display("phase %s done at cycle %0d, %0d checks, %0d failures", phase, cycle, checks, failures);
  endtask

  task automatic set_flow(int valid, int luma, int cb, int cr);
    valid_percent    = valid;
    ready_percent[0] = luma;
    ready_percent[1] = cb;
    ready_percent[2] = cr;
  endtask

  // Cycles from the last coefficient beat accepted to the last residual beat
  // moved, with the unit idle and every output ready. The luma and Cb
  // residuals have one bound and a Cr residual that follows them another.
  task automatic measure(string name, int bound, int cr_bound);
    int from_last;
    int from_first;
    int cr_from_last;
    accepted_beats  = 0;
    last_port_cycle = '{0, 0, 0};
    drain(name);
    from_last  = ((last_port_cycle[0] > last_port_cycle[1]) ? last_port_cycle[0] : last_port_cycle[1])
               - last_coef_cycle;
    from_first = last_out_cycle - first_beat_cycle;
    if (last_port_cycle[0] == 0 && last_port_cycle[1] == 0) begin
      from_last = last_port_cycle[2] - last_coef_cycle;
    end
    $display("latency %s: %0d cycles after the last coefficient, %0d from the first beat to the last residual",
             name, from_last, from_first);
    if (from_last > bound) begin
      failures++;
      $display("FAIL %s: latency %0d above %0d", name, from_last, bound);
    end
    if (last_port_cycle[2] != 0 && (last_port_cycle[0] != 0 || last_port_cycle[1] != 0)) begin
      cr_from_last = last_port_cycle[2] - last_coef_cycle;
      $display("latency %s: Cr residual %0d cycles after the last coefficient", name, cr_from_last);
      if (cr_from_last > cr_bound) begin
        failures++;
        $display("FAIL %s: Cr latency %0d above %0d", name, cr_from_last, cr_bound);
      end
    end
  endtask

  initial begin
    int start;
    int seed;
    int act_limit;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("act_limit=%d", act_limit)) begin
      act_limit = 6500;
    end

    build_matrix();
    for (int k = 1; k < matrix_size; k++) begin
      for (int n = 0; n < matrix_size; n++) begin
        real ideal;
        ideal = 64.0 * 1.41421356237 * $cos(3.14159265358979 * (2 * n + 1) * k / 128.0);
        if (matrix[k][n] - ideal > 1.5 || ideal - matrix[k][n] > 1.5) begin
          failures++;
          $display("FAIL matrix [%0d][%0d] = %0d, ideal %f", k, n, matrix[k][n], ideal);
        end
      end
    end
    if (coef_of(4, 1, 0) != 83 || coef_of(4, 1, 3) != -83 || coef_of(4, 3, 1) != -83 || coef_of(4, 2, 1) != -64) begin
      failures++;
      $display("FAIL 4-point matrix");
    end

    rst_n      = 1'b0;
    luma_ready = 1'b0;
    cb_ready   = 1'b0;
    cr_ready   = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // ---------------------------------------------------------------- latency
    set_flow(100, 100, 100, 100);
    add_plain(0, 0, 0, 0);
    measure("4x4 luma", 13, 17);
    add_plain(1, 0, 0, 0);
    measure("4x4 Cb", 13, 17);
    add_plain(1, 0, 0, 0, 2, 1);
    measure("4x4 joint", 13, 17);
    add_plain(2, 0, 0, 0, 3, 0);
    measure("4x4 joint, mode 3", 13, 17);
    add_act(0, 0, 3'b111, 0, 0, 0);
    measure("4x4 ACT, all coded", 13, 17);
    add_act(0, 0, 3'b011, 0, 0, 0);
    measure("4x4 ACT, Cr uncoded", 13, 17);
    add_act(0, 0, 3'b001, 0, 0, 0);
    measure("4x4 ACT, Y only", 13, 17);

    // ---------------------------------------------------------------- size changes
    // 4-point passes right behind longer ones, in both passes
    for (int i = 0; i < 4; i++) begin
      add_plain(0, 3, 3, 0);
      add_plain(1, 0, 0, 0);
      add_plain(2, 1, 0, 0);
      add_plain(0, 0, 1, 0);
      add_plain(1, 0, 0, 0);
    end
    drain("size changes");

    // ---------------------------------------------------------------- every size
    for (int log2w = 0; log2w < size_codes; log2w++) begin
      for (int log2h = 0; log2h < size_codes; log2h++) begin
        add_plain($urandom_range(2), log2w, log2h, 0);
        add_plain($urandom_range(2), log2w, log2h, 1);
      end
    end
    drain("sizes");

    // ---------------------------------------------------------------- clipping
    for (int style = 2; style <= last_style; style++) begin
      add_plain(0, 0, 0, style);
      add_plain(1, 1, 3, style);
      add_plain(2, 3, 1, style);
      add_plain(0, 4, 4, style);
      add_plain(0, 4, 2, style);
    end
    drain("clipping");

    // ---------------------------------------------------------------- joint Cb-Cr
    for (int mode = 1; mode <= joint_modes; mode++) begin
      for (int sign = 0; sign < signs; sign++) begin
        add_plain((mode == 3) ? 2 : 1, $urandom_range(4), $urandom_range(4), 0, mode, sign);
        add_plain((mode == 3) ? 2 : 1, 0, 0, 2, mode, sign);
        add_plain((mode == 3) ? 2 : 1, 1, 2, 4, mode, sign);
      end
    end
    drain("joint");

    // ---------------------------------------------------------------- ACT
    for (int combination = 0; combination < flag_combinations; combination++) begin
      add_act(0, 0, 3'(combination), 0, 0, 0);
      add_act(1, 1, 3'(combination), 0, 0, 2);
      add_act($urandom_range(3), $urandom_range(3), 3'(combination), 0, 0, 0);
      add_act(3, 3, 3'(combination), 0, 0, 1);
    end
    for (int sign = 0; sign < signs; sign++) begin
      add_act(0, 0, 3'b011, 1, sign, 0);
      add_act(2, 1, 3'b010, 1, sign, 2);
      add_act(1, 0, 3'b011, 2, sign, 0);
      add_act(3, 2, 3'b010, 2, sign, 2);
      add_act(0, 1, 3'b101, 3, sign, 0);
      add_act(2, 3, 3'b100, 3, sign, 2);
    end
    drain("ACT");

    // ---------------------------------------------------------------- back-pressure
    set_flow(60, 35, 70, 20);
    add_mix(mixed_blocks);
    drain("random flow");
    set_flow(100, 10, 100, 100);
    add_mix(stalled_blocks);
    drain("luma stalled");
    set_flow(100, 100, 10, 100);
    add_mix(stalled_blocks);
    drain("cb stalled");
    set_flow(100, 100, 100, 10);
    add_mix(stalled_blocks);
    drain("cr stalled");
    set_flow(100, 100, 70, 70);
    chroma_order = 1;
    add_mix(mixed_blocks);
    drain("chroma order");
    for (int mode = 1; mode <= joint_modes; mode++) begin
      add_plain((mode == 3) ? 2 : 1, 4, 4, 0, mode, 1);
      add_act(3, 3, (mode == 3) ? 3'b101 : 3'b011, mode, 0, 0);
      add_act(1, 1, 3'b111, 0, 0, 0);
      add_act(1, 1, 3'b111, 0, 0, 0);
      add_act(0, 0, 3'b100, 3, 1, 0);
    end
    drain("chroma order, large");
    chroma_order = 0;

    // ---------------------------------------------------------------- reset in traffic
    set_flow(80, 70, 70, 70);
    add_mix(stalled_blocks);
    repeat (300) @(posedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    forget_expectations();
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    add_mix(stalled_blocks);
    drain("after reset");
    set_flow(100, 100, 100, 100);

    // ---------------------------------------------------------------- throughput
    start = cycle;
    block_ends.delete();
    for (int i = 0; i < large_blocks; i++) begin
      add_plain(0, 4, 4, 0);
    end
    drain("3 x 64x64");
    $display("throughput three 64x64 TBs: %0d cycles from first beat to last residual, %0d and %0d between ends",
             last_out_cycle - start, block_ends[1] - block_ends[0], block_ends[2] - block_ends[1]);

    start = cycle;
    for (int i = 0; i < act_blocks; i++) begin
      add_act(3, 3, 3'b111, 0, 0, 0);
    end
    drain("4 x ACT 32");
    $display("throughput four 32x32 ACT CUs: %0d cycles", last_out_cycle - start);
    if (last_out_cycle - start > act_limit) begin
      failures++;
      $display("FAIL four 32x32 ACT CUs: %0d cycles above %0d", last_out_cycle - start, act_limit);
    end

    start = cycle;
    add_plain(1, 4, 4, 0, 2, 0);
    drain("joint 64x64");
    $display("throughput joint 64x64 TU: %0d cycles", last_out_cycle - start);

    start = cycle;
    for (int i = 0; i < small_blocks; i++) begin
      add_plain(i % 3, 0, 0, 0);
    end
    drain("96 x 4x4");
    $display("throughput 96 4x4 TBs: %0d cycles", last_out_cycle - start);

    start = cycle;
    for (int i = 0; i < large_blocks; i++) begin
      add_plain(i, 3, 3, 0);
    end
    drain("3 x 32x32");
    $display("throughput three 32x32 TBs: %0d cycles", last_out_cycle - start);

    if (failures == 0 && checks > 0) begin
      $display("PASS itx_tb: %0d beats checked", checks);
    end else begin
      $fatal(1, "FAIL itx_tb: %0d failures in %0d checks", failures, checks);
    end
    $finish;
  end

  // ------------------------------------------------------------------ timeout
  initial begin
    #2000000;
    $fatal(1, "FAIL itx_tb: global timeout");
  end

endmodule
