// ============================================================================
// itx_dot_product.sv : four products summed in carry-save form
// ============================================================================

module itx_dot_product #(
  parameter int WIDTH = 28
) (
  input  logic [3:0][15:0] data,
  input  logic [3:0][15:0] coef,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // sum + carry is the dot product modulo 2^WIDTH, plus 2^16 for each row
  // and minus 1 for each negated row, both of which the caller takes back.
  // Each product is four radix-4 Booth rows of the coefficient, whose digits
  // come as one-hot selects (minus two, minus one, plus two and plus one in
  // bits 4j+3 down to 4j). A negated row selects the inverted data, so no
  // gate follows the select. A row holds its partial product with the sign
  // bit inverted.

  localparam int TERMS = 4;
  localparam int ROWS  = TERMS * 4;

  // ------------------------------------------------------------------ partial products
  logic [TERMS-1:0][16:0]      single;
  logic [TERMS-1:0][16:0]      double;
  logic [TERMS-1:0][3:0][16:0] partial;
  logic [ROWS-1:0][WIDTH-1:0]  rows;

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      single[t] = {data[t][15], data[t]};
      double[t] = {data[t], 1'b0};
      for (int j = 0; j < 4; j++) begin
        partial[t][j] = ({17{coef[t][4 * j]}} & single[t])
                      | ({17{coef[t][4 * j + 1]}} & double[t])
                      | ({17{coef[t][4 * j + 2]}} & ~single[t])
                      | ({17{coef[t][4 * j + 3]}} & ~double[t]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < 4; j++) begin
        rows[4 * t + j] = WIDTH'({!partial[t][j][16], partial[t][j][15:0]}) << (2 * j);
      end
    end
  end

  // ------------------------------------------------------------------ reduction
  itx_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
