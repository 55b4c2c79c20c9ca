// ============================================================================
// pred_core_decode.sv : job mode and size decode
// ============================================================================

module pred_core_decode
  import pred_core_pkg::*;
(
  input  logic [2:0]        log2w_m2,
  input  logic [2:0]        log2h_m2,
  input  logic [6:0]        mode,
  input  logic              avail_top,
  input  logic              avail_left,
  input  logic [7:0]        num_top_right,
  input  logic [7:0]        num_left_below,
  output setup_t            setup,
  output logic [3:0][16:0]  angle_base,     // (k + 1) * angle, or angle for vertical
  output logic [3:0][16:0]  inverse_base,   // projection accumulators at a row start
  output logic [3:0][20:0]  inverse_ahead,  // extension projections one group ahead
  output pick_t [3:0]       picks,
  output logic              no_neighbours
);

  // --------------------------------------------------------------- per mapped mode
  typedef struct packed {
    logic               horizontal;
    logic               negative;
    logic               zero_angle;
    logic signed [10:0] angle;
    logic [14:0]        inverse;
    logic signed [3:0]  pdpc_offset;
    logic [3:0][16:0]   angle_base;
    logic [3:0][16:0]   inverse_base;
    logic [3:0][20:0]   inverse_ahead;
  } mode_rom_t;

  function automatic mode_rom_t rom_entry(input int mapped);
    mode_rom_t entry;
    int angle;
    int magnitude;
    int inverse;
    angle     = angle_of(mapped);
    magnitude = (angle < 0) ? -angle : angle;
    inverse   = (magnitude == 0) ? 0 : inverse_of(magnitude);
    entry.horizontal  = (mapped < 34);
    entry.negative    = (angle < 0);
    entry.zero_angle  = (angle == 0);
    entry.angle       = 11'(angle);
    entry.inverse     = 15'(inverse);
    entry.pdpc_offset = (magnitude == 0) ? 4'sd0 : 4'(pdpc_offset_of(magnitude));
    for (int k = 0; k < 4; k++) begin
      if (mapped < 34) begin
        entry.angle_base[k] = 17'((k + 1) * angle);
      end else begin
        entry.angle_base[k] = 17'(angle);
      end
      if (mapped >= 34 || angle < 0) begin
        entry.inverse_base[k] = 17'((k + 1) * inverse + 256);
      end else begin
        entry.inverse_base[k] = 17'(inverse + 256);
      end
      entry.inverse_ahead[k] = 21'((k + 5) * inverse + 256);
    end
    return entry;
  endfunction

  // --------------------------------------------------------------- sizes
  logic [2:0] log2_width;
  logic [2:0] log2_height;
  logic [2:0] ratio;
  logic [6:0] wide_limit;
  logic       wide_right;
  logic       wide_down;

  assign log2_width  = log2w_m2 + 3'd2;
  assign log2_height = log2h_m2 + 3'd2;
  assign ratio       = (log2_width > log2_height) ? log2_width - log2_height : log2_height - log2_width;

  always_comb begin
    case (ratio)
      3'd1:    wide_limit = 7'd6;
      3'd2:    wide_limit = 7'd10;
      3'd3:    wide_limit = 7'd12;
      3'd4:    wide_limit = 7'd14;
      default: wide_limit = 7'd0;
    endcase
  end

  assign wide_right = (log2_width > log2_height) && (mode < 7'd2 + wide_limit);
  assign wide_down  = (log2_height > log2_width) && (mode > 7'd66 - wide_limit);

  // --------------------------------------------------------------- mode table
  // Three tables indexed by the header mode alone, one per wide-angle case,
  // so that the size comparison runs beside the table lookup.
  mode_rom_t rom_plain;
  mode_rom_t rom_right;
  mode_rom_t rom_down;
  mode_rom_t rom;

  always_comb begin
    rom_plain = rom_entry(0);
    rom_right = rom_entry(0);
    rom_down  = rom_entry(0);
    for (int m = 2; m <= 66; m++) begin
      if (mode == 7'(m)) begin
        rom_plain = rom_entry(m);
        rom_right = rom_entry(m + 65);
        rom_down  = rom_entry(m - 67);
      end
    end
  end

  always_comb begin
    if (wide_right) begin
      rom = rom_right;
    end else if (wide_down) begin
      rom = rom_down;
    end else begin
      rom = rom_plain;
    end
  end

  // --------------------------------------------------------------- kind
  logic [1:0] kind;

  always_comb begin
    if (mode == 7'd0) begin
      kind = KIND_PLANAR;
    end else if (mode == 7'd1) begin
      kind = KIND_DC;
    end else if (mode >= 7'd81) begin
      kind = KIND_CCLM;
    end else begin
      kind = KIND_ANGULAR;
    end
  end

  // --------------------------------------------------------------- PDPC scale
  logic              angular;
  logic [2:0]        log2_side;
  logic signed [4:0] angular_scale;
  logic [2:0]        plain_scale;

  assign angular       = (kind == KIND_ANGULAR);
  assign log2_side     = (angular && rom.horizontal) ? log2_width : log2_height;
  assign angular_scale = $signed({2'b00, log2_side}) - 5'(rom.pdpc_offset);
  assign plain_scale   = 3'((4'(log2_width) + 4'(log2_height) - 4'd2) >> 2);

  always_comb begin
    setup             = '0;
    setup.kind        = kind;
    setup.log2_width  = log2_width;
    setup.log2_height = log2_height;
    setup.log2_main   = log2_width;
    setup.log2_side   = log2_height;
    if (angular) begin
      setup.horizontal = rom.horizontal;
      setup.negative   = rom.negative;
      setup.zero_angle = rom.zero_angle;
      setup.angle      = rom.angle;
      setup.inverse    = rom.inverse;
      if (rom.horizontal) begin
        setup.log2_main = log2_height;
        setup.log2_side = log2_width;
      end
      if (rom.zero_angle) begin
        setup.pdpc_a = 1'b1;
        setup.nscale = plain_scale[1:0];
      end else if (!rom.negative && angular_scale >= 0) begin
        setup.pdpc_a = 1'b1;
        setup.nscale = (angular_scale > 2) ? 2'd2 : angular_scale[1:0];
      end
    end else if (kind != KIND_CCLM) begin
      setup.pdpc_a = 1'b1;
      setup.pdpc_b = 1'b1;
      setup.nscale = plain_scale[1:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (angular) begin
        angle_base[k]    = rom.angle_base[k];
        inverse_base[k]  = rom.inverse_base[k];
        inverse_ahead[k] = rom.inverse_ahead[k];
      end else begin
        angle_base[k]    = '0;
        inverse_base[k]  = 17'd256;
        inverse_ahead[k] = 21'd256;
      end
    end
  end

  // --------------------------------------------------------------- CCLM counts
  // W + Min(numTopRight, H) needs no adder: the extra count is a multiple of
  // four no larger than W, which is a power of two.
  logic [7:0] width;
  logic [7:0] height;
  logic [7:0] top_right_used;
  logic [7:0] left_below_used;
  logic [7:0] top_extended;
  logic [7:0] left_extended;
  logic [7:0] count_top;
  logic [7:0] count_left;
  logic       both_sides;

  assign width           = 8'd1 << log2_width;
  assign height          = 8'd1 << log2_height;
  assign top_right_used  = (num_top_right < height) ? num_top_right : height;
  assign left_below_used = (num_left_below < width) ? num_left_below : width;
  assign top_extended    = (top_right_used == width) ? width << 1 : width | top_right_used;
  assign left_extended   = (left_below_used == height) ? height << 1 : height | left_below_used;

  always_comb begin
    count_top  = '0;
    count_left = '0;
    case (mode)
      7'd81: begin
        count_top  = avail_top ? width : 8'd0;
        count_left = avail_left ? height : 8'd0;
      end
      7'd82: begin
        count_left = avail_left ? left_extended : 8'd0;
      end
      7'd83: begin
        count_top = avail_top ? top_extended : 8'd0;
      end
      default: begin
      end
    endcase
  end

  assign both_sides    = (mode == 7'd81) && avail_top && avail_left;
  assign no_neighbours = ((mode == 7'd81) && !avail_top && !avail_left)
                       || ((mode == 7'd82) && !avail_left)
                       || ((mode == 7'd83) && !avail_top);

  // --------------------------------------------------------------- CCLM slots
  // Two picks per side use the four-pick positions of twice the count, so
  // every slot reads position (q >> 1) + pattern * q. Above pairs come first.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      picks[k]         = '0;
      picks[k].pattern = 2'(k);
      if (both_sides) begin
        picks[k].top     = (k < 2);
        picks[k].pair    = 1'b1;
        picks[k].pattern = 2'(k % 2);
        picks[k].q       = (k < 2) ? 6'(count_top >> 1) : 6'(count_left >> 1);
      end else if (mode == 7'd83 || (mode == 7'd81 && avail_top)) begin
        picks[k].top = 1'b1;
        picks[k].q   = 6'(count_top >> 2);
      end else begin
        picks[k].q   = 6'(count_left >> 2);
      end
    end
  end

endmodule
