// ============================================================================
// itx_dot_product.sv : four products summed in carry-save form
// ============================================================================

module itx_dot_product #(
  parameter int WIDTH   = 28,
  parameter int OUTPUTS = 2
) (
  input  logic [3:0][15:0]              data,
  input  logic [3:0][11:0]              coef,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // The outputs add up to the dot product modulo 2^WIDTH, plus 2^16 for
  // each row and minus 1 for each negated row, both of which the caller
  // takes back.
  // Each product is four radix-4 Booth rows of the coefficient, whose digits
  // come as the flags negate, two and one (bits 3j+2 down to 3j). A negated
  // row takes the inverted data. A row holds its partial product with the
  // sign bit inverted.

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
        partial[t][j] = (({17{coef[t][3 * j]}} & single[t]) | ({17{coef[t][3 * j + 1]}} & double[t]))
                      ^ {17{coef[t][3 * j + 2]}};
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
    .ROWS    (ROWS),
    .WIDTH   (WIDTH),
    .OUTPUTS (OUTPUTS)
  ) u_compress (
    .rows    (rows),
    .reduced (reduced)
  );

endmodule
