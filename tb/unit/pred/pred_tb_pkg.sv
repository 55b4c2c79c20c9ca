// ============================================================================
// pred_tb_pkg.sv : behavioural prediction for the chroma loop testbench
// ============================================================================

// Planar, DC, horizontal and vertical as the standard defines them before
// position-dependent filtering. Every other mode predicts the DC value, which
// the stand-in prediction core uses too.

package pred_tb_pkg;

  typedef int unsigned sample_array_t [];

  function automatic int log2_of(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result++;
    end
    return result;
  endfunction

  // top[0] and left[0] hold p[-1][-1], top[1+i] p[i][-1], left[1+j] p[-1][j]
  function automatic int dc_value(input int width, input int height,
                                  input int top [129], input int left [129]);
    int sum;
    sum = 0;
    if (width == height) begin
      for (int i = 0; i < width; i++) begin
        sum += top[1 + i] + left[1 + i];
      end
      return (sum + width) >> (log2_of(width) + 1);
    end else if (width > height) begin
      for (int i = 0; i < width; i++) begin
        sum += top[1 + i];
      end
      return (sum + (width >> 1)) >> log2_of(width);
    end else begin
      for (int j = 0; j < height; j++) begin
        sum += left[1 + j];
      end
      return (sum + (height >> 1)) >> log2_of(height);
    end
  endfunction

  function automatic int predict(input int mode, input int width, input int height,
                                 input int top [129], input int left [129],
                                 input int x, input int y);
    int log2w;
    int log2h;
    int vertical;
    int horizontal;
    log2w = log2_of(width);
    log2h = log2_of(height);
    case (mode)
      0: begin
        vertical   = ((height - 1 - y) * top[1 + x] + (y + 1) * left[1 + height]) << log2w;
        horizontal = ((width - 1 - x) * left[1 + y] + (x + 1) * top[1 + width]) << log2h;
        return (vertical + horizontal + width * height) >> (log2w + log2h + 1);
      end
      18: return left[1 + y];
      50: return top[1 + x];
      default: return dc_value(width, height, top, left);
    endcase
  endfunction

endpackage
