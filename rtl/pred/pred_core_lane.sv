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
  input  logic [2:0]         log2_width,
  input  logic [2:0]         log2_height,
  input  logic signed [4:0]  slope,
  // filter stage
  input  beat_t              beat_three,
  input  logic [9:0]         dc,
  input  logic [3:0]         shift,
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
  logic [9:0]         first_one;
  logic signed [10:0] delta_one;
  logic [9:0]         side_one;
  logic signed [10:0] side_delta_one;
  logic [4:0]         fraction_one;
  logic [2:0]         shift_a_one;
  logic [6:0]         x1_one;
  logic [9:0]         luma_one;

  always_ff @(posedge clk) begin
    first_one      <= first;
    side_one       <= side;
    side_delta_one <= $signed({1'b0, top_right}) - $signed({1'b0, side});
    fraction_one   <= lane_in.fraction;
    shift_a_one    <= lane_in.shift_a;
    x1_one         <= lane_in.x1;
    luma_one       <= lane_in.luma;
    if (beat_select.kind == KIND_PLANAR) begin
      delta_one <= $signed({1'b0, bottom_left}) - $signed({1'b0, first});
    end else begin
      delta_one <= $signed({1'b0, second}) - $signed({1'b0, first});
    end
  end

  // ==========================================================================
  // First arithmetic stage
  // ==========================================================================
  // Angular: ((32 - iFact) * a + iFact * b + 16) >> 5 as a + ((iFact * (b - a) + 16) >> 5).
  // Planar: ((y + 1) * (p[-1][H] - p[x][-1])) << log2(W) and
  // ((x + 1) * (p[W][-1] - p[-1][y])) << log2(H).
  logic [9:0]         angular_two;
  logic signed [23:0] vertical_two;
  logic signed [23:0] horizontal_two;
  logic [22:0]        sides_two;          // (p[x][-1] + p[-1][y] + 1) << (log2(W) + log2(H))
  logic [9:0]         first_two;
  logic signed [10:0] side_two;           // side sample, less the corner for modes 18 and 50
  logic [2:0]         shift_a_two;
  logic [9:0]         luma_two;

  always_ff @(posedge clk) begin
    logic signed [16:0] step;
    logic signed [17:0] vertical;
    logic signed [17:0] horizontal;

    step = $signed({12'd0, fraction_one}) * 17'(delta_one);
    if (fraction_one == '0) begin
      angular_two <= first_one;
    end else begin
      angular_two <= 10'($signed({7'd0, first_one}) + ((step + 17'sd16) >>> 5));
    end

    vertical       = $signed({11'd0, beat_one.y1}) * 18'(delta_one);
    horizontal     = $signed({11'd0, x1_one}) * 18'(side_delta_one);
    vertical_two   <= 24'(vertical) <<< log2_width_one;
    horizontal_two <= 24'(horizontal) <<< log2_height_one;
    sides_two      <= (23'(first_one) + 23'(side_one) + 23'd1) << (4'(log2_width_one) + 4'(log2_height_one));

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
  logic [9:0]         predicted_three;
  logic signed [14:0] cclm_three;
  logic signed [17:0] filter_three;
  logic [2:0]         shift_a_three;

  logic [9:0] planar_two;

  always_comb begin
    logic signed [25:0] total;
    logic [3:0]         size_log2;
    size_log2  = 4'(log2_width) + 4'(log2_height);
    total      = 26'(sides_two) + 26'(vertical_two) + 26'(horizontal_two);
    planar_two = 10'(total >>> (size_log2 + 4'd1));
  end

  always_ff @(posedge clk) begin
    logic signed [16:0] toward_side;
    logic signed [16:0] toward_top;

    if (beat_two.kind == KIND_PLANAR) begin
      predicted_three <= planar_two;
    end else begin
      predicted_three <= angular_two;
    end

    cclm_three <= slope * $signed({5'd0, luma_two});

    // constant part of the filter sum: weights times references, plus rounding
    toward_side   = weighted(12'(side_two), shift_a_two);
    toward_top    = weighted($signed({2'b00, first_two}), beat_two.shift_b);
    filter_three  <= 18'sd32
                   + (beat_two.pdpc_a ? 18'(toward_side) : 18'sd0)
                   + (beat_two.pdpc_b ? 18'(toward_top) : 18'sd0);
    shift_a_three <= shift_a_two;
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

  always_ff @(posedge clk) begin
    logic signed [18:0] predicted;
    logic signed [18:0] accumulated;
    logic signed [18:0] model;

    // the DC value is ready only for this stage
    predicted   = $signed({9'd0, (beat_three.kind == KIND_DC) ? dc : predicted_three});
    accumulated = (predicted <<< 6) + 19'(filter_three);
    if (beat_three.pdpc_a && !beat_three.zero_angle && shift_a_three < 3'd6) begin
      accumulated = accumulated - (predicted <<< (3'd5 - shift_a_three));
    end
    if (beat_three.pdpc_b && beat_three.shift_b < 3'd6) begin
      accumulated = accumulated - (predicted <<< (3'd5 - beat_three.shift_b));
    end
    model = (19'(cclm_three) >>> shift) + $signed({9'd0, offset}) - 19'(offset_scaled);

    if (beat_three.kind == KIND_CCLM) begin
      sample <= clip_sample(model);
    end else begin
      sample <= clip_sample(accumulated >>> 6);
    end
  end

endmodule
