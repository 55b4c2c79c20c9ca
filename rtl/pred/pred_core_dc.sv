// ============================================================================
// pred_core_dc.sv : DC value of the captured references
// ============================================================================

module pred_core_dc (
  input  logic       clk,
  input  logic       rst_n,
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

  logic [4:0] run;
  logic [2:0] width_log2;
  logic [2:0] height_log2;
  logic       job_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
    end else begin
      run <= {run[3:0], start};
    end
  end

  // The last stage holds its own tag and sums, so the next job may start
  // while it runs.
  assign busy  = (run[3:0] != '0);
  assign write = run[4];

  always_ff @(posedge clk) begin
    if (start) begin
      job_tag     <= tag_in;
      width_log2  <= log2_width;
      height_log2 <= log2_height;
    end
  end

  // --------------------------------------------------------------- sums of four
  // The first 4, 8, 16, 32 and 64 samples of a side are nodes of one tree, so
  // no sample beyond the TB side enters the chosen sum.
  logic [11:0] top_four  [16];
  logic [11:0] left_four [16];

  always_ff @(posedge clk) begin
    if (run[0]) begin
      for (int i = 0; i < 16; i++) begin
        top_four[i]  <= 12'(main_bank[4 * i + 1]) + 12'(main_bank[4 * i + 2])
                      + 12'(main_bank[4 * i + 3]) + 12'(main_bank[4 * i + 4]);
        left_four[i] <= 12'(side_bank[4 * i + 1]) + 12'(side_bank[4 * i + 2])
                      + 12'(side_bank[4 * i + 3]) + 12'(side_bank[4 * i + 4]);
      end
    end
  end

  // --------------------------------------------------------------- sums of sixteen
  logic [11:0] top_first4;
  logic [11:0] left_first4;
  logic [12:0] top_first8;
  logic [12:0] left_first8;
  logic [13:0] top_sixteen  [4];
  logic [13:0] left_sixteen [4];

  always_ff @(posedge clk) begin
    if (run[1]) begin
      top_first4  <= top_four[0];
      left_first4 <= left_four[0];
      top_first8  <= 13'(top_four[0]) + 13'(top_four[1]);
      left_first8 <= 13'(left_four[0]) + 13'(left_four[1]);
      for (int j = 0; j < 4; j++) begin
        top_sixteen[j]  <= 14'(13'(top_four[4 * j]) + 13'(top_four[4 * j + 1]))
                         + 14'(13'(top_four[4 * j + 2]) + 13'(top_four[4 * j + 3]));
        left_sixteen[j] <= 14'(13'(left_four[4 * j]) + 13'(left_four[4 * j + 1]))
                         + 14'(13'(left_four[4 * j + 2]) + 13'(left_four[4 * j + 3]));
      end
    end
  end

  // --------------------------------------------------------------- side sums
  function automatic logic [15:0] side_sum(input logic [11:0] first4, input logic [12:0] first8,
                                           input logic [13:0] sixteen [4], input logic [2:0] size_log2);
    logic [14:0] first32;
    logic [14:0] second32;
    first32  = 15'(sixteen[0]) + 15'(sixteen[1]);
    second32 = 15'(sixteen[2]) + 15'(sixteen[3]);
    case (size_log2)
      3'd2:    return 16'(first4);
      3'd3:    return 16'(first8);
      3'd4:    return 16'(sixteen[0]);
      3'd5:    return 16'(first32);
      default: return 16'(first32) + 16'(second32);
    endcase
  endfunction

  logic [15:0] top_sum;
  logic [15:0] left_sum;

  always_ff @(posedge clk) begin
    if (run[2]) begin
      top_sum  <= side_sum(top_first4, top_first8, top_sixteen, width_log2);
      left_sum <= side_sum(left_first4, left_first8, left_sixteen, height_log2);
    end
  end

  // --------------------------------------------------------------- average
  logic [16:0] total;
  logic [2:0]  shift;

  always_ff @(posedge clk) begin
    if (run[3]) begin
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
  end

  assign value = 10'(total >> shift);

endmodule
