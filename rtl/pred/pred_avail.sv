// ============================================================================
// pred_avail.sv : neighbour availability of each chroma TB
// ============================================================================

// Every picture row is reconstructed left to right and every column top to
// bottom, so the reconstructed part of a CTU is a staircase. It is kept as the
// number of reconstructed 4-sample columns of each 4-row band of the CTU.
// The first stage works on the header alone and the second reads and updates
// the staircase, so one TB can enter every cycle.

module pred_avail
  import ilkley_pkg::*;
  import pred_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] pic_width,
  input  logic [12:0] pic_height,
  input  logic        ctu_128,
  input  logic        in_valid,
  output logic        in_ready,
  input  tb_header_t  in_header,
  output logic        out_valid,
  input  logic        out_ready,
  output tb_desc_t    out_desc,
  output logic        busy
);

  // ------------------------------------------------------------------------
  // Stage 1: geometry
  // ------------------------------------------------------------------------

  logic [11:0] x;
  logic [11:0] y;
  logic [7:0]  width;
  logic [7:0]  height;
  logic [11:0] ctu_x;
  logic [11:0] ctu_y;
  logic [6:0]  x_in_ctu;
  logic [6:0]  y_in_ctu;
  logic [8:0]  ctu_size;
  logic [12:0] right_start;
  logic [12:0] below_start;
  logic [12:0] ctu_bottom;
  logic [12:0] left_limit;
  logic [7:0]  below_in_ctu;
  logic [5:0]  band_first;
  logic [6:0]  band_end;
  logic [31:0] below_bands;
  logic [31:0] own_bands;
  logic [4:0]  tb_band_first;
  logic [5:0]  tb_band_end;
  logic [12:0] unit_right;
  logic [12:0] unit_bottom;
  logic [12:0] unit_x_end;
  logic [12:0] unit_y_end;

  assign x      = in_header.x;
  assign y      = in_header.y;
  assign width  = 8'd4 << in_header.log2w_m2;
  assign height = 8'd4 << in_header.log2h_m2;

  // CTU position
  assign ctu_x    = ctu_128 ? {x[11:7], 7'd0} : {x[11:6], 6'd0};
  assign ctu_y    = ctu_128 ? {y[11:7], 7'd0} : {y[11:6], 6'd0};
  assign x_in_ctu = ctu_128 ? x[6:0] : {1'b0, x[5:0]};
  assign y_in_ctu = ctu_128 ? y[6:0] : {1'b0, y[5:0]};
  assign ctu_size = ctu_128 ? 9'd128 : 9'd64;

  // bands below the TB and bands of the TB
  assign right_start   = {1'b0, x} + {5'd0, width};
  assign below_start   = {1'b0, y} + {5'd0, height};
  assign ctu_bottom    = {1'b0, ctu_y} + {4'd0, ctu_size};
  assign left_limit    = (ctu_bottom < pic_height) ? ctu_bottom : pic_height;
  assign below_in_ctu  = {1'b0, y_in_ctu} + {1'b0, height[6:0]};
  assign band_first    = below_in_ctu[7:2];
  assign band_end      = {1'b0, band_first} + {1'b0, height[7:2]};
  assign tb_band_first = y_in_ctu[6:2];
  assign tb_band_end   = {1'b0, tb_band_first} + {1'b0, height[6:2]};

  for (genvar b = 0; b < 32; b++) begin : g_bands
    assign below_bands[b] = (6'(b) >= band_first) & (7'(b) < band_end) & (9'(b) < (ctu_size >> 2));
    assign own_bands[b]   = (5'(b) >= tb_band_first) & (6'(b) < tb_band_end);
  end

  // unit end
  assign unit_x_end  = {1'b0, x[11:6], 6'd0} + 13'd64;
  assign unit_y_end  = {1'b0, y[11:6], 6'd0} + 13'd64;
  assign unit_right  = (unit_x_end < pic_width) ? unit_x_end : pic_width;
  assign unit_bottom = (unit_y_end < pic_height) ? unit_y_end : pic_height;

  // stage 1 registers
  logic        stage_valid;
  logic        stage_take;
  tb_header_t  stage_header;
  logic [7:0]  stage_width;
  logic [7:0]  stage_height;
  logic [11:0] stage_ctu_x;
  logic [6:0]  stage_x_in_ctu;
  logic [6:0]  stage_y_in_ctu;
  logic        stage_first_in_ctu;
  logic [12:0] stage_right_start;
  logic signed [14:0] stage_picture_room;
  logic signed [14:0] stage_below_room;
  logic [31:0] stage_below_bands;
  logic [31:0] stage_own_bands;
  logic        stage_unit_last;

  assign in_ready   = ~stage_valid | stage_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid        <= 1'b0;
      stage_header       <= '0;
      stage_width        <= '0;
      stage_height       <= '0;
      stage_ctu_x        <= '0;
      stage_x_in_ctu     <= '0;
      stage_y_in_ctu     <= '0;
      stage_first_in_ctu <= 1'b0;
      stage_right_start  <= '0;
      stage_picture_room <= '0;
      stage_below_room   <= '0;
      stage_below_bands  <= '0;
      stage_own_bands    <= '0;
      stage_unit_last    <= 1'b0;
    end else if (in_ready) begin
      stage_valid        <= in_valid;
      stage_header       <= in_header;
      stage_width        <= width;
      stage_height       <= height;
      stage_ctu_x        <= ctu_x;
      stage_x_in_ctu     <= x_in_ctu;
      stage_y_in_ctu     <= y_in_ctu;
      stage_first_in_ctu <= (x_in_ctu == '0) && (y_in_ctu == '0);
      stage_right_start  <= right_start;
      stage_picture_room <= $signed({2'b00, pic_width}) - $signed({2'b00, right_start});
      stage_below_room   <= $signed({2'b00, left_limit}) - $signed({2'b00, below_start});
      stage_below_bands  <= below_bands;
      stage_own_bands    <= own_bands;
      stage_unit_last    <= (right_start == unit_right) && (below_start == unit_bottom);
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: staircase
  // ------------------------------------------------------------------------

  logic [5:0] frontier      [32];
  logic [5:0] frontier_used [32];

  for (genvar b = 0; b < 32; b++) begin : g_used
    assign frontier_used[b] = stage_first_in_ctu ? 6'd0 : frontier[b];
  end

  // above right
  logic [4:0]         above_band;
  logic [12:0]        above_reach;
  logic signed [14:0] right_room;
  logic [6:0]         top_right;

  assign above_band  = stage_y_in_ctu[6:2] - 5'd1;
  assign above_reach = {1'b0, stage_ctu_x} + {5'd0, frontier_used[above_band], 2'b00};
  assign right_room  = (stage_y_in_ctu == '0) ? stage_picture_room
                                              : $signed({2'b00, above_reach}) - $signed({2'b00, stage_right_start});

  always_comb begin
    if (stage_header.y == '0) begin
      top_right = '0;
    end else if (right_room <= 0) begin
      top_right = '0;
    end else if (right_room >= $signed({7'd0, stage_width})) begin
      top_right = stage_width[6:0];
    end else begin
      top_right = right_room[6:0];
    end
  end

  // below left
  logic [31:0] band_ok;
  logic [5:0]  band_count;
  logic [6:0]  left_below;

  for (genvar b = 0; b < 32; b++) begin : g_band
    assign band_ok[b] = stage_below_bands[b] & (frontier_used[b] >= {1'b0, stage_x_in_ctu[6:2]});
  end

  always_comb begin
    band_count = '0;
    for (int b = 0; b < 32; b++) begin
      band_count = band_count + {5'd0, band_ok[b]};
    end
  end

  always_comb begin
    if (stage_header.x == '0) begin
      left_below = '0;
    end else if (stage_x_in_ctu == '0) begin
      if (stage_below_room <= 0) begin
        left_below = '0;
      end else if (stage_below_room >= $signed({7'd0, stage_height})) begin
        left_below = stage_height[6:0];
      end else begin
        left_below = stage_below_room[6:0];
      end
    end else begin
      left_below = {band_count[4:0], 2'b00};
    end
  end

  // descriptor
  always_comb begin
    out_desc                = '0;
    out_desc.header         = stage_header;
    out_desc.avail_left     = (stage_header.x != '0);
    out_desc.avail_top      = (stage_header.y != '0);
    out_desc.num_top_right  = top_right;
    out_desc.num_left_below = left_below;
    out_desc.has_residual   = stage_header.coded | (stage_header.joint_mode != 2'd0) | stage_header.act;
    out_desc.is_cclm        = (stage_header.mode == MODE_LM) | (stage_header.mode == MODE_LM_L)
                            | (stage_header.mode == MODE_LM_T);
    out_desc.unit_last      = stage_unit_last;
    out_desc.ctu_top        = (stage_y_in_ctu == '0) & (stage_header.y != '0);
  end

  assign out_valid  = stage_valid;
  assign stage_take = stage_valid & out_ready;
  assign busy       = stage_valid;

  // staircase update
  logic [5:0] new_frontier;

  assign new_frontier = 6'(({1'b0, stage_x_in_ctu} + stage_width) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 32; b++) begin
        frontier[b] <= '0;
      end
    end else if (stage_take) begin
      for (int b = 0; b < 32; b++) begin
        if (stage_own_bands[b]) begin
          frontier[b] <= new_frontier;
        end else begin
          frontier[b] <= frontier_used[b];
        end
      end
    end
  end

endmodule
