// ============================================================================
// pred_core_model_pkg.sv : behavioural chroma prediction for the core tests
// ============================================================================

package pred_core_model_pkg;

  // --------------------------------------------------------------- references
  // top[0] is p[-1][-1], top[1 + x] is p[x][-1]; left[1 + y] is p[-1][y].
  typedef int sample_row_t [129];
  typedef int block_t [4096];

  // reads of ref[2N + 1] or beyond with a nonzero weight, and extension
  // entries whose capped and uncapped projections differ and are read
  int wide_reads_seen;
  int cap_differences_seen;

  function automatic int clip1(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  function automatic int log2_of(input int value);
    int result;
    result = 0;
    while ((1 << (result + 1)) <= value) begin
      result++;
    end
    return result;
  endfunction

  function automatic int angle_table(input int mode);
    int table_value [0:94];
    table_value = '{512, 341, 256, 171, 128, 102, 86, 73, 64, 57, 51, 45, 39, 35,
                    0, 0,
                    32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1,
                    0, -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29,
                    -32, -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1,
                    0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29,
                    32, 35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512};
    return table_value[mode + 14];
  endfunction

  function automatic int inverse_table(input int angle);
    int magnitude;
    int value;
    magnitude = (angle < 0) ? -angle : angle;
    case (magnitude)
      1:   value = 16384;
      2:   value = 8192;
      3:   value = 5461;
      4:   value = 4096;
      6:   value = 2731;
      8:   value = 2048;
      10:  value = 1638;
      12:  value = 1365;
      14:  value = 1170;
      16:  value = 1024;
      18:  value = 910;
      20:  value = 819;
      23:  value = 712;
      26:  value = 630;
      29:  value = 565;
      32:  value = 512;
      35:  value = 468;
      39:  value = 420;
      45:  value = 364;
      51:  value = 321;
      57:  value = 287;
      64:  value = 256;
      73:  value = 224;
      86:  value = 191;
      102: value = 161;
      128: value = 128;
      171: value = 96;
      256: value = 64;
      341: value = 48;
      512: value = 32;
      default: value = 0;
    endcase
    return (angle < 0) ? -value : value;
  endfunction

  function automatic int mapped_mode(input int mode, input int w, input int h);
    int ratio;
    if (mode < 2 || mode > 66) begin
      return mode;
    end
    ratio = log2_of(w) - log2_of(h);
    if (ratio < 0) begin
      ratio = -ratio;
    end
    if (w > h && mode < ((ratio > 1) ? 8 + 2 * ratio : 8)) begin
      return mode + 65;
    end
    if (h > w && mode > ((ratio > 1) ? 60 - 2 * ratio : 60)) begin
      return mode - 67;
    end
    return mode;
  endfunction

  // --------------------------------------------------------------- planar, DC
  function automatic void planar(input int w, input int h, input sample_row_t top, input sample_row_t left,
                                 ref block_t pred);
    int lw;
    int lh;
    lw = log2_of(w);
    lh = log2_of(h);
    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < w; x++) begin
        int vertical;
        int horizontal;
        vertical   = ((h - 1 - y) * top[1 + x] + (y + 1) * left[1 + h]) << lw;
        horizontal = ((w - 1 - x) * left[1 + y] + (x + 1) * top[1 + w]) << lh;
        pred[y * w + x] = (vertical + horizontal + w * h) >> (lw + lh + 1);
      end
    end
  endfunction

  function automatic void dc(input int w, input int h, input sample_row_t top, input sample_row_t left,
                             ref block_t pred);
    int sum;
    int value;
    sum = 0;
    if (w >= h) begin
      for (int x = 0; x < w; x++) begin
        sum += top[1 + x];
      end
    end
    if (h >= w) begin
      for (int y = 0; y < h; y++) begin
        sum += left[1 + y];
      end
    end
    if (w == h) begin
      value = (sum + w) >> (log2_of(w) + 1);
    end else if (w > h) begin
      value = (sum + (w >> 1)) >> log2_of(w);
    end else begin
      value = (sum + (h >> 1)) >> log2_of(h);
    end
    for (int i = 0; i < w * h; i++) begin
      pred[i] = value;
    end
  endfunction

  // --------------------------------------------------------------- angular
  function automatic void angular(input int mode, input int w, input int h, input sample_row_t top,
                                  input sample_row_t left, ref block_t pred);
    int angle;
    int inverse;
    int reference [-64:130];
    int capped    [-64:130];
    bit vertical;
    int main_size;
    int side_size;

    angle     = angle_table(mode);
    inverse   = inverse_table(angle);
    vertical  = (mode >= 34);
    main_size = vertical ? w : h;
    side_size = vertical ? h : w;

    for (int i = -64; i <= 130; i++) begin
      reference[i] = -1;
      capped[i]    = -1;
    end
    for (int i = 0; i <= 2 * main_size; i++) begin
      reference[i] = vertical ? top[i] : left[i];
      capped[i]    = reference[i];
    end
    reference[2 * main_size + 1] = reference[2 * main_size];
    capped[2 * main_size + 1]    = reference[2 * main_size];
    if (angle < 0) begin
      for (int i = -side_size; i <= -1; i++) begin
        int projected;
        int limited;
        projected = (i * inverse + 256) >>> 9;
        limited   = (projected < side_size) ? projected : side_size;
        capped[i] = vertical ? left[limited] : top[limited];
        if (projected <= 2 * side_size) begin
          reference[i] = vertical ? left[projected] : top[projected];
        end
      end
    end

    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < w; x++) begin
        int along;
        int across;
        int position;
        int index;
        int fraction;
        along    = vertical ? x : y;
        across   = vertical ? y : x;
        position = (across + 1) * angle;
        index    = along + (position >>> 5) + 1;
        fraction = position & 31;
        if (index < -side_size || index + 1 > 2 * main_size + 1) begin
          $fatal(1, "reference index %0d outside the array, mode %0d %0dx%0d", index, mode, w, h);
        end
        if (fraction != 0 && index + 1 > 2 * main_size) begin
          wide_reads_seen++;
        end
        if (reference[index] != capped[index] || (fraction != 0 && reference[index + 1] != capped[index + 1])) begin
          cap_differences_seen++;
        end
        pred[y * w + x] = ((32 - fraction) * capped[index] + fraction * capped[index + 1] + 16) >>> 5;
      end
    end
  endfunction

  // --------------------------------------------------------------- PDPC
  function automatic void pdpc(input int mode, input int w, input int h, input sample_row_t top,
                               input sample_row_t left, ref block_t pred);
    int scale;
    int angle;
    int inverse;
    int lw;
    int lh;

    lw      = log2_of(w);
    lh      = log2_of(h);
    angle   = (mode >= 2 || mode < 0) ? angle_table(mode) : 0;
    inverse = inverse_table(angle);

    if (mode == 0 || mode == 1 || mode == 18 || mode == 50) begin
      scale = (lw + lh - 2) >> 2;
    end else if (angle > 0 && mode > 50) begin
      scale = lh - log2_of(3 * inverse - 2) + 8;
      scale = (scale > 2) ? 2 : scale;
    end else if (angle > 0 && mode < 18) begin
      scale = lw - log2_of(3 * inverse - 2) + 8;
      scale = (scale > 2) ? 2 : scale;
    end else begin
      return;
    end
    if (scale < 0) begin
      return;
    end

    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < w; x++) begin
        int weight_left;
        int weight_top;
        int ref_left;
        int ref_top;
        int shift_left;
        int shift_top;
        int value;
        value       = pred[y * w + x];
        shift_left  = (x << 1) >> scale;
        shift_top   = (y << 1) >> scale;
        weight_left = (shift_left >= 6) ? 0 : 32 >> shift_left;
        weight_top  = (shift_top >= 6) ? 0 : 32 >> shift_top;
        ref_left    = 0;
        ref_top     = 0;
        if (mode == 0 || mode == 1) begin
          ref_left = left[1 + y];
          ref_top  = top[1 + x];
        end else if (mode == 18) begin
          weight_left = 0;
          ref_top     = top[1 + x] - top[0] + value;
        end else if (mode == 50) begin
          weight_top = 0;
          ref_left   = left[1 + y] - top[0] + value;
        end else if (mode < 18) begin
          weight_left = 0;
          if (y < (3 << scale)) begin
            int dx;
            dx = x + (((y + 1) * inverse + 256) >> 9);
            if (dx >= 2 * w) begin
              $fatal(1, "PDPC above index %0d, mode %0d %0dx%0d", dx, mode, w, h);
            end
            ref_top = top[1 + dx];
          end
        end else begin
          weight_top = 0;
          if (x < (3 << scale)) begin
            int dy;
            dy = y + (((x + 1) * inverse + 256) >> 9);
            if (dy >= 2 * h) begin
              $fatal(1, "PDPC left index %0d, mode %0d %0dx%0d", dy, mode, w, h);
            end
            ref_left = left[1 + dy];
          end
        end
        pred[y * w + x] = clip1((ref_left * weight_left + ref_top * weight_top
                                 + (64 - weight_left - weight_top) * value + 32) >>> 6);
      end
    end
  endfunction

  // --------------------------------------------------------------- intra
  function automatic void intra(input int mode, input int w, input int h, input sample_row_t top,
                                input sample_row_t left, ref block_t pred);
    int mapped;
    mapped = mapped_mode(mode, w, h);
    if (mode == 0) begin
      planar(w, h, top, left, pred);
    end else if (mode == 1) begin
      dc(w, h, top, left, pred);
    end else begin
      angular(mapped, w, h, top, left, pred);
    end
    pdpc(mapped, w, h, top, left, pred);
  endfunction

  // --------------------------------------------------------------- CCLM
  // luma_top[x] is pY[x][-1], luma_left[y] is pY[-1][y], colocated is raster.
  function automatic void cclm(input int mode, input int w, input int h, input sample_row_t top,
                               input sample_row_t left, input int luma_top [128], input int luma_left [128],
                               input block_t colocated, input bit avail_top, input bit avail_left,
                               input int num_top_right, input int num_left_below, ref block_t pred);
    int count_top;
    int count_left;
    int is_four;
    int picks_top;
    int picks_left;
    int selected_luma [4];
    int selected_chroma [4];
    int min_group [2];
    int max_group [2];
    int swap;
    int min_luma;
    int max_luma;
    int min_chroma;
    int max_chroma;
    int slope;
    int shift;
    int offset;
    int divisor_table [16];

    divisor_table = '{0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0};

    count_top  = 0;
    count_left = 0;
    if (mode == 81) begin
      count_top  = avail_top ? w : 0;
      count_left = avail_left ? h : 0;
    end else if (mode == 82) begin
      count_left = avail_left ? h + ((num_left_below < w) ? num_left_below : w) : 0;
    end else begin
      count_top = avail_top ? w + ((num_top_right < h) ? num_top_right : h) : 0;
    end

    if (count_top == 0 && count_left == 0) begin
      for (int i = 0; i < w * h; i++) begin
        pred[i] = 512;
      end
      return;
    end

    is_four    = (mode == 81 && avail_top && avail_left) ? 0 : 1;
    picks_top  = 0;
    picks_left = 0;
    if (count_top > 0) begin
      int start;
      int step;
      start     = count_top >> (2 + is_four);
      step      = count_top >> (1 + is_four);
      step      = (step < 1) ? 1 : step;
      picks_top = (count_top < ((1 + is_four) << 1)) ? count_top : ((1 + is_four) << 1);
      for (int j = 0; j < picks_top; j++) begin
        selected_luma[j]   = luma_top[start + j * step];
        selected_chroma[j] = top[1 + start + j * step];
      end
    end
    if (count_left > 0) begin
      int start;
      int step;
      start      = count_left >> (2 + is_four);
      step       = count_left >> (1 + is_four);
      step       = (step < 1) ? 1 : step;
      picks_left = (count_left < ((1 + is_four) << 1)) ? count_left : ((1 + is_four) << 1);
      for (int j = 0; j < picks_left; j++) begin
        selected_luma[picks_top + j]   = luma_left[start + j * step];
        selected_chroma[picks_top + j] = left[1 + start + j * step];
      end
    end
    if (picks_top + picks_left != 4) begin
      $fatal(1, "CCLM pick count %0d", picks_top + picks_left);
    end

    min_group = '{0, 2};
    max_group = '{1, 3};
    if (selected_luma[min_group[0]] > selected_luma[min_group[1]]) begin
      swap = min_group[0];
      min_group[0] = min_group[1];
      min_group[1] = swap;
    end
    if (selected_luma[max_group[0]] > selected_luma[max_group[1]]) begin
      swap = max_group[0];
      max_group[0] = max_group[1];
      max_group[1] = swap;
    end
    if (selected_luma[min_group[0]] > selected_luma[max_group[1]]) begin
      int keep [2];
      keep      = min_group;
      min_group = max_group;
      max_group = keep;
    end
    if (selected_luma[min_group[1]] > selected_luma[max_group[0]]) begin
      swap = min_group[1];
      min_group[1] = max_group[0];
      max_group[0] = swap;
    end
    max_luma   = (selected_luma[max_group[0]] + selected_luma[max_group[1]] + 1) >> 1;
    max_chroma = (selected_chroma[max_group[0]] + selected_chroma[max_group[1]] + 1) >> 1;
    min_luma   = (selected_luma[min_group[0]] + selected_luma[min_group[1]] + 1) >> 1;
    min_chroma = (selected_chroma[min_group[0]] + selected_chroma[min_group[1]] + 1) >> 1;

    if (max_luma - min_luma == 0) begin
      slope  = 0;
      shift  = 0;
      offset = min_chroma;
    end else begin
      int diff;
      int diff_chroma;
      int x;
      int y;
      int normalized;
      diff        = max_luma - min_luma;
      diff_chroma = max_chroma - min_chroma;
      x           = log2_of(diff);
      normalized  = ((diff << 4) >> x) & 15;
      x          += (normalized != 0) ? 1 : 0;
      y           = (diff_chroma != 0) ? log2_of((diff_chroma < 0) ? -diff_chroma : diff_chroma) + 1 : 0;
      slope       = (diff_chroma * (divisor_table[normalized] | 8) + ((1 << y) >> 1)) >>> y;
      if (3 + x - y < 1) begin
        shift = 1;
        slope = (slope > 0) ? 15 : (slope < 0) ? -15 : 0;
      end else begin
        shift = 3 + x - y;
      end
      offset = min_chroma - ((slope * min_luma) >>> shift);
    end

    for (int i = 0; i < w * h; i++) begin
      pred[i] = clip1(((colocated[i] * slope) >>> shift) + offset);
    end
  endfunction

endpackage
