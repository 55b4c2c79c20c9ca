// ============================================================================
// pred_core_lane.sv : arithmetic of one predicted sample
// ============================================================================

module pred_core_lane
  import pred_core_pkg::*;
(
  input  logic               clk,             // advances with the beat pipeline
  // select stage
  input  logic [9:0]         first,
  input  logic [9:0]         second,
  input  logic [9:0]         side,
  input  lane_beat_t         lane_in,
  input  beat_t              beat_select,
  input  logic [9:0]         top_right,
  input  logic [9:0]         bottom_left,
  // first arithmetic stage
  input  beat_t              beat_one,
  input  logic [2:0]         log2_width_one,
  input  logic [2:0]         log2_height_one,
  input  logic [9:0]         corner_one,
  // second arithmetic stage
  input  beat_t              beat_two,
  input  logic [2:0]         log2_width_two,
  input  logic [2:0]         log2_height_two,
  // third arithmetic stage
  input  beat_t              beat_mid,
  input  logic [2:0]         log2_width_mid,
  input  logic [2:0]         log2_height_mid,
  input  logic signed [4:0]  slope,
  input  logic [3:0]         shift,
  input  logic [9:0]         dc,
  // filter stage
  input  beat_t              beat_three,
  input  logic [9:0]         offset,
  input  logic signed [14:0] offset_scaled,
  output logic [9:0]         sample
);

  // weight * value for a weight of 32 >> amount
  function automatic logic signed [16:0] weighted(input logic signed [11:0] value, input logic [2:0] amount);
    if (amount >= 3'd6) begin
      return '0;
    end
    return 17'(value) <<< (3'd5 - amount);
  endfunction

  // ==========================================================================
  // Select stage
  // ==========================================================================
  // read stage: the bank outputs are registered before any arithmetic
  logic [9:0] first_read;
  logic [9:0] second_read;
  logic [9:0] side_read;
  lane_beat_t lane_read;

  always_ff @(posedge clk) begin
    first_read  <= first;
    second_read <= second;
    side_read   <= side;
    lane_read   <= lane_in;
  end

  logic [9:0]         first_one;
  logic signed [10:0] delta_one;
  logic [9:0]         side_one;
  logic signed [10:0] side_delta_one;
  logic [4:0]         fraction_one;
  logic [2:0]         shift_a_one;
  logic [6:0]         x1_one;
  logic [9:0]         luma_one;

  always_ff @(posedge clk) begin
    first_one      <= first_read;
    side_one       <= side_read;
    side_delta_one <= $signed({1'b0, top_right}) - $signed({1'b0, side_read});
    fraction_one   <= lane_read.fraction;
    shift_a_one    <= lane_read.shift_a;
    x1_one         <= lane_read.x1;
    luma_one       <= lane_read.luma;
    if (beat_select.kind == KIND_PLANAR) begin
      delta_one <= $signed({1'b0, bottom_left}) - $signed({1'b0, first_read});
    end else begin
      delta_one <= $signed({1'b0, second_read}) - $signed({1'b0, first_read});
    end
  end

  // ==========================================================================
  // First arithmetic stage
  // ==========================================================================
  // Angular: ((32 - iFact) * a + iFact * b + 16) >> 5 as a + ((iFact * (b - a) + 16) >> 5).
  // Planar: ((y + 1) * (p[-1][H] - p[x][-1])) << log2(W) and
  // ((x + 1) * (p[W][-1] - p[-1][y])) << log2(H), shifted in the next stage.
  logic signed [16:0] step_two;
  logic               fraction_zero_two;
  logic signed [17:0] vertical_two;
  logic signed [17:0] horizontal_two;
  logic [10:0]        sides_two;          // p[x][-1] + p[-1][y] + 1
  logic [9:0]         first_two;
  logic signed [10:0] side_two;           // side sample, less the corner for modes 18 and 50
  logic [2:0]         shift_a_two;
  logic [9:0]         luma_two;

  always_ff @(posedge clk) begin
    step_two          <= $signed({12'd0, fraction_one}) * 17'(delta_one);
    fraction_zero_two <= (fraction_one == '0);
    vertical_two      <= $signed({11'd0, beat_one.y1}) * 18'(delta_one);
    horizontal_two    <= $signed({11'd0, x1_one}) * 18'(side_delta_one);
    sides_two         <= 11'(first_one) + 11'(side_one) + 11'd1;

    first_two   <= first_one;
    shift_a_two <= shift_a_one;
    luma_two    <= luma_one;
    if (beat_one.zero_angle) begin
      side_two <= $signed({1'b0, side_one}) - $signed({1'b0, corner_one});
    end else begin
      side_two <= $signed({1'b0, side_one});
    end
  end

  // ==========================================================================
  // Second arithmetic stage
  // ==========================================================================
  // The planar sum (sides << (log2(W) + log2(H))) + vertical + horizontal is
  // reduced to two words, and its low half is added here and its high half in
  // the next stage, so that no stage holds the whole carry chain.
  logic [9:0]         angular_mid;
  logic [11:0]        low_mid;
  logic               low_carry_mid;
  logic [13:0]        sum_high_mid;
  logic [13:0]        carry_high_mid;
  logic [9:0]         first_mid;
  logic signed [10:0] side_mid;
  logic [2:0]         shift_a_mid;
  logic [9:0]         luma_mid;
  logic [5:0]         remove_a_mid;
  logic [5:0]         remove_b_mid;

  always_ff @(posedge clk) begin
    logic [25:0] sides_shifted;
    logic [25:0] vertical_shifted;
    logic [25:0] horizontal_shifted;
    logic [25:0] sum_word;
    logic [25:0] carry_word;
    logic [12:0] low;

    if (fraction_zero_two) begin
      angular_mid <= first_two;
    end else begin
      angular_mid <= 10'($signed({7'd0, first_two}) + ((step_two + 17'sd16) >>> 5));
    end

    sides_shifted      = 26'(sides_two) << (4'(log2_width_two) + 4'(log2_height_two));
    vertical_shifted   = 26'(vertical_two) <<< log2_width_two;
    horizontal_shifted = 26'(horizontal_two) <<< log2_height_two;
    sum_word           = sides_shifted ^ vertical_shifted ^ horizontal_shifted;
    carry_word         = ((sides_shifted & vertical_shifted) | (sides_shifted & horizontal_shifted)
                        | (vertical_shifted & horizontal_shifted)) << 1;
    low                = {1'b0, sum_word[11:0]} + {1'b0, carry_word[11:0]};
    low_mid            <= low[11:0];
    low_carry_mid      <= low[12];
    sum_high_mid       <= sum_word[25:12];
    carry_high_mid     <= carry_word[25:12];

    first_mid   <= first_two;
    side_mid    <= side_two;
    shift_a_mid <= shift_a_two;
    luma_mid    <= luma_two;

    // PDPC terms that the filter removes, one-hot by shift
    for (int amount = 0; amount < 6; amount++) begin
      remove_a_mid[amount] <= beat_two.pdpc_a && !beat_two.zero_angle && shift_a_two == 3'(5 - amount);
      remove_b_mid[amount] <= beat_two.pdpc_b && beat_two.shift_b == 3'(5 - amount);
    end
  end

  // ==========================================================================
  // Third arithmetic stage
  // ==========================================================================
  // The model shift and the shifts of the PDPC terms that the filter removes
  // reach the filter stage one-hot, so that it decodes no shift.
  logic [9:0]         predicted_three;
  logic signed [14:0] cclm_three;
  logic [15:0]        shift_three;
  logic [9:0]         dc_three;
  logic signed [17:0] filter_three;
  logic [5:0]         remove_a_three;
  logic [5:0]         remove_b_three;
  logic               use_dc_three;
  logic               use_cclm_three;

  logic [9:0] planar_mid;

  always_comb begin
    logic [13:0] high;
    logic [25:0] total;
    logic [3:0]  size_log2;
    high       = sum_high_mid + carry_high_mid + 14'(low_carry_mid);
    total      = {high, low_mid};
    size_log2  = 4'(log2_width_mid) + 4'(log2_height_mid);
    planar_mid = 10'($signed(total) >>> (size_log2 + 4'd1));
  end

  always_ff @(posedge clk) begin
    logic signed [16:0] toward_side;
    logic signed [16:0] toward_top;

    if (beat_mid.kind == KIND_PLANAR) begin
      predicted_three <= planar_mid;
    end else begin
      predicted_three <= angular_mid;
    end

    cclm_three  <= slope * $signed({5'd0, luma_mid});
    dc_three    <= dc;
    for (int amount = 0; amount < 16; amount++) begin
      shift_three[amount] <= (shift == 4'(amount));
    end

    // constant part of the filter sum: weights times references, plus rounding
    toward_side    = weighted(12'(side_mid), shift_a_mid);
    toward_top     = weighted($signed({2'b00, first_mid}), beat_mid.shift_b);
    filter_three   <= 18'sd32
                    + (beat_mid.pdpc_a ? 18'(toward_side) : 18'sd0)
                    + (beat_mid.pdpc_b ? 18'(toward_top) : 18'sd0);
    remove_a_three <= remove_a_mid;
    remove_b_three <= remove_b_mid;
    use_dc_three   <= (beat_mid.kind == KIND_DC);
    use_cclm_three <= (beat_mid.kind == KIND_CCLM);
  end

  // ==========================================================================
  // Filter stage
  // ==========================================================================
  function automatic logic [9:0] clip_sample(input logic signed [18:0] value);
    if (value < 0) begin
      return '0;
    end
    if (value > 19'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  // value << amount for the one amount selected, zero for none
  function automatic logic signed [18:0] removed(input logic [9:0] value, input logic [5:0] select);
    logic [18:0] result;
    result = '0;
    for (int amount = 0; amount < 6; amount++) begin
      result = result | ({19{select[amount]}} & (19'(value) << amount));
    end
    return $signed(result);
  endfunction

  // cclm_three >>> amount for the one amount selected
  function automatic logic signed [18:0] model_term(input logic signed [14:0] value, input logic [15:0] select);
    logic [18:0] result;
    result = '0;
    for (int amount = 0; amount < 16; amount++) begin
      result = result | ({19{select[amount]}} & 19'(19'(value) >>> amount));
    end
    return $signed(result);
  endfunction

  always_ff @(posedge clk) begin
    logic [9:0]         predicted;
    logic signed [18:0] accumulated;
    logic signed [18:0] model;

    predicted   = use_dc_three ? dc_three : predicted_three;
    accumulated = ($signed({9'd0, predicted}) <<< 6) + 19'(filter_three)
                - removed(predicted, remove_a_three) - removed(predicted, remove_b_three);
    model       = model_term(cclm_three, shift_three) + $signed({9'd0, offset}) - 19'(offset_scaled);

    if (use_cclm_three) begin
      sample <= clip_sample(model);
    end else begin
      sample <= clip_sample(accumulated >>> 6);
    end
  end

endmodule
