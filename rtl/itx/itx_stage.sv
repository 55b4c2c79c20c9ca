// ============================================================================
// itx_stage.sv : row pass input staging, two buffers of 4 x 32
// ============================================================================

module itx_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // loader words from the transpose slots
  input  logic              load_valid,
  input  logic              load_parity,
  input  logic [4:0]        load_column,
  input  logic [3:0][15:0]  load_word,
  input  logic              load_last,

  // column pass words of small TBs
  input  logic              column_low_valid,
  input  logic              column_high_valid,
  input  logic              column_parity,
  input  logic [2:0]        column_index,
  input  logic [3:0][15:0]  column_low_word,
  input  logic [3:0][15:0]  column_high_word,
  input  logic              column_last,

  // row pass read
  input  logic              read_parity,
  input  logic [1:0]        read_row,
  input  logic              read_high,
  input  logic [31:0]       read_mask,
  output logic [31:0][15:0] read_data,

  input  logic              release_valid,
  input  logic              release_parity,
  output logic [1:0]        full
);

  // Words are columns of four rows. Rows 4 to 7 of a small TB are stored in
  // columns 8 to 15, so every small TB fits in one buffer.
  logic [1:0][3:0][31:0][15:0] sample;

  // ------------------------------------------------------------------ writes
  // A buffer is written either by the loader or by the column pass, never by
  // both, so each buffer takes one word bus for columns 0 to 7 and one for
  // columns 8 to 15, and every column only needs its enable. Columns 16 to
  // 31 take the loader word straight, which keeps the column pass words at
  // a fanout of eight registers per buffer.
  logic [1:0]            from_load;
  logic [1:0][3:0][15:0] bus_low;
  logic [1:0][3:0][15:0] bus_high;
  logic [1:0][31:0]      enable;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      from_load[b] = load_valid && (load_parity == 1'(b));
      bus_low[b]   = from_load[b] ? load_word : column_low_word;
      bus_high[b]  = from_load[b] ? load_word : column_high_word;
      for (int c = 0; c < 32; c++) begin
        enable[b][c] = from_load[b] && (load_column == 5'(c));
        if (c < 8) begin
          enable[b][c] = enable[b][c]
                      || (column_low_valid && column_parity == 1'(b) && column_index == 3'(c));
        end else if (c < 16) begin
          enable[b][c] = enable[b][c]
                      || (column_high_valid && column_parity == 1'(b) && column_index == 3'(c - 8));
        end
      end
    end
  end

  // ------------------------------------------------------------------ storage
  // Each word has its own clock gate in place of a hold multiplexer.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar c = 0; c < 32; c++) begin : g_column
      logic             word_clk;
      logic [3:0][15:0] word;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable[b][c] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (c < 8) begin
          word <= bus_low[b];
        end else if (c < 16) begin
          word <= bus_high[b];
        end else begin
          word <= load_word;
        end
      end

      for (genvar r = 0; r < 4; r++) begin : g_row
        assign sample[b][r][c] = word[r];
      end
    end
  end

  // ------------------------------------------------------------------ fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_valid && release_parity == 1'(b)) begin
          full[b] <= 1'b0;
        end
        if ((load_valid && load_last && load_parity == 1'(b))
            || (column_low_valid && column_last && column_parity == 1'(b))) begin
          full[b] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------ row read
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      read_data[k] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 4; r++) begin
          if (read_mask[k] && read_parity == 1'(b) && read_row == 2'(r)) begin
            if (k < 8 && read_high) begin
              read_data[k] = read_data[k] | sample[b][r][(k + 8) % 32];
            end else begin
              read_data[k] = read_data[k] | sample[b][r][k];
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------ checks
  load_into_free : assert property (@(posedge clk) disable iff (!rst_n)
    load_valid |-> !full[load_parity]);

  column_into_free : assert property (@(posedge clk) disable iff (!rst_n)
    column_low_valid |-> !full[column_parity]);

endmodule
