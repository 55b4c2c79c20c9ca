// ============================================================================
// pred_core_dc.sv : DC value of the captured references
// ============================================================================

module pred_core_dc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       tag_in,
  input  logic [2:0] log2_width,
  input  logic [2:0] log2_height,
  input  logic [9:0] main_bank [129],
  input  logic [9:0] side_bank [129],
  output logic       busy,
  output logic       write,
  output logic       tag,
  output logic [9:0] value
);

  logic [5:0] run;
  logic [2:0] width_log2;
  logic [2:0] height_log2;
  logic       job_tag;

  // --------------------------------------------------------------- clock gates
  // Each stage has its own gate, so the wide sum registers need no enable
  // multiplexer in front of them.
  logic       control_clk;
  logic [4:0] stage_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | (run != '0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  for (genvar k = 0; k < 5; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (run[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // --------------------------------------------------------------- control
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      run <= '0;
    end else begin
      run <= {run[4:0], start};
    end
  end

  // The last two stages hold their own tag and sums, so the next job may
  // start while they run.
  assign busy  = (run[3:0] != '0);
  assign write = run[5];

  always_ff @(posedge control_clk) begin
    if (start) begin
      job_tag     <= tag_in;
      width_log2  <= log2_width;
      height_log2 <= log2_height;
    end
  end

  // --------------------------------------------------------------- pair sums
  // The first 4, 8, 16, 32 and 64 samples of a side are nodes of one tree, so
  // no sample beyond the TB side enters the chosen sum.
  logic [10:0] top_pair  [32];
  logic [10:0] left_pair [32];

  always_ff @(posedge stage_clk[0]) begin
    for (int i = 0; i < 32; i++) begin
      top_pair[i]  <= 11'(main_bank[2 * i + 1]) + 11'(main_bank[2 * i + 2]);
      left_pair[i] <= 11'(side_bank[2 * i + 1]) + 11'(side_bank[2 * i + 2]);
    end
  end

  // --------------------------------------------------------------- sums of eight
  logic [11:0] top_first4;
  logic [11:0] left_first4;
  logic [12:0] top_eight  [8];
  logic [12:0] left_eight [8];

  always_ff @(posedge stage_clk[1]) begin
    top_first4  <= 12'(top_pair[0]) + 12'(top_pair[1]);
    left_first4 <= 12'(left_pair[0]) + 12'(left_pair[1]);
    for (int j = 0; j < 8; j++) begin
      top_eight[j]  <= 13'(top_pair[4 * j]) + 13'(top_pair[4 * j + 1])
                     + 13'(top_pair[4 * j + 2]) + 13'(top_pair[4 * j + 3]);
      left_eight[j] <= 13'(left_pair[4 * j]) + 13'(left_pair[4 * j + 1])
                     + 13'(left_pair[4 * j + 2]) + 13'(left_pair[4 * j + 3]);
    end
  end

  // --------------------------------------------------------------- sums of 16 and 32
  logic [11:0] top_four_q;
  logic [11:0] left_four_q;
  logic [12:0] top_first8;
  logic [12:0] left_first8;
  logic [13:0] top_first16;
  logic [13:0] left_first16;
  logic [14:0] top_half  [2];
  logic [14:0] left_half [2];

  always_ff @(posedge stage_clk[2]) begin
    top_four_q   <= top_first4;
    left_four_q  <= left_first4;
    top_first8   <= top_eight[0];
    left_first8  <= left_eight[0];
    top_first16  <= 14'(top_eight[0]) + 14'(top_eight[1]);
    left_first16 <= 14'(left_eight[0]) + 14'(left_eight[1]);
    for (int h = 0; h < 2; h++) begin
      top_half[h]  <= 15'(top_eight[4 * h]) + 15'(top_eight[4 * h + 1])
                    + 15'(top_eight[4 * h + 2]) + 15'(top_eight[4 * h + 3]);
      left_half[h] <= 15'(left_eight[4 * h]) + 15'(left_eight[4 * h + 1])
                    + 15'(left_eight[4 * h + 2]) + 15'(left_eight[4 * h + 3]);
    end
  end

  // --------------------------------------------------------------- side sums
  function automatic logic [15:0] side_sum(input logic [11:0] first4, input logic [12:0] first8,
                                           input logic [13:0] first16, input logic [14:0] half [2],
                                           input logic [2:0] size_log2);
    case (size_log2)
      3'd2:    return 16'(first4);
      3'd3:    return 16'(first8);
      3'd4:    return 16'(first16);
      3'd5:    return 16'(half[0]);
      default: return 16'(half[0]) + 16'(half[1]);
    endcase
  endfunction

  logic [15:0] top_sum;
  logic [15:0] left_sum;

  always_ff @(posedge stage_clk[3]) begin
    top_sum  <= side_sum(top_four_q, top_first8, top_first16, top_half, width_log2);
    left_sum <= side_sum(left_four_q, left_first8, left_first16, left_half, height_log2);
  end

  // --------------------------------------------------------------- average
  logic [16:0] total;
  logic [2:0]  shift;

  always_ff @(posedge stage_clk[4]) begin
    tag <= job_tag;
    if (width_log2 == height_log2) begin
      total <= 17'(top_sum) + 17'(left_sum) + (17'd1 << width_log2);
      shift <= width_log2 + 3'd1;
    end else if (width_log2 > height_log2) begin
      total <= 17'(top_sum) + (17'd1 << (width_log2 - 3'd1));
      shift <= width_log2;
    end else begin
      total <= 17'(left_sum) + (17'd1 << (height_log2 - 3'd1));
      shift <= height_log2;
    end
  end

  assign value = 10'(total >> shift);

endmodule
