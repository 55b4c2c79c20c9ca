// ============================================================================
// seq_luma_neighbours.sv : luma neighbour row and column registers
// ============================================================================

module seq_luma_neighbours (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // one group of four from the luma return
  input  logic        beat_write,
  input  logic        beat_left,          // 0 above row, 1 left column
  input  logic [4:0]  beat_group,
  input  logic [39:0] beat_data,
  // two groups of the above row from a line memory word
  input  logic        low_write,
  input  logic [4:0]  low_group,
  input  logic        high_write,
  input  logic [4:0]  high_group,
  input  logic [79:0] word_data,
  output logic [9:0]  top  [128],
  output logic [9:0]  left [128]
);

  // One clock gate per group of four samples, written a group or two a cycle.
  for (genvar g = 0; g < 32; g++) begin : g_group
    logic       top_clk;
    logic       left_clk;
    logic       top_beat;
    logic       top_low;
    logic       top_high;
    logic       left_beat;
    logic [9:0] top_entry  [4];
    logic [9:0] left_entry [4];

    assign top_beat  = beat_write & ~beat_left & (beat_group == 5'(g));
    assign top_low   = low_write & (low_group == 5'(g));
    assign top_high  = high_write & (high_group == 5'(g));
    assign left_beat = beat_write & beat_left & (beat_group == 5'(g));

    clock_gate u_top_gate (
      .clk         (clk),
      .enable      (top_beat | top_low | top_high | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (top_clk)
    );

    clock_gate u_left_gate (
      .clk         (clk),
      .enable      (left_beat | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    always_ff @(posedge top_clk) begin
      for (int i = 0; i < 4; i++) begin
        if (top_low) begin
          top_entry[i] <= word_data[10 * i +: 10];
        end else if (top_high) begin
          top_entry[i] <= word_data[40 + 10 * i +: 10];
        end else begin
          top_entry[i] <= beat_data[10 * i +: 10];
        end
      end
    end

    always_ff @(posedge left_clk) begin
      for (int i = 0; i < 4; i++) begin
        left_entry[i] <= beat_data[10 * i +: 10];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_sample
      assign top[4 * g + i]  = top_entry[i];
      assign left[4 * g + i] = left_entry[i];
    end
  end

endmodule
