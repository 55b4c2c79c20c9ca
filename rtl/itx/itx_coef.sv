// ============================================================================
// itx_coef.sv : DCT-II coefficients of one output pair
// ============================================================================

module itx_coef (
  input  logic [2:0]             log2n_m2,
  input  logic [3:0]             pair,
  input  logic                   zero,
  output logic [1:0][31:0][11:0] coef,
  output logic [1:0][1:0][11:0]  correction
);

  // Each coefficient leaves as four radix-4 Booth digits, each as the
  // flags negate, two and one (bits 3j+2 down to 3j), since the products
  // take them straight from the coefficient register. A digit of zero has
  // no flag set, also when its sign bit is set.

  // ------------------------------------------------------------------ matrix
  // Magnitudes of the 64-point matrix by angle index (Versatile Video Coding
  // standard, clause 8.7.4.1).
  localparam int MAGNITUDE [65] = '{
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

  // Entry of input k for output 2 * pair + lane, for every size and pair.
  function automatic logic [11:0] booth_digits(logic [7:0] value);
    logic [11:0] digits;
    logic        high;
    logic        middle;
    logic        low;
    logic        one;
    logic        two;
    for (int j = 0; j < 4; j++) begin
      high   = value[2 * j + 1];
      middle = value[2 * j];
      low    = (j == 0) ? 1'b0 : value[(2 * j + 7) % 8];
      one    = middle ^ low;
      two    = (high & !middle & !low) | (!high & middle & low);
      digits[3 * j + 2] = high & (one | two);
      digits[3 * j + 1] = two;
      digits[3 * j]     = one;
    end
    return digits;
  endfunction

  function automatic logic [127:0][11:0] coef_column(int lane, int k);
    logic [127:0][11:0] column;
    for (int index = 0; index < 128; index++) begin
      int size_code = index / 16;
      int points    = 4 << size_code;
      int output_n  = 2 * (index % 16) + lane;
      int angle     = 0;
      int value     = 0;
      if (size_code <= 4 && k < points && k < 32 && output_n < points / 2) begin
        angle = ((k << (4 - size_code)) * (2 * output_n + 1)) % 256;
        if (angle > 128) begin
          angle = 256 - angle;
        end
        if (angle <= 64) begin
          value = MAGNITUDE[angle];
        end else begin
          value = -MAGNITUDE[128 - angle];
        end
      end
      column[index] = booth_digits(8'(value));
    end
    return column;
  endfunction

  // The +1 of every negated Booth row depends on the coefficients alone.
  // For each output pair the sums over the even inputs (entry 0) and over
  // the odd inputs (entry 1) are given apart.
  function automatic int negated_rows(logic [11:0] digits);
    int total;
    total = 0;
    for (int j = 0; j < 4; j++) begin
      if (digits[3 * j + 2]) begin
        total = total + (1 << (2 * j));
      end
    end
    return total;
  endfunction

  function automatic logic [127:0][1:0][11:0] correction_column(int lane);
    logic [127:0][1:0][11:0] column;
    logic [31:0][127:0][11:0] digits;
    int                       even_total;
    int                       odd_total;
    for (int k = 0; k < 32; k++) begin
      digits[k] = coef_column(lane, k);
    end
    for (int index = 0; index < 128; index++) begin
      even_total = 0;
      odd_total  = 0;
      for (int k = 0; k < 32; k++) begin
        if (k % 2 == 0) begin
          even_total = even_total + negated_rows(digits[k][index]);
        end else begin
          odd_total = odd_total + negated_rows(digits[k][index]);
        end
      end
      column[index][0] = 12'(even_total);
      column[index][1] = 12'(odd_total);
    end
    return column;
  endfunction

  // ------------------------------------------------------------------ lookup
  logic [6:0] index;

  assign index = {log2n_m2, pair};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar k = 0; k < 32; k++) begin : g_input
      localparam logic [127:0][11:0] COLUMN = coef_column(lane, k);

      assign coef[lane][k] = zero ? 12'd0 : COLUMN[index];
    end

    localparam logic [127:0][1:0][11:0] CORRECTION = correction_column(lane);

    assign correction[lane] = zero ? '0 : CORRECTION[index];
  end

endmodule
