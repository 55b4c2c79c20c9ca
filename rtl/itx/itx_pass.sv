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
  input  logic [TAG_BITS-1:0]    in_tag,
  input  logic [31:0][15:0]      in_data,
  input  logic [1:0][31:0][15:0] coef,
  input  logic [1:0][1:0][11:0]  correction,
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

  // ------------------------------------------------------------------ input
  logic                data_valid;
  logic [TAG_BITS-1:0] data_tag;
  logic [31:0][15:0]   data;

  if (INPUT_REGISTER) begin : g_input_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid <= 1'b0;
      end else begin
        data_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      data_tag <= in_tag;
      data     <= in_data;
    end
  end else begin : g_input_direct
    assign data_valid = in_valid;
    assign data_tag   = in_tag;
    assign data       = in_data;
  end

  // ------------------------------------------------------------------ products
  // Each group takes four products of one parity in carry-save form, so
  // stage 1 holds eight groups per output pair. Stage 2 reduces all groups
  // of each output to carry-save form in one tree, and the one carry chain
  // follows.
  logic [1:0][3:0][27:0] even_sum;
  logic [1:0][3:0][27:0] even_carry;
  logic [1:0][3:0][27:0] odd_sum;
  logic [1:0][3:0][27:0] odd_carry;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar j = 0; j < 4; j++) begin : g_group
      itx_dot_product #(.WIDTH(28)) u_even (
        .data  ({data[8 * j + 6], data[8 * j + 4], data[8 * j + 2], data[8 * j]}),
        .coef  ({coef[p][8 * j + 6], coef[p][8 * j + 4], coef[p][8 * j + 2], coef[p][8 * j]}),
        .sum   (even_sum[p][j]),
        .carry (even_carry[p][j])
      );

      itx_dot_product #(.WIDTH(28)) u_odd (
        .data  ({data[8 * j + 7], data[8 * j + 5], data[8 * j + 3], data[8 * j + 1]}),
        .coef  ({coef[p][8 * j + 7], coef[p][8 * j + 5], coef[p][8 * j + 3], coef[p][8 * j + 1]}),
        .sum   (odd_sum[p][j]),
        .carry (odd_carry[p][j])
      );
    end
  end

  // ------------------------------------------------------------------ stage 1
  logic                  sum_valid;
  logic [TAG_BITS-1:0]   sum_tag;
  logic [1:0][3:0][27:0] stage_even_sum;
  logic [1:0][3:0][27:0] stage_even_carry;
  logic [1:0][3:0][27:0] stage_odd_sum;
  logic [1:0][3:0][27:0] stage_odd_carry;
  logic [1:0][1:0][11:0] stage_correction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag          <= data_tag;
    stage_even_sum   <= even_sum;
    stage_even_carry <= even_carry;
    stage_odd_sum    <= odd_sum;
    stage_odd_carry  <= odd_carry;
    stage_correction <= correction;
  end

  // ------------------------------------------------------------------ butterfly
  // Low outputs add the even and the odd groups, and high outputs add the
  // even groups to the inverted odd groups, with 8 for the eight inversions.
  // Each output reduces its 16 group rows, a constant row and a correction
  // row in one tree of six levels, which is one level less than reducing
  // the parts first. The low constant takes back the group offsets, which
  // cancel in the high outputs, and both add the rounding offset. The
  // corrections add the +1 of the negated Booth rows. Every sum is exact
  // modulo 2^28, which holds every result.
  localparam logic [27:0] ROUNDING     = 28'(1 << (SHIFT - 1));
  localparam logic [27:0] GROUP_OFFSET = 28'd4 * (28'd1 << 16) + 28'd4 * (28'd1 << 18)
                                       + 28'd4 * (28'd1 << 20) + 28'd4 * (28'd1 << 22);

  logic [1:0][17:0][27:0] low_rows;
  logic [1:0][17:0][27:0] high_rows;
  logic [1:0][27:0]       low_sum;
  logic [1:0][27:0]       low_carry;
  logic [1:0][27:0]       high_sum;
  logic [1:0][27:0]       high_carry;

  for (genvar p = 0; p < 2; p++) begin : g_butterfly
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        low_rows[p][4 * j]      = stage_even_sum[p][j];
        low_rows[p][4 * j + 1]  = stage_even_carry[p][j];
        low_rows[p][4 * j + 2]  = stage_odd_sum[p][j];
        low_rows[p][4 * j + 3]  = stage_odd_carry[p][j];
        high_rows[p][4 * j]     = stage_even_sum[p][j];
        high_rows[p][4 * j + 1] = stage_even_carry[p][j];
        high_rows[p][4 * j + 2] = ~stage_odd_sum[p][j];
        high_rows[p][4 * j + 3] = ~stage_odd_carry[p][j];
      end
      low_rows[p][16]  = ROUNDING - 28'd8 * GROUP_OFFSET;
      low_rows[p][17]  = {16'd0, stage_correction[p][0]};
      high_rows[p][16] = ROUNDING + 28'd8;
      high_rows[p][17] = {{16{stage_correction[p][1][11]}}, stage_correction[p][1]};
    end

    itx_compress #(
      .ROWS  (18),
      .WIDTH (28)
    ) u_low (
      .rows  (low_rows[p]),
      .sum   (low_sum[p]),
      .carry (low_carry[p])
    );

    itx_compress #(
      .ROWS  (18),
      .WIDTH (28)
    ) u_high (
      .rows  (high_rows[p]),
      .sum   (high_sum[p]),
      .carry (high_carry[p])
    );
  end

  // ------------------------------------------------------------------ stage 2
  logic                out_stage_valid;
  logic [TAG_BITS-1:0] out_stage_tag;
  logic [1:0][27:0]    stage_low_sum;
  logic [1:0][27:0]    stage_low_carry;
  logic [1:0][27:0]    stage_high_sum;
  logic [1:0][27:0]    stage_high_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_stage_valid <= 1'b0;
    end else begin
      out_stage_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_stage_tag    <= sum_tag;
    stage_low_sum    <= low_sum;
    stage_low_carry  <= low_carry;
    stage_high_sum   <= high_sum;
    stage_high_carry <= high_carry;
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
      sum_low[p]  = stage_low_sum[p] + stage_low_carry[p];
      sum_high[p] = stage_high_sum[p] + stage_high_carry[p];
    end
  end

  assign out_valid   = out_stage_valid;
  assign out_tag     = out_stage_tag;
  assign out_data[0] = round_clip(sum_low[0]);
  assign out_data[1] = round_clip(sum_low[1]);
  assign out_data[2] = round_clip(sum_high[0]);
  assign out_data[3] = round_clip(sum_high[1]);

  assign busy = data_valid || sum_valid || out_stage_valid;

endmodule
