// ============================================================================
// itx_compress.sv : carry-save reduction of rows
// ============================================================================

module itx_compress #(
  parameter int ROWS    = 3,
  parameter int WIDTH   = 28,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // The outputs add up to the sum of the rows modulo 2^WIDTH. Rows are
  // taken three at a time into full adders, level by level, until no more
  // than OUTPUTS remain.

  function automatic int rows_after(int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > OUTPUTS) begin
      count  = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam int LEFT   = rows_at(LEVELS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[level][3 * g];
      assign b = level_rows[level][3 * g + 1];
      assign c = level_rows[level][3 * g + 2];

      assign level_rows[level + 1][2 * g]     = a ^ b ^ c;
      assign level_rows[level + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[level + 1][r - GROUPS] = level_rows[level][r];
    end

    for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_unused
      assign level_rows[level + 1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (r < LEFT) begin : g_row
      assign reduced[r] = level_rows[LEVELS][r];
    end else begin : g_zero
      assign reduced[r] = '0;
    end
  end

endmodule
