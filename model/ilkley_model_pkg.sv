// ============================================================================
// ilkley_model_pkg.sv : reference model of residual and chroma paths
// ============================================================================

package ilkley_model_pkg;

  import ilkley_pkg::*;

  typedef int int_q[$];

  typedef struct {
    logic [63:0] data;
    bit          last;
  } luma_beat_t;

  typedef struct {
    logic [39:0] data;
    int          x;
    int          y;
    bit          last;
  } chroma_beat_t;

  // p[-1][-1], p[i][-1] and p[-1][j] of one TB
  typedef struct {
    int corner;
    int top  [128];
    int left [128];
  } reference_t;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic int clip3(int low, int high, int value);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int clip1(int value);
    return clip3(0, 1023, value);
  endfunction

  function automatic int clip16(int value);
    return clip3(-32768, 32767, value);
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int abs_of(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0) begin
      return 1;
    end
    if (value < 0) begin
      return -1;
    end
    return 0;
  endfunction

  // Floor(Log2(value)) for value > 0
  function automatic int floor_log2(int value);
    int result = -1;
    while (value > 0) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  // ==========================================================================
  // Inverse transform
  // ==========================================================================

  // magnitudes c[0..64] of the 64-point DCT-II matrix
  localparam int DCT_MAGNITUDE [65] = '{
    64, 91, 90, 90, 90, 90, 90, 90,
    89, 88, 88, 87, 87, 86, 85, 84,
    83, 83, 82, 81, 80, 79, 78, 77,
    75, 73, 73, 71, 70, 69, 67, 65,
    64, 62, 61, 59, 57, 56, 54, 52,
    50, 48, 46, 44, 43, 41, 38, 37,
    36, 33, 31, 28, 25, 24, 22, 20,
    18, 15, 13, 11,  9,  7,  4,  2,
     0
  };

  // entry of frequency k and sample n of the 2^log2n-point matrix
  function automatic int dct_coef(int log2n, int k, int n);
    int angle = ((k << (6 - log2n)) * (2 * n + 1)) % 256;
    if (angle > 128) begin
      angle = 256 - angle;
    end
    if (angle <= 64) begin
      return DCT_MAGNITUDE[angle];
    end
    return -DCT_MAGNITUDE[128 - angle];
  endfunction

  // one 2^log2n-point inverse DCT-II of the given low-frequency coefficients
  function automatic int_q itx_1d(int log2n, int_q coefs);
    int_q samples;
    for (int n = 0; n < (1 << log2n); n++) begin
      int sum = 0;
      for (int k = 0; k < coefs.size(); k++) begin
        sum += dct_coef(log2n, k, n) * coefs[k];
      end
      samples.push_back(sum);
    end
    return samples;
  endfunction

  // coefficients in link order (empty: uncoded) to the raster residual block
  function automatic int_q itx_2d(int log2w, int log2h, int_q coefs);
    int   width       = 1 << log2w;
    int   height      = 1 << log2h;
    int   kept_width  = min2(width, 32);
    int   kept_height = min2(height, 32);
    int   middle [32][64];
    int_q residual;

    // column pass
    for (int x = 0; x < kept_width; x++) begin
      int_q column;
      int_q column_out;
      for (int y = 0; y < kept_height; y++) begin
        int index = x * kept_height + y;
        column.push_back((index < coefs.size()) ? coefs[index] : 0);
      end
      column_out = itx_1d(log2h, column);
      for (int y = 0; y < height; y++) begin
        middle[x][y] = clip16((column_out[y] + 64) >>> 7);
      end
    end

    // row pass
    for (int y = 0; y < height; y++) begin
      int_q row;
      int_q row_out;
      for (int x = 0; x < kept_width; x++) begin
        row.push_back(middle[x][y]);
      end
      row_out = itx_1d(log2w, row);
      for (int x = 0; x < width; x++) begin
        residual.push_back(clip16((row_out[x] + 512) >>> 10));
      end
    end
    return residual;
  endfunction

  // ==========================================================================
  // Joint Cb-Cr and inverse ACT
  // ==========================================================================

  function automatic void joint_split(int mode, bit sign, int res, output int cb, output int cr);
    int csign = sign ? -1 : 1;
    case (mode)
      1: begin
        cb = res;
        cr = (csign * res) >>> 1;
      end
      2: begin
        cb = res;
        cr = csign * res;
      end
      default: begin
        cr = res;
        cb = (csign * res) >>> 1;
      end
    endcase
  endfunction

  // YCgCo-R residuals to G, B, R
  function automatic void act_inverse(int luma, int cg, int co, output int g, output int b, output int r);
    int t;
    luma = clip3(-2048, 2047, luma);
    cg   = clip3(-2048, 2047, cg);
    co   = clip3(-2048, 2047, co);
    t    = luma - (cg >>> 1);
    g    = cg + t;
    b    = t - (co >>> 1);
    r    = b + co;
  endfunction

  // ==========================================================================
  // Intra prediction
  // ==========================================================================

  // intraPredAngle of modes -14..80 (entries of modes 0 and 1 unused)
  localparam int ANGLE_TABLE [95] = '{
    512, 341, 256, 171, 128, 102,  86,  73,  64,  57,  51,  45,  39,  35,
      0,   0,
     32,  29,  26,  23,  20,  18,  16,  14,  12,  10,   8,   6,   4,   3,   2,   1,
      0,  -1,  -2,  -3,  -4,  -6,  -8, -10, -12, -14, -16, -18, -20, -23, -26, -29,
    -32, -29, -26, -23, -20, -18, -16, -14, -12, -10,  -8,  -6,  -4,  -3,  -2,  -1,
      0,   1,   2,   3,   4,   6,   8,  10,  12,  14,  16,  18,  20,  23,  26,  29,
     32,  35,  39,  45,  51,  57,  64,  73,  86, 102, 128, 171, 256, 341, 512
  };

  localparam int DIV_SIG_TABLE [16] = '{0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0};

  function automatic int intra_pred_angle(int mode);
    return ANGLE_TABLE[mode + 14];
  endfunction

  // Round(16384 / angle), angle nonzero
  function automatic int inverse_angle(int angle);
    int magnitude = abs_of(angle);
    int value     = (32768 + magnitude) / (2 * magnitude);
    return (angle < 0) ? -value : value;
  endfunction

  function automatic int wide_angle_mode(int mode, int log2w, int log2h);
    int ratio = abs_of(log2w - log2h);
    if (mode < 2 || mode > 66) begin
      return mode;
    end
    if (log2w > log2h && mode < ((ratio > 1) ? 8 + 2 * ratio : 8)) begin
      return mode + 65;
    end
    if (log2h > log2w && mode > ((ratio > 1) ? 60 - 2 * ratio : 60)) begin
      return mode - 67;
    end
    return mode;
  endfunction

  // Unavailable samples take the nearest available one along the path that
  // runs up the left column, through the corner and right along the top row.
  function automatic reference_t substitute(reference_t values, reference_t available, int width, int height);
    int         path_value     [$];
    bit         path_available [$];
    int         first          = -1;
    int         index          = 0;
    reference_t result;

    for (int j = 2 * height - 1; j >= 0; j--) begin
      path_value.push_back(values.left[j]);
      path_available.push_back(available.left[j] != 0);
    end
    path_value.push_back(values.corner);
    path_available.push_back(available.corner != 0);
    for (int i = 0; i < 2 * width; i++) begin
      path_value.push_back(values.top[i]);
      path_available.push_back(available.top[i] != 0);
    end

    for (int i = path_value.size() - 1; i >= 0; i--) begin
      if (path_available[i]) begin
        first = i;
      end
    end

    if (first < 0) begin
      foreach (path_value[i]) begin
        path_value[i] = 512;
      end
    end
    else begin
      path_value[0] = path_value[first];
      for (int i = 1; i < path_value.size(); i++) begin
        if (!path_available[i]) begin
          path_value[i] = path_value[i - 1];
        end
      end
    end

    result = values;
    for (int j = 2 * height - 1; j >= 0; j--) begin
      result.left[j] = path_value[index];
      index++;
    end
    result.corner = path_value[index];
    index++;
    for (int i = 0; i < 2 * width; i++) begin
      result.top[i] = path_value[index];
      index++;
    end
    return result;
  endfunction

  function automatic int_q pred_planar(int width, int height, reference_t refs);
    int   log2w = floor_log2(width);
    int   log2h = floor_log2(height);
    int_q pred;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int vertical   = ((height - 1 - y) * refs.top[x] + (y + 1) * refs.left[height]) << log2w;
        int horizontal = ((width - 1 - x) * refs.left[y] + (x + 1) * refs.top[width]) << log2h;
        pred.push_back((vertical + horizontal + width * height) >>> (log2w + log2h + 1));
      end
    end
    return pred;
  endfunction

  function automatic int_q pred_dc(int width, int height, reference_t refs);
    int   log2w    = floor_log2(width);
    int   log2h    = floor_log2(height);
    int   sum_top  = 0;
    int   sum_left = 0;
    int   dc;
    int_q pred;

    for (int x = 0; x < width; x++) begin
      sum_top += refs.top[x];
    end
    for (int y = 0; y < height; y++) begin
      sum_left += refs.left[y];
    end

    if (width == height) begin
      dc = (sum_top + sum_left + width) >>> (log2w + 1);
    end
    else if (width > height) begin
      dc = (sum_top + (width >> 1)) >>> log2w;
    end
    else begin
      dc = (sum_left + (height >> 1)) >>> log2h;
    end

    for (int i = 0; i < width * height; i++) begin
      pred.push_back(dc);
    end
    return pred;
  endfunction

  // mode after wide-angle mapping: -14..80 without 0 and 1
  function automatic int_q pred_angular(int width, int height, int mode, reference_t refs);
    localparam int BASE = 64;
    int   angle     = intra_pred_angle(mode);
    bit   vertical  = (mode >= 34);
    int   main_size = vertical ? width : height;
    int   side_size = vertical ? height : width;
    int   reference [BASE + 2 * 64 + 2];
    int_q pred;

    // main reference, row for vertical modes, column for horizontal ones
    reference[BASE] = refs.corner;
    for (int i = 1; i <= 2 * main_size; i++) begin
      reference[BASE + i] = vertical ? refs.top[i - 1] : refs.left[i - 1];
    end
    reference[BASE + 2 * main_size + 1] = reference[BASE + 2 * main_size];

    // projected side reference
    if (angle < 0) begin
      int inverse = inverse_angle(angle);
      for (int i = -side_size; i <= -1; i++) begin
        int index = -1 + ((i * inverse + 256) >>> 9);
        if (index < 0) begin
          reference[BASE + i] = refs.corner;
        end
        else begin
          reference[BASE + i] = vertical ? refs.left[index] : refs.top[index];
        end
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int along    = vertical ? x : y;
        int across   = vertical ? y : x;
        int position = (across + 1) * angle;
        int index    = position >>> 5;
        int fraction = position & 31;
        int first    = reference[BASE + along + index + 1];
        int second   = (fraction == 0) ? 0 : reference[BASE + along + index + 2];
        pred.push_back(((32 - fraction) * first + fraction * second + 16) >>> 5);
      end
    end
    return pred;
  endfunction

  // position-dependent filter on a planar, DC or angular prediction
  function automatic int_q pdpc(int_q pred, int width, int height, int mode, reference_t refs);
    int log2w   = floor_log2(width);
    int log2h   = floor_log2(height);
    int inverse = 0;
    int scale;

    if (mode == 0 || mode == 1 || mode == 18 || mode == 50) begin
      scale = (log2w + log2h - 2) >>> 2;
    end
    else if (mode > 50 || mode < 18) begin
      inverse = inverse_angle(intra_pred_angle(mode));
      scale   = min2(2, ((mode > 50) ? log2h : log2w) - floor_log2(3 * inverse - 2) + 8);
      if (scale < 0) begin
        return pred;
      end
    end
    else begin
      return pred;
    end

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int sample       = pred[y * width + x];
        int left_value   = 0;
        int top_value    = 0;
        int left_weight  = 0;
        int top_weight   = 0;
        int left_shift   = (x << 1) >> scale;
        int top_shift    = (y << 1) >> scale;

        if (mode == 0 || mode == 1) begin
          left_value  = refs.left[y];
          top_value   = refs.top[x];
          left_weight = 32 >> left_shift;
          top_weight  = 32 >> top_shift;
        end
        else if (mode == 18) begin
          top_value  = refs.top[x] - refs.corner + sample;
          top_weight = 32 >> top_shift;
        end
        else if (mode == 50) begin
          left_value  = refs.left[y] - refs.corner + sample;
          left_weight = 32 >> left_shift;
        end
        else if (mode < 18) begin
          top_weight = 32 >> top_shift;
          if (y < (3 << scale)) begin
            top_value = refs.top[x + (((y + 1) * inverse + 256) >>> 9)];
          end
        end
        else begin
          left_weight = 32 >> left_shift;
          if (x < (3 << scale)) begin
            left_value = refs.left[y + (((x + 1) * inverse + 256) >>> 9)];
          end
        end

        pred[y * width + x] = clip1((left_value * left_weight + top_value * top_weight
                                     + (64 - left_weight - top_weight) * sample + 32) >>> 6);
      end
    end
    return pred;
  endfunction

  // Planar, DC or angular prediction from substituted references. The mode
  // is the header's, before wide-angle mapping.
  function automatic int_q pred_intra(int width, int height, int mode, reference_t refs);
    int   mapped = wide_angle_mode(mode, floor_log2(width), floor_log2(height));
    int_q pred;
    if (mapped == 0) begin
      pred = pred_planar(width, height, refs);
    end
    else if (mapped == 1) begin
      pred = pred_dc(width, height, refs);
    end
    else begin
      pred = pred_angular(width, height, mapped, refs);
    end
    return pdpc(pred, width, height, mapped, refs);
  endfunction

  // CCLM modes 81..83 in 4:4:4. chroma and luma_refs hold the neighbours at
  // available positions, luma_block the co-located luma in raster order.
  function automatic int_q pred_cclm(int width, int height, int mode,
                                     bit avail_top, bit avail_left,
                                     int num_top_right, int num_left_below,
                                     reference_t chroma, reference_t luma_refs,
                                     int_q luma_block);
    int   num_top    = 0;
    int   num_left   = 0;
    int   num_is4;
    int   count_top  = 0;
    int   count_left = 0;
    int   sel_luma   [4];
    int   sel_chroma [4];
    int   min_index  [2] = '{0, 2};
    int   max_index  [2] = '{1, 3};
    int   swap;
    int   min_luma;
    int   max_luma;
    int   min_chroma;
    int   max_chroma;
    int   a;
    int   b;
    int   k;
    int_q pred;

    // neighbour counts
    if (mode == 81) begin
      num_top  = avail_top ? width : 0;
      num_left = avail_left ? height : 0;
    end
    else begin
      num_top  = (avail_top && mode == 83) ? width + min2(num_top_right, height) : 0;
      num_left = (avail_left && mode == 82) ? height + min2(num_left_below, width) : 0;
    end

    if (num_top == 0 && num_left == 0) begin
      for (int i = 0; i < width * height; i++) begin
        pred.push_back(512);
      end
      return pred;
    end

    // picked positions, top entries first
    num_is4 = (mode == 81 && avail_top && avail_left) ? 0 : 1;
    if (num_top > 0) begin
      int start = num_top >> (2 + num_is4);
      int step  = max2(1, num_top >> (1 + num_is4));
      count_top = min2(num_top, (1 + num_is4) << 1);
      for (int j = 0; j < count_top; j++) begin
        sel_luma[j]   = luma_refs.top[start + j * step];
        sel_chroma[j] = chroma.top[start + j * step];
      end
    end
    if (num_left > 0) begin
      int start  = num_left >> (2 + num_is4);
      int step   = max2(1, num_left >> (1 + num_is4));
      count_left = min2(num_left, (1 + num_is4) << 1);
      for (int j = 0; j < count_left; j++) begin
        sel_luma[count_top + j]   = luma_refs.left[start + j * step];
        sel_chroma[count_top + j] = chroma.left[start + j * step];
      end
    end

    // two entries become four, never reached in 4:4:4
    if (count_top + count_left == 2) begin
      sel_luma[3]   = sel_luma[0];
      sel_luma[2]   = sel_luma[1];
      sel_luma[0]   = sel_luma[1];
      sel_luma[1]   = sel_luma[3];
      sel_chroma[3] = sel_chroma[0];
      sel_chroma[2] = sel_chroma[1];
      sel_chroma[0] = sel_chroma[1];
      sel_chroma[1] = sel_chroma[3];
    end

    // two smallest and two largest luma
    if (sel_luma[min_index[0]] > sel_luma[min_index[1]]) begin
      swap         = min_index[0];
      min_index[0] = min_index[1];
      min_index[1] = swap;
    end
    if (sel_luma[max_index[0]] > sel_luma[max_index[1]]) begin
      swap         = max_index[0];
      max_index[0] = max_index[1];
      max_index[1] = swap;
    end
    if (sel_luma[min_index[0]] > sel_luma[max_index[1]]) begin
      swap         = min_index[0];
      min_index[0] = max_index[0];
      max_index[0] = swap;
      swap         = min_index[1];
      min_index[1] = max_index[1];
      max_index[1] = swap;
    end
    if (sel_luma[min_index[1]] > sel_luma[max_index[0]]) begin
      swap         = min_index[1];
      min_index[1] = max_index[0];
      max_index[0] = swap;
    end
    max_luma   = (sel_luma[max_index[0]] + sel_luma[max_index[1]] + 1) >>> 1;
    max_chroma = (sel_chroma[max_index[0]] + sel_chroma[max_index[1]] + 1) >>> 1;
    min_luma   = (sel_luma[min_index[0]] + sel_luma[min_index[1]] + 1) >>> 1;
    min_chroma = (sel_chroma[min_index[0]] + sel_chroma[min_index[1]] + 1) >>> 1;

    // slope and offset
    if (max_luma == min_luma) begin
      a = 0;
      k = 0;
      b = min_chroma;
    end
    else begin
      int diff        = max_luma - min_luma;
      int diff_chroma = max_chroma - min_chroma;
      int x           = floor_log2(diff);
      int norm_diff   = ((diff << 4) >> x) & 15;
      int y;
      x = x + ((norm_diff != 0) ? 1 : 0);
      y = (diff_chroma != 0) ? floor_log2(abs_of(diff_chroma)) + 1 : 0;
      a = (diff_chroma * (DIV_SIG_TABLE[norm_diff] | 8) + ((1 << y) >> 1)) >>> y;
      if (3 + x - y < 1) begin
        k = 1;
        a = sign_of(a) * 15;
      end
      else begin
        k = 3 + x - y;
      end
      b = min_chroma - ((a * min_luma) >>> k);
    end

    foreach (luma_block[i]) begin
      pred.push_back(clip1(((luma_block[i] * a) >>> k) + b));
    end
    return pred;
  endfunction

  // ==========================================================================
  // Stream model
  // ==========================================================================

  class ilkley_model;

    int           width;
    int           height;
    bit           ctu128;
    int           errors;

    luma_beat_t   luma_res_q [$];
    chroma_beat_t cb_q       [$];
    chroma_beat_t cr_q       [$];

    // pictures, -1 where a sample is not set or not reconstructed
    protected int luma     [];
    protected int cb_plane [];
    protected int cr_plane [];

    // TBs held until their transform unit is complete
    protected bit         have_luma;
    protected tb_header_t luma_header;
    protected int_q       luma_residual;
    protected bit         have_cb;
    protected tb_header_t cb_header;
    protected int_q       cb_residual;

    protected int         last_ctu;

    function new(int picture_width, int picture_height, bit ctu_128);
      width       = picture_width;
      height      = picture_height;
      ctu128      = ctu_128;
      errors      = 0;
      have_luma   = 0;
      have_cb     = 0;
      last_ctu    = 0;
      luma        = new[width * height];
      cb_plane    = new[width * height];
      cr_plane    = new[width * height];
      foreach (luma[i]) begin
        luma[i]      = -1;
        cb_plane[i] = -1;
        cr_plane[i] = -1;
      end
    endfunction

    // ------------------------------------------------------------ access

    function void set_luma(int x, int y, int value);
      luma[y * width + x] = value;
    endfunction

    function int get_luma(int x, int y);
      return luma[y * width + x];
    endfunction

    function int get_cb(int x, int y);
      return cb_plane[y * width + x];
    endfunction

    function int get_cr(int x, int y);
      return cr_plane[y * width + x];
    endfunction

    function bit is_recon(int plane, int x, int y);
      return available(plane, x, y);
    endfunction

    function int pending();
      return int'(have_luma) + int'(have_cb);
    endfunction

    protected function void fail(string message);
      errors++;
      $display("ilkley_model: stream error: %s", message);
    endfunction

    protected function bit available(int plane, int x, int y);
      if (x < 0 || y < 0 || x >= width || y >= height) begin
        return 0;
      end
      return get_sample(plane, x, y) >= 0;
    endfunction

    // ------------------------------------------------------------ stream

    function void push_tb(tb_header_t header, shortint coefs[$]);
      int   tb_width  = 4 << header.log2w_m2;
      int   tb_height = 4 << header.log2h_m2;
      int_q residual;

      if (!header_ok(header, coefs.size())) begin
        return;
      end

      if (header.coded) begin
        int_q values;
        foreach (coefs[i]) begin
          values.push_back(int'(coefs[i]));
        end
        residual = itx_2d(int'(header.log2w_m2) + 2, int'(header.log2h_m2) + 2, values);
      end
      else begin
        for (int i = 0; i < tb_width * tb_height; i++) begin
          residual.push_back(0);
        end
      end

      if (header.act) begin
        push_act(header, residual);
      end
      else if (have_luma) begin
        fail("TB without ACT inside an open ACT transform unit");
      end
      else if (header.comp == 0 && !header.coded) begin
        fail("uncoded luma TB outside an ACT CU");
      end
      else if (header.comp == 0) begin
        emit_luma(residual, tb_width, tb_height);
      end
      else if (header.joint_mode != 0) begin
        push_joint(header, residual);
      end
      else if (have_cb) begin
        fail("chroma TB inside an open joint Cb-Cr transform unit");
      end
      else begin
        reconstruct(header, residual);
      end
    endfunction

    protected function bit header_ok(tb_header_t header, int coef_count);
      int tb_width   = 4 << header.log2w_m2;
      int tb_height  = 4 << header.log2h_m2;
      int x0         = int'(header.x);
      int y0         = int'(header.y);
      int ctu_size   = ctu128 ? 128 : 64;
      int ctu_number = (y0 / ctu_size) * ((width + ctu_size - 1) / ctu_size) + x0 / ctu_size;
      int expected   = header.coded ? min2(tb_width, 32) * min2(tb_height, 32) : 0;

      if (header.comp == 3 || header.log2w_m2 > 4 || header.log2h_m2 > 4) begin
        fail($sformatf("bad comp or size in header %h", header));
        return 0;
      end
      if (header.act && (tb_width > 32 || tb_height > 32)) begin
        fail($sformatf("ACT TB at (%0d, %0d) is larger than 32x32", x0, y0));
        return 0;
      end
      if (x0 + tb_width > width || y0 + tb_height > height) begin
        fail($sformatf("TB at (%0d, %0d) leaves the picture", x0, y0));
        return 0;
      end
      if (x0 / 64 != (x0 + tb_width - 1) / 64 || y0 / 64 != (y0 + tb_height - 1) / 64) begin
        fail($sformatf("TB at (%0d, %0d) crosses a 64x64 unit", x0, y0));
        return 0;
      end
      if (ctu_number < last_ctu) begin
        fail($sformatf("TB at (%0d, %0d) goes back to an earlier CTU", x0, y0));
        return 0;
      end
      if (header.comp != 0 && !(header.mode <= 66 || (header.mode >= 81 && header.mode <= 83))) begin
        fail($sformatf("chroma mode %0d", header.mode));
        return 0;
      end
      if (coef_count != expected) begin
        fail($sformatf("TB at (%0d, %0d) has %0d coefficients, expected %0d",
                       x0, y0, coef_count, expected));
        return 0;
      end
      last_ctu = ctu_number;
      return 1;
    endfunction

    // Y, Cb and Cr of an ACT transform unit arrive in turn
    protected function void push_act(tb_header_t header, int_q residual);
      int_q cb_values;
      int_q cr_values;
      int_q green;
      int_q blue;
      int_q red;

      if (header.comp == 0) begin
        if (have_luma || have_cb) begin
          fail("ACT luma TB inside an open transform unit");
          return;
        end
        have_luma     = 1;
        luma_header   = header;
        luma_residual = residual;
        return;
      end
      if (header.comp == 1) begin
        if (!have_luma || have_cb) begin
          fail("ACT Cb TB without its luma TB");
          return;
        end
        have_cb     = 1;
        cb_header   = header;
        cb_residual = residual;
        return;
      end
      if (!have_luma || !have_cb || cb_header.x != header.x || cb_header.y != header.y
          || luma_header.x != header.x || luma_header.y != header.y) begin
        fail("ACT Cr TB without matching luma and Cb TBs");
        have_luma = 0;
        have_cb   = 0;
        return;
      end

      cb_values = cb_residual;
      cr_values = residual;
      if (header.joint_mode != 0) begin
        joint_expand(header, cb_residual, residual, cb_values, cr_values);
      end

      foreach (luma_residual[i]) begin
        int g;
        int b;
        int r;
        act_inverse(luma_residual[i], cb_values[i], cr_values[i], g, b, r);
        green.push_back(g);
        blue.push_back(b);
        red.push_back(r);
      end

      emit_luma(green, 4 << header.log2w_m2, 4 << header.log2h_m2);
      reconstruct(cb_header, blue);
      reconstruct(header, red);
      have_luma = 0;
      have_cb   = 0;
    endfunction

    // Cb is held until its Cr partner arrives, since mode 3 codes Cr
    protected function void push_joint(tb_header_t header, int_q residual);
      int_q cb_values;
      int_q cr_values;

      if (header.comp == 1) begin
        if (have_cb) begin
          fail("second Cb TB in a joint Cb-Cr transform unit");
        end
        have_cb     = 1;
        cb_header   = header;
        cb_residual = residual;
        return;
      end
      if (!have_cb || cb_header.x != header.x || cb_header.y != header.y
          || cb_header.joint_mode != header.joint_mode) begin
        fail("joint Cr TB without a matching Cb TB");
        have_cb = 0;
        return;
      end

      joint_expand(header, cb_residual, residual, cb_values, cr_values);
      reconstruct(cb_header, cb_values);
      reconstruct(header, cr_values);
      have_cb = 0;
    endfunction

    protected function void joint_expand(tb_header_t header, int_q cb_in, int_q cr_in,
                                         output int_q cb_out, output int_q cr_out);
      int_q source = (header.joint_mode == 3) ? cr_in : cb_in;
      cb_out.delete();
      cr_out.delete();
      foreach (source[i]) begin
        int cb;
        int cr;
        joint_split(int'(header.joint_mode), header.joint_sign, source[i], cb, cr);
        cb_out.push_back(cb);
        cr_out.push_back(cr);
      end
    endfunction

    // ------------------------------------------------------------ prediction

    protected function int_q predict(tb_header_t header);
      int         plane     = int'(header.comp);
      int         tb_width  = 4 << header.log2w_m2;
      int         tb_height = 4 << header.log2h_m2;
      int         x0        = int'(header.x);
      int         y0        = int'(header.y);
      reference_t values;
      reference_t flags;

      flags.corner  = int'(available(plane, x0 - 1, y0 - 1));
      values.corner = (flags.corner != 0) ? get_sample(plane, x0 - 1, y0 - 1) : 0;
      for (int i = 0; i < 2 * tb_width; i++) begin
        flags.top[i]  = int'(available(plane, x0 + i, y0 - 1));
        values.top[i] = (flags.top[i] != 0) ? get_sample(plane, x0 + i, y0 - 1) : 0;
      end
      for (int j = 0; j < 2 * tb_height; j++) begin
        flags.left[j]  = int'(available(plane, x0 - 1, y0 + j));
        values.left[j] = (flags.left[j] != 0) ? get_sample(plane, x0 - 1, y0 + j) : 0;
      end

      if (header.mode >= 81) begin
        return predict_cclm(header, values, flags);
      end
      return pred_intra(tb_width, tb_height, int'(header.mode), substitute(values, flags, tb_width, tb_height));
    endfunction

    protected function int_q predict_cclm(tb_header_t header, reference_t values, reference_t flags);
      int         tb_width       = 4 << header.log2w_m2;
      int         tb_height      = 4 << header.log2h_m2;
      int         x0             = int'(header.x);
      int         y0             = int'(header.y);
      int         num_top_right  = 0;
      int         num_left_below = 0;
      reference_t luma_refs;
      int_q       luma_block;

      while (num_top_right < tb_width && flags.top[tb_width + num_top_right] != 0) begin
        num_top_right++;
      end
      while (num_left_below < tb_height && flags.left[tb_height + num_left_below] != 0) begin
        num_left_below++;
      end

      // luma at every available chroma neighbour and in the block
      for (int i = 0; i < 2 * tb_width; i++) begin
        luma_refs.top[i] = (flags.top[i] != 0) ? read_luma(x0 + i, y0 - 1) : 0;
      end
      for (int j = 0; j < 2 * tb_height; j++) begin
        luma_refs.left[j] = (flags.left[j] != 0) ? read_luma(x0 - 1, y0 + j) : 0;
      end
      luma_refs.corner = 0;
      for (int y = 0; y < tb_height; y++) begin
        for (int x = 0; x < tb_width; x++) begin
          luma_block.push_back(read_luma(x0 + x, y0 + y));
        end
      end

      return pred_cclm(tb_width, tb_height, int'(header.mode), flags.top[0] != 0, flags.left[0] != 0,
                       num_top_right, num_left_below, values, luma_refs, luma_block);
    endfunction

    protected function int get_sample(int plane, int x, int y);
      return (plane == 1) ? cb_plane[y * width + x] : cr_plane[y * width + x];
    endfunction

    protected function void set_sample(int plane, int x, int y, int value);
      if (plane == 1) begin
        cb_plane[y * width + x] = value;
      end
      else begin
        cr_plane[y * width + x] = value;
      end
    endfunction

    protected function int read_luma(int x, int y);
      int value = luma[y * width + x];
      if (value < 0) begin
        fail($sformatf("luma at (%0d, %0d) read before set_luma", x, y));
        return 0;
      end
      return value;
    endfunction

    // ------------------------------------------------------------ output

    protected function void reconstruct(tb_header_t header, int_q residual);
      int   plane     = int'(header.comp);
      int   tb_width  = 4 << header.log2w_m2;
      int   tb_height = 4 << header.log2h_m2;
      int   x0        = int'(header.x);
      int   y0        = int'(header.y);
      int_q pred      = predict(header);
      int_q samples;

      foreach (pred[i]) begin
        samples.push_back(clip1(pred[i] + residual[i]));
      end
      for (int y = 0; y < tb_height; y++) begin
        for (int x = 0; x < tb_width; x++) begin
          set_sample(plane, x0 + x, y0 + y, samples[y * tb_width + x]);
        end
      end
      emit_chroma(header, samples);
    endfunction

    protected function void emit_luma(int_q residual, int tb_width, int tb_height);
      for (int y = 0; y < tb_height; y++) begin
        for (int x = 0; x < tb_width; x += 4) begin
          luma_beat_t beat;
          for (int i = 0; i < 4; i++) begin
            beat.data[16 * i +: 16] = 16'(residual[y * tb_width + x + i]);
          end
          beat.last = (y == tb_height - 1) && (x == tb_width - 4);
          luma_res_q.push_back(beat);
        end
      end
    endfunction

    protected function void emit_chroma(tb_header_t header, int_q samples);
      int tb_width  = 4 << header.log2w_m2;
      int tb_height = 4 << header.log2h_m2;
      for (int y = 0; y < tb_height; y++) begin
        for (int x = 0; x < tb_width; x += 4) begin
          chroma_beat_t beat;
          for (int i = 0; i < 4; i++) begin
            beat.data[10 * i +: 10] = 10'(samples[y * tb_width + x + i]);
          end
          beat.x    = int'(header.x) + x;
          beat.y    = int'(header.y) + y;
          beat.last = (y == tb_height - 1) && (x == tb_width - 4);
          if (header.comp == 1) begin
            cb_q.push_back(beat);
          end
          else begin
            cr_q.push_back(beat);
          end
        end
      end
    endfunction

  endclass

endpackage
