// ============================================================================
// itx_pass.sv : one transform pass, two output pairs per cycle
// ============================================================================

module itx_pass #(
  parameter int SHIFT          = 7,
  parameter int TAG_BITS       = 8,
  parameter bit INPUT_REGISTER = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_four_point,
  input  logic [TAG_BITS-1:0]    in_tag,
  input  logic [31:0][15:0]      in_data,
  input  logic [1:0][31:0][11:0] coef,
  input  logic [1:0][1:0][11:0]  correction,
  output logic                   four_point_ready,
  output logic                   out_valid,
  output logic [TAG_BITS-1:0]    out_tag,
  output logic [3:0][15:0]       out_data,
  output logic                   busy
);

  // Output pair p of a cycle is outputs 2 * pair + p and N - 1 - 2 * pair - p.
  // Both share every product, since row k of the matrix is symmetric for even
  // k and antisymmetric for odd k, so the even and odd sums are kept apart.
  // The coefficients and their corrections must arrive with the data that
  // enters the products.
  //
  // Transforms of 8 points and more pass three adder stages before the carry
  // chain. A 4-point transform multiplies by constants only, so it is reduced
  // in one stage and enters the last register directly, which keeps the
  // latency of 4x4 TBs low. It must neither overtake nor meet a longer
  // transform there, so it issues only while four_point_ready is high.

  // ------------------------------------------------------------------ input
  logic                data_valid;
  logic                data_four_point;
  logic [TAG_BITS-1:0] data_tag;
  logic [31:0][15:0]   data;
  logic                group_valid;
  logic                part_valid;

  if (INPUT_REGISTER) begin : g_input_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid <= 1'b0;
      end else begin
        data_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      data_four_point <= in_four_point;
      data_tag        <= in_tag;
      data            <= in_data;
    end

    assign four_point_ready = !((data_valid && !data_four_point) || group_valid);
  end else begin : g_input_direct
    assign data_valid      = in_valid;
    assign data_four_point = in_four_point;
    assign data_tag        = in_tag;
    assign data            = in_data;

    assign four_point_ready = !(group_valid || part_valid);
  end

  // ------------------------------------------------------------------ products
  // Each group takes four products of one parity and leaves four rows, so
  // stage 1 holds eight groups per output pair.
  localparam int GROUP_ROWS = 4;

  logic [1:0][3:0][GROUP_ROWS-1:0][27:0] even_rows;
  logic [1:0][3:0][GROUP_ROWS-1:0][27:0] odd_rows;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar j = 0; j < 4; j++) begin : g_group
      itx_dot_product #(
        .WIDTH   (28),
        .OUTPUTS (GROUP_ROWS)
      ) u_even (
        .data    ({data[8 * j + 6], data[8 * j + 4], data[8 * j + 2], data[8 * j]}),
        .coef    ({coef[p][8 * j + 6], coef[p][8 * j + 4], coef[p][8 * j + 2], coef[p][8 * j]}),
        .reduced (even_rows[p][j])
      );

      itx_dot_product #(
        .WIDTH   (28),
        .OUTPUTS (GROUP_ROWS)
      ) u_odd (
        .data    ({data[8 * j + 7], data[8 * j + 5], data[8 * j + 3], data[8 * j + 1]}),
        .coef    ({coef[p][8 * j + 7], coef[p][8 * j + 5], coef[p][8 * j + 3], coef[p][8 * j + 1]}),
        .reduced (odd_rows[p][j])
      );
    end
  end

  // ------------------------------------------------------------------ stage 1
  logic [TAG_BITS-1:0]                   group_tag;
  logic [1:0][3:0][GROUP_ROWS-1:0][27:0] stage_even;
  logic [1:0][3:0][GROUP_ROWS-1:0][27:0] stage_odd;
  logic [1:0][1:0][11:0]                 stage_correction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= data_valid && !data_four_point;
    end
  end

  always_ff @(posedge clk) begin
    group_tag        <= data_tag;
    stage_even       <= even_rows;
    stage_odd        <= odd_rows;
    stage_correction <= correction;
  end

  // ------------------------------------------------------------------ parity sums
  // The even and the odd groups of each output pair are reduced apart, each
  // with its correction, which adds the +1 of the negated Booth rows, and a
  // constant that takes back the group offsets. The even sum also takes the
  // rounding offset. Every sum is exact modulo 2^28, which holds every
  // result.
  localparam int          PARITY_ROWS  = 4 * GROUP_ROWS + 2;
  localparam int          PART_ROWS    = 4;
  localparam logic [27:0] ROUNDING     = 28'(1 << (SHIFT - 1));
  localparam logic [27:0] GROUP_OFFSET = 28'd4 * (28'd1 << 16) + 28'd4 * (28'd1 << 18)
                                       + 28'd4 * (28'd1 << 20) + 28'd4 * (28'd1 << 22);

  logic [1:0][PARITY_ROWS-1:0][27:0] even_parity_rows;
  logic [1:0][PARITY_ROWS-1:0][27:0] odd_parity_rows;
  logic [1:0][PART_ROWS-1:0][27:0]   even_part;
  logic [1:0][PART_ROWS-1:0][27:0]   odd_part;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        for (int r = 0; r < GROUP_ROWS; r++) begin
          even_parity_rows[p][GROUP_ROWS * j + r] = stage_even[p][j][r];
          odd_parity_rows[p][GROUP_ROWS * j + r]  = stage_odd[p][j][r];
        end
      end
      even_parity_rows[p][PARITY_ROWS - 2] = ROUNDING - 28'd4 * GROUP_OFFSET;
      even_parity_rows[p][PARITY_ROWS - 1] = {16'd0, stage_correction[p][0]};
      odd_parity_rows[p][PARITY_ROWS - 2]  = 28'd0 - 28'd4 * GROUP_OFFSET;
      odd_parity_rows[p][PARITY_ROWS - 1]  = {16'd0, stage_correction[p][1]};
    end

    itx_compress #(
      .ROWS    (PARITY_ROWS),
      .WIDTH   (28),
      .OUTPUTS (PART_ROWS)
    ) u_even (
      .rows    (even_parity_rows[p]),
      .reduced (even_part[p])
    );

    itx_compress #(
      .ROWS    (PARITY_ROWS),
      .WIDTH   (28),
      .OUTPUTS (PART_ROWS)
    ) u_odd (
      .rows    (odd_parity_rows[p]),
      .reduced (odd_part[p])
    );
  end

  // ------------------------------------------------------------------ stage 2
  logic [TAG_BITS-1:0]             part_tag;
  logic [1:0][PART_ROWS-1:0][27:0] stage_even_part;
  logic [1:0][PART_ROWS-1:0][27:0] stage_odd_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_tag        <= group_tag;
    stage_even_part <= even_part;
    stage_odd_part  <= odd_part;
  end

  // ------------------------------------------------------------------ butterfly
  // Low outputs add the odd sum to the even sum, and high outputs add its
  // inverted rows, with 1 for each inversion.
  localparam logic [27:0] INVERSIONS = 28'(PART_ROWS);

  logic [1:0][2*PART_ROWS-1:0][27:0] low_rows;
  logic [1:0][2*PART_ROWS:0][27:0]   high_rows;
  logic [1:0][1:0][27:0]             low_pair;
  logic [1:0][1:0][27:0]             high_pair;

  for (genvar p = 0; p < 2; p++) begin : g_butterfly
    always_comb begin
      for (int r = 0; r < PART_ROWS; r++) begin
        low_rows[p][r]              = stage_even_part[p][r];
        low_rows[p][PART_ROWS + r]  = stage_odd_part[p][r];
        high_rows[p][r]             = stage_even_part[p][r];
        high_rows[p][PART_ROWS + r] = ~stage_odd_part[p][r];
      end
      high_rows[p][2 * PART_ROWS] = INVERSIONS;
    end

    itx_compress #(
      .ROWS    (2 * PART_ROWS),
      .WIDTH   (28),
      .OUTPUTS (2)
    ) u_low (
      .rows    (low_rows[p]),
      .reduced (low_pair[p])
    );

    itx_compress #(
      .ROWS    (2 * PART_ROWS + 1),
      .WIDTH   (28),
      .OUTPUTS (2)
    ) u_high (
      .rows    (high_rows[p]),
      .reduced (high_pair[p])
    );
  end

  // ------------------------------------------------------------------ four points
  // Output n of a 4-point transform is 64 x0 +- 64 x2 +- 83 x1 +- 36 x3 for
  // n = 0 and 3, with inputs 1 and 3 swapped for n = 1 and 2. Bit n of each
  // mask belongs to output n.
  localparam logic [3:0] EVEN_NEGATIVE   = 4'b0110;
  localparam logic [3:0] WIDE_FROM_THREE = 4'b0110;
  localparam logic [3:0] WIDE_NEGATIVE   = 4'b1010;
  localparam logic [3:0] NARROW_NEGATIVE = 4'b1100;

  // A row holds its input, inverted when negated, with the sign bit
  // inverted, so that the sign extension and the +1 of a negation are
  // constants.
  function automatic logic [27:0] shifted_row(logic [15:0] value, int shift, logic negative);
    logic [15:0] operand;
    operand = negative ? ~value : value;
    return 28'({~operand[15], operand[14:0]}) << shift;
  endfunction

  function automatic logic [27:0] row_constant(int shift, logic negative);
    logic [27:0] constant;
    constant = 28'd0 - (28'd1 << (15 + shift));
    if (negative) begin
      constant = constant + (28'd1 << shift);
    end
    return constant;
  endfunction

  // 83 = 64 + 16 + 2 + 1 and 36 = 32 + 4
  function automatic logic [8:0][27:0] four_point_rows(logic [3:0][15:0] x, int n);
    logic [8:0][27:0] rows;
    logic [15:0]      wide;
    logic [15:0]      narrow;
    wide    = WIDE_FROM_THREE[n] ? x[3] : x[1];
    narrow  = WIDE_FROM_THREE[n] ? x[1] : x[3];
    rows[0] = shifted_row(x[0], 6, 1'b0);
    rows[1] = shifted_row(x[2], 6, EVEN_NEGATIVE[n]);
    rows[2] = shifted_row(wide, 6, WIDE_NEGATIVE[n]);
    rows[3] = shifted_row(wide, 4, WIDE_NEGATIVE[n]);
    rows[4] = shifted_row(wide, 1, WIDE_NEGATIVE[n]);
    rows[5] = shifted_row(wide, 0, WIDE_NEGATIVE[n]);
    rows[6] = shifted_row(narrow, 5, NARROW_NEGATIVE[n]);
    rows[7] = shifted_row(narrow, 2, NARROW_NEGATIVE[n]);
    rows[8] = ROUNDING + row_constant(6, 1'b0) + row_constant(6, EVEN_NEGATIVE[n])
            + row_constant(6, WIDE_NEGATIVE[n]) + row_constant(4, WIDE_NEGATIVE[n])
            + row_constant(1, WIDE_NEGATIVE[n]) + row_constant(0, WIDE_NEGATIVE[n])
            + row_constant(5, NARROW_NEGATIVE[n]) + row_constant(2, NARROW_NEGATIVE[n]);
    return rows;
  endfunction

  logic [3:0][1:0][27:0] four_point_pair;

  for (genvar n = 0; n < 4; n++) begin : g_four_point
    logic [8:0][27:0] rows;

    assign rows = four_point_rows(data[3:0], n);

    itx_compress #(
      .ROWS    (9),
      .WIDTH   (28),
      .OUTPUTS (2)
    ) u_tree (
      .rows    (rows),
      .reduced (four_point_pair[n])
    );
  end

  // ------------------------------------------------------------------ stage 3
  logic                  four_point_take;
  logic                  out_stage_valid;
  logic [TAG_BITS-1:0]   out_stage_tag;
  logic [1:0][1:0][27:0] stage_low;
  logic [1:0][1:0][27:0] stage_high;

  assign four_point_take = data_valid && data_four_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_stage_valid <= 1'b0;
    end else begin
      out_stage_valid <= four_point_take || part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (four_point_take) begin
      out_stage_tag <= data_tag;
      stage_low     <= {four_point_pair[1], four_point_pair[0]};
      stage_high    <= {four_point_pair[2], four_point_pair[3]};
    end else begin
      out_stage_tag <= part_tag;
      stage_low     <= low_pair;
      stage_high    <= high_pair;
    end
  end

  // ------------------------------------------------------------------ round and clip
  localparam int ROUNDED_BITS = 28 - SHIFT;

  function automatic logic [15:0] round_clip(logic [27:0] value);
    logic [ROUNDED_BITS-1:0] shifted;
    shifted = value[27:SHIFT];
    if (shifted[ROUNDED_BITS-1:15] == '0 || shifted[ROUNDED_BITS-1:15] == '1) begin
      return shifted[15:0];
    end
    return shifted[ROUNDED_BITS-1] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [1:0][27:0] sum_low;
  logic [1:0][27:0] sum_high;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sum_low[p]  = stage_low[p][0] + stage_low[p][1];
      sum_high[p] = stage_high[p][0] + stage_high[p][1];
    end
  end

  assign out_valid   = out_stage_valid;
  assign out_tag     = out_stage_tag;
  assign out_data[0] = round_clip(sum_low[0]);
  assign out_data[1] = round_clip(sum_low[1]);
  assign out_data[2] = round_clip(sum_high[0]);
  assign out_data[3] = round_clip(sum_high[1]);

  assign busy = data_valid || group_valid || part_valid || out_stage_valid;

  // ------------------------------------------------------------------ checks
  four_point_in_turn : assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && in_four_point) |-> four_point_ready);

  four_point_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(four_point_take && part_valid));

endmodule
