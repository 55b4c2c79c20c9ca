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
  // chroma picks, read through the lane ports in the cycle after the start
  output logic               pick_cycle,
  output lane_read_t [3:0]   pick_read,
  input  logic [3:0][9:0]    pick_first,
  input  logic [3:0][9:0]    pick_side,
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
  logic [3:0]  stage;

  logic [3:0][6:0] position;

  // positions of the job being accepted
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      position[k] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int q = 1; q <= 32; q++) begin
          for (int pair = 0; pair < 2; pair++) begin
            for (int top = 0; top < 2; top++) begin
              if (slot_reads(k, p, q, top[0], pair[0]) && picks_in[k].pair == pair[0] && picks_in[k].top == top[0]
                  && picks_in[k].pattern == 2'(p) && picks_in[k].q == 6'(q)) begin
                position[k] = 7'((q >> 1) + p * q);
              end
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_cycle <= 1'b0;
      wait_luma  <= 1'b0;
      go         <= 1'b0;
      stage      <= '0;
    end else begin
      pick_cycle <= accept;
      stage      <= {stage[2:0], cclm_ready};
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
  assign busy         = pick_cycle | wait_luma | (stage != '0);
  assign write_slope  = stage[2];
  assign write_offset = stage[3];

  always_ff @(posedge clk) begin
    if (accept) begin
      picks         <= picks_in;
      no_neighbours <= no_neighbours_in;
      tag           <= tag_in;
    end
  end

  // --------------------------------------------------------------- chroma picks
  // Above samples are M[1 + position], left samples S[1 + position]. The read
  // indices are registered with the job, so the pick cycle is a plain read.
  // They are zero in every other cycle, because the core ORs them into the
  // lane read indices.
  always_ff @(posedge clk) begin
    if (!rst_n || !accept) begin
      pick_read <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [7:0] main_index;
        main_index              = 8'(position[k]) + 8'd1;
        pick_read[k].even_index <= 7'((main_index + 8'd1) >> 1);
        pick_read[k].odd_index  <= 6'(main_index >> 1);
        pick_read[k].first_odd  <= main_index[0];
        pick_read[k].side_index <= position[k];
      end
    end
  end

  logic [3:0][9:0] chroma;
  logic [3:0][9:0] luma;

  always_ff @(posedge clk) begin
    if (pick_cycle) begin
      for (int k = 0; k < 4; k++) begin
        chroma[k] <= picks[k].top ? pick_first[k] : pick_side[k];
      end
    end
  end

  // --------------------------------------------------------------- luma picks
  logic [3:0][9:0] luma_pick;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      luma_pick[k] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int q = 1; q <= 32; q++) begin
          for (int pair = 0; pair < 2; pair++) begin
            for (int top = 0; top < 2; top++) begin
              if (slot_reads(k, p, q, top[0], pair[0]) && picks[k].pair == pair[0] && picks[k].top == top[0]
                  && picks[k].pattern == 2'(p) && picks[k].q == 6'(q)) begin
                luma_pick[k] = top[0] ? cclm_luma_top[(q >> 1) + p * q] : cclm_luma_left[(q >> 1) + p * q];
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cclm_ready) begin
      luma <= luma_pick;
    end
  end

  // --------------------------------------------------------------- minimum and maximum
  // Every comparison of the four swaps is taken from one table of pairwise
  // results, so the swaps resolve in parallel.
  logic [9:0] min_luma;
  logic [9:0] max_luma;
  logic [9:0] min_chroma;
  logic [9:0] max_chroma;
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

  // The six pair sums are formed beside the comparisons, and the swaps only
  // choose among them.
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
  logic [10:0] luma_pair   [6];
  logic [10:0] chroma_pair [6];

  always_comb begin
    luma_pair[0]   = 11'(luma[0]) + 11'(luma[1]) + 11'd1;
    luma_pair[1]   = 11'(luma[0]) + 11'(luma[2]) + 11'd1;
    luma_pair[2]   = 11'(luma[0]) + 11'(luma[3]) + 11'd1;
    luma_pair[3]   = 11'(luma[2]) + 11'(luma[3]) + 11'd1;
    luma_pair[4]   = 11'(luma[1]) + 11'(luma[3]) + 11'd1;
    luma_pair[5]   = 11'(luma[1]) + 11'(luma[2]) + 11'd1;
    chroma_pair[0] = 11'(chroma[0]) + 11'(chroma[1]) + 11'd1;
    chroma_pair[1] = 11'(chroma[0]) + 11'(chroma[2]) + 11'd1;
    chroma_pair[2] = 11'(chroma[0]) + 11'(chroma[3]) + 11'd1;
    chroma_pair[3] = 11'(chroma[2]) + 11'(chroma[3]) + 11'd1;
    chroma_pair[4] = 11'(chroma[1]) + 11'(chroma[3]) + 11'd1;
    chroma_pair[5] = 11'(chroma[1]) + 11'(chroma[2]) + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      logic [1:0] split;
      logic       min_has_zero;
      int         min_pair;
      int         max_pair;
      // the group holding slot 0 is {0, partner}; the other group is its complement
      min_has_zero = (min0 == 2'd0) || (min1 == 2'd0);
      split        = min_has_zero ? pair_index(min0, min1) : pair_index(max0, max1);
      min_pair     = min_has_zero ? int'(split) : int'(split) + 3;
      max_pair     = min_has_zero ? int'(split) + 3 : int'(split);
      min_luma     <= luma_pair[min_pair][10:1];
      max_luma     <= luma_pair[max_pair][10:1];
      min_chroma   <= chroma_pair[min_pair][10:1];
      max_chroma   <= chroma_pair[max_pair][10:1];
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

  logic [9:0]         luma_range;
  logic [3:0]         luma_log2;
  logic [3:0]         normalized;
  logic signed [10:0] chroma_difference;
  logic [9:0]         chroma_magnitude;
  logic [3:0]         divisor_next;

  always_comb begin
    logic [13:0] scaled;
    luma_range        = max_luma - min_luma;
    chroma_difference = $signed({1'b0, max_chroma}) - $signed({1'b0, min_chroma});
    chroma_magnitude  = chroma_difference[10] ? 10'(-chroma_difference) : chroma_difference[9:0];
    luma_log2         = floor_log2(luma_range);
    scaled            = {luma_range, 4'b0000} >> luma_log2;
    normalized        = scaled[3:0];
    case (normalized)
      4'd0:        divisor_next = 4'd8;
      4'd1:        divisor_next = 4'd15;
      4'd2:        divisor_next = 4'd14;
      4'd3, 4'd4:  divisor_next = 4'd13;
      4'd5, 4'd6:  divisor_next = 4'd12;
      4'd7, 4'd8:  divisor_next = 4'd11;
      4'd9, 4'd10: divisor_next = 4'd10;
      4'd15:       divisor_next = 4'd8;
      default:     divisor_next = 4'd9;
    endcase
  end

  logic               flat;
  logic signed [10:0] chroma_range;
  logic [3:0]         divisor;
  logic [3:0]         range_log2;
  logic [3:0]         chroma_log2;
  logic [9:0]         base_luma;
  logic [9:0]         base_chroma;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      divisor      <= divisor_next;
      flat         <= (luma_range == '0);
      chroma_range <= chroma_difference;
      range_log2   <= luma_log2 + 4'((normalized != '0) ? 1 : 0);
      chroma_log2  <= (chroma_magnitude == '0) ? 4'd0 : floor_log2(chroma_magnitude) + 4'd1;
      base_luma    <= min_luma;
      base_chroma  <= min_chroma;
    end
  end

  // --------------------------------------------------------------- slope and shift
  logic signed [4:0] slope_q;
  logic [3:0]        shift_q;

  always_comb begin
    logic signed [15:0] product;
    logic signed [15:0] rounding;
    logic signed [15:0] rounded;
    logic signed [5:0]  exponent;

    product  = 16'(chroma_range) * $signed({12'd0, divisor});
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
    if (stage[2]) begin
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
