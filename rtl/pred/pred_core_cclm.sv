// ============================================================================
// pred_core_cclm.sv : CCLM neighbour selection and linear model
// ============================================================================

module pred_core_cclm
  import pred_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  // job start
  input  logic               accept,
  input  pick_t [3:0]        picks_in,
  input  logic               no_neighbours_in,
  input  logic               tag_in,
  // captured chroma references
  input  logic [9:0]         main_bank [129],
  input  logic [9:0]         side_bank [129],
  // luma neighbours
  input  logic               cclm_valid,
  output logic               cclm_ready,
  input  logic [9:0]         cclm_luma_top  [128],
  input  logic [9:0]         cclm_luma_left [128],
  // model
  output logic               go,
  output logic               busy,
  output logic               write_slope,
  output logic               write_offset,
  output logic               tag,
  output logic signed [4:0]  slope,
  output logic [3:0]         shift,
  output logic [9:0]         offset,          // minC, or 512 without neighbours
  output logic signed [14:0] offset_scaled    // (a * minY) >> k
);

  // --------------------------------------------------------------- positions
  // Slot k reads position (q >> 1) + pattern * q. A slot only ever uses the
  // combinations below, so each slot is a small table of constant positions.
  function automatic logic slot_reads(input int slot, input int pattern, input int q, input bit top,
                                      input bit pair);
    if (!pair) begin
      return pattern == slot;
    end
    if (slot < 2) begin
      return top && pattern == slot;
    end
    return !top && pattern == slot - 2 && (q == 2 || q == 4 || q == 8 || q == 16 || q == 32);
  endfunction

  pick_t [3:0] picks;
  logic        no_neighbours;
  logic        wait_luma;
  logic        pick_cycle;
  logic [4:0]  stage;

  // --------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_cycle <= 1'b0;
      wait_luma  <= 1'b0;
      go         <= 1'b0;
      stage      <= '0;
    end else begin
      pick_cycle <= accept;
      stage      <= {stage[3:0], cclm_ready};
      if (accept) begin
        wait_luma <= 1'b1;
        go        <= 1'b0;
      end else if (cclm_ready) begin
        wait_luma <= 1'b0;
        go        <= 1'b1;
      end
    end
  end

  assign cclm_ready   = wait_luma && cclm_valid;
  // The offset stage holds its own operands, so the next job may start
  // while it runs.
  assign busy         = pick_cycle | wait_luma | (stage[3:0] != '0);
  assign write_slope  = stage[3];
  assign write_offset = stage[4];

  always_ff @(posedge clk) begin
    if (accept) begin
      picks         <= picks_in;
      no_neighbours <= no_neighbours_in;
      tag           <= tag_in;
    end
  end

  // --------------------------------------------------------------- picks
  // Above samples are M[1 + position], left samples S[1 + position]. Each
  // slot decodes its few positions from the registered picks and ORs the
  // matching samples, so no priority chain or wide index select is built.
  logic [3:0][9:0] chroma_pick;
  logic [3:0][9:0] luma_pick;

  always_comb begin
    logic [9:0] match;
    int         position;
    for (int k = 0; k < 4; k++) begin
      chroma_pick[k] = '0;
      luma_pick[k]   = '0;
      for (int p = 0; p < 4; p++) begin
        for (int q = 1; q <= 32; q++) begin
          for (int pair = 0; pair < 2; pair++) begin
            for (int top = 0; top < 2; top++) begin
              match    = {10{slot_reads(k, p, q, top[0], pair[0]) && picks[k].pair == pair[0]
                             && picks[k].top == top[0] && picks[k].pattern == 2'(p) && picks[k].q == 6'(q)}};
              position = (q >> 1) + p * q;
              if (top[0]) begin
                chroma_pick[k] = chroma_pick[k] | (match & main_bank[position + 1]);
                luma_pick[k]   = luma_pick[k] | (match & cclm_luma_top[position]);
              end else begin
                chroma_pick[k] = chroma_pick[k] | (match & side_bank[position + 1]);
                luma_pick[k]   = luma_pick[k] | (match & cclm_luma_left[position]);
              end
            end
          end
        end
      end
    end
  end

  logic [3:0][9:0] chroma;
  logic [3:0][9:0] luma;

  always_ff @(posedge clk) begin
    if (pick_cycle) begin
      chroma <= chroma_pick;
    end
    if (cclm_ready) begin
      luma <= luma_pick;
    end
  end

  // --------------------------------------------------------------- minimum and maximum
  // Every comparison of the four swaps is taken from one table of pairwise
  // results, so the swaps resolve in parallel.
  logic [1:0] min0;
  logic [1:0] min1;
  logic [1:0] max0;
  logic [1:0] max1;

  always_comb begin
    logic       greater [4][4];
    logic [1:0] swap;

    swap = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        greater[i][j] = luma[i] > luma[j];
      end
    end

    min0 = 2'd0;
    min1 = 2'd2;
    max0 = 2'd1;
    max1 = 2'd3;
    if (greater[0][2]) begin
      min0 = 2'd2;
      min1 = 2'd0;
    end
    if (greater[1][3]) begin
      max0 = 2'd3;
      max1 = 2'd1;
    end
    if (greater[min0][max1]) begin
      swap = min0;
      min0 = max0;
      max0 = swap;
      swap = min1;
      min1 = max1;
      max1 = swap;
    end
    if (greater[min1][max0]) begin
      swap = min1;
      min1 = max0;
      max0 = swap;
    end
  end

  // The six pair sums are registered beside the swap result, and the next
  // stage only selects among them.
  function automatic logic [1:0] pair_index(input logic [1:0] first_slot, input logic [1:0] second_slot);
    logic [1:0] low;
    logic [1:0] high;
    low  = (first_slot < second_slot) ? first_slot : second_slot;
    high = (first_slot < second_slot) ? second_slot : first_slot;
    case ({low, high})
      4'b00_01: return 2'd0;
      4'b00_10: return 2'd1;
      4'b00_11: return 2'd2;
      default:  return 2'd3;
    endcase
  endfunction

  // pairs {0,1}, {0,2}, {0,3} and their complements {2,3}, {1,3}, {1,2}
  function automatic logic [9:0] pair_mean(input logic [9:0] first_value, input logic [9:0] second_value);
    logic [10:0] total;
    total = 11'(first_value) + 11'(second_value) + 11'd1;
    return total[10:1];
  endfunction

  logic [9:0] luma_mean   [6];
  logic [9:0] chroma_mean [6];
  logic [5:0] min_select;
  logic [5:0] max_select;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      logic [1:0] split;
      logic       min_has_zero;
      // the group holding slot 0 is {0, partner}; the other group is its complement
      min_has_zero = (min0 == 2'd0) || (min1 == 2'd0);
      split        = min_has_zero ? pair_index(min0, min1) : pair_index(max0, max1);
      for (int i = 0; i < 3; i++) begin
        min_select[i]     <= min_has_zero && split == 2'(i);
        min_select[i + 3] <= !min_has_zero && split == 2'(i);
        max_select[i]     <= !min_has_zero && split == 2'(i);
        max_select[i + 3] <= min_has_zero && split == 2'(i);
      end
      luma_mean[0]   <= pair_mean(luma[0], luma[1]);
      luma_mean[1]   <= pair_mean(luma[0], luma[2]);
      luma_mean[2]   <= pair_mean(luma[0], luma[3]);
      luma_mean[3]   <= pair_mean(luma[2], luma[3]);
      luma_mean[4]   <= pair_mean(luma[1], luma[3]);
      luma_mean[5]   <= pair_mean(luma[1], luma[2]);
      chroma_mean[0] <= pair_mean(chroma[0], chroma[1]);
      chroma_mean[1] <= pair_mean(chroma[0], chroma[2]);
      chroma_mean[2] <= pair_mean(chroma[0], chroma[3]);
      chroma_mean[3] <= pair_mean(chroma[2], chroma[3]);
      chroma_mean[4] <= pair_mean(chroma[1], chroma[3]);
      chroma_mean[5] <= pair_mean(chroma[1], chroma[2]);
    end
  end

  // The selected means are subtracted in the same stage, since the select
  // is only an OR of six.
  logic [9:0]         luma_range;
  logic signed [10:0] chroma_difference;
  logic [9:0]         base_luma;
  logic [9:0]         base_chroma;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      logic [9:0] min_luma;
      logic [9:0] max_luma;
      logic [9:0] min_chroma;
      logic [9:0] max_chroma;
      min_luma   = '0;
      max_luma   = '0;
      min_chroma = '0;
      max_chroma = '0;
      for (int i = 0; i < 6; i++) begin
        min_luma   = min_luma | ({10{min_select[i]}} & luma_mean[i]);
        max_luma   = max_luma | ({10{max_select[i]}} & luma_mean[i]);
        min_chroma = min_chroma | ({10{min_select[i]}} & chroma_mean[i]);
        max_chroma = max_chroma | ({10{max_select[i]}} & chroma_mean[i]);
      end
      luma_range        <= max_luma - min_luma;
      chroma_difference <= $signed({1'b0, max_chroma}) - $signed({1'b0, min_chroma});
      base_luma         <= min_luma;
      base_chroma       <= min_chroma;
    end
  end

  // --------------------------------------------------------------- normalization
  function automatic logic [3:0] floor_log2(input logic [9:0] value);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 10; i++) begin
      if (value[i]) begin
        result = 4'(i);
      end
    end
    return result;
  endfunction

  // The chroma difference is multiplied by every divisor beside the
  // normalization, and the divisor table only selects the product.
  logic [3:0]         luma_log2;
  logic [3:0]         normalized;
  logic [9:0]         chroma_magnitude;
  logic signed [15:0] product_next;

  always_comb begin
    logic [13:0]        scaled;
    logic signed [15:0] multiple [8:15];
    chroma_magnitude = chroma_difference[10] ? 10'(-chroma_difference) : chroma_difference[9:0];
    luma_log2        = floor_log2(luma_range);
    scaled           = {luma_range, 4'b0000} >> luma_log2;
    normalized       = scaled[3:0];
    for (int divisor = 8; divisor <= 15; divisor++) begin
      multiple[divisor] = 16'(chroma_difference) * 16'(divisor);
    end
    case (normalized)
      4'd0:        product_next = multiple[8];
      4'd1:        product_next = multiple[15];
      4'd2:        product_next = multiple[14];
      4'd3, 4'd4:  product_next = multiple[13];
      4'd5, 4'd6:  product_next = multiple[12];
      4'd7, 4'd8:  product_next = multiple[11];
      4'd9, 4'd10: product_next = multiple[10];
      4'd15:       product_next = multiple[8];
      default:     product_next = multiple[9];
    endcase
  end

  logic               flat;
  logic signed [15:0] product;
  logic [3:0]         range_log2;
  logic [3:0]         chroma_log2;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      product     <= product_next;
      flat        <= (luma_range == '0);
      range_log2  <= luma_log2 + 4'((normalized != '0) ? 1 : 0);
      chroma_log2 <= (chroma_magnitude == '0) ? 4'd0 : floor_log2(chroma_magnitude) + 4'd1;
    end
  end

  // --------------------------------------------------------------- slope and shift
  logic signed [4:0] slope_q;
  logic [3:0]        shift_q;

  always_comb begin
    logic signed [15:0] rounding;
    logic signed [15:0] rounded;
    logic signed [5:0]  exponent;

    rounding = $signed(16'((17'd1 << chroma_log2) >> 1));
    rounded  = (product + rounding) >>> chroma_log2;
    exponent = 6'sd3 + $signed({2'b00, range_log2}) - $signed({2'b00, chroma_log2});

    if (no_neighbours || flat) begin
      slope = '0;
      shift = '0;
    end else if (exponent < 6'sd1) begin
      slope = (rounded < 0) ? -5'sd15 : (rounded == 0) ? 5'sd0 : 5'sd15;
      shift = 4'd1;
    end else begin
      slope = 5'(rounded);
      shift = 4'(exponent);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      slope_q <= slope;
      shift_q <= shift;
    end
  end

  // --------------------------------------------------------------- offset
  // b = minC - ((a * minY) >> k) is kept as its two terms, and the filter
  // stage of every CCLM beat subtracts the second.
  always_comb begin
    offset_scaled = 15'((slope_q * $signed({6'd0, base_luma})) >>> shift_q);
    offset        = no_neighbours ? 10'd512 : base_chroma;
  end

endmodule
