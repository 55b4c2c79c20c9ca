// ============================================================================
// pred_refset.sv : reference sample set of one TB
// ============================================================================

// The set is kept coherent with the line memory and the left column from the
// moment a TB owns it. Reconstructed samples, line memory writes and read data
// all land here, so the set holds the final samples as soon as the previous
// TB's last sample is written. Each 4-sample group of the above row and each
// left sample has its own clock gate, so every input is a shared bus.

module pred_refset #(
  parameter int GROUPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ownership
  input  logic        assign_valid,
  input  logic [11:0] assign_x,
  input  logic [11:0] assign_y,
  input  logic [2:0]  assign_log2w_m2,
  input  logic [2:0]  assign_log2h_m2,
  input  logic [7:0]  assign_num_top,
  input  logic [7:0]  assign_num_left,
  input  logic        assign_avail_top,
  input  logic        assign_avail_left,

  // reconstructed samples of the plane
  input  logic        rw_valid,
  input  logic [11:0] rw_x,
  input  logic [11:0] rw_y,
  input  logic [39:0] rw_data,
  input  logic        rw_right,

  // line memory writes of the plane
  input  logic        ws_valid,
  input  logic [8:0]  ws_word,
  input  logic [79:0] ws_data,

  // line memory read data for this set
  input  logic        rr_valid,
  input  logic [8:0]  rr_word,
  input  logic [79:0] rr_data,

  // left column copy of an even group and the one after it
  input  logic        cp_valid,
  input  logic [4:0]  cp_group,
  input  logic        cp_two,
  input  logic [39:0] cp_data0,
  input  logic [39:0] cp_data1,

  // substitution
  input  logic        fin_valid,
  input  logic [9:0]  fin_corner,

  output logic [9:0]  ref_top  [4*GROUPS+1],
  output logic [9:0]  ref_left [4*GROUPS+1]
);

  localparam int POSITIONS  = 4 * GROUPS;
  localparam int INDEX_BITS = $clog2(GROUPS);

  logic [11:0] owner_x;
  logic [11:0] owner_y;
  logic [7:0]  owner_width;
  logic [7:0]  owner_height;
  logic [7:0]  owner_num_top;
  logic [7:0]  owner_num_left;
  logic        owner_avail_top;
  logic        owner_avail_left;

  logic [39:0] top_group [GROUPS];
  logic [9:0]  left      [POSITIONS];
  logic [9:0]  corner;
  logic [GROUPS-1:0] recon_written;
  logic [GROUPS-1:0] top_recon_hit;

  // ------------------------------------------------------------------------
  // Above row
  // ------------------------------------------------------------------------

  // reconstructed beat
  logic signed [13:0] top_offset;
  logic               top_row_hit;

  assign top_offset  = $signed({2'b00, rw_x}) - $signed({2'b00, owner_x});
  assign top_row_hit = rw_valid & (({1'b0, rw_y} + 13'd1) == {1'b0, owner_y})
                     & (top_offset >= 0)
                     & (top_offset < $signed({5'd0, owner_width, 1'b0}));

  // Line memory words. When the TB starts in the middle of a word, the word's
  // halves are swapped, so that an even group always takes the low half and
  // an odd group the high half.
  logic signed [9:0] snoop_pair;
  logic signed [9:0] return_pair;
  logic [79:0]       snoop_swapped;
  logic [79:0]       return_swapped;

  assign snoop_pair     = $signed({1'b0, ws_word}) - $signed({1'b0, owner_x[11:3]});
  assign return_pair    = $signed({1'b0, rr_word}) - $signed({1'b0, owner_x[11:3]});
  assign snoop_swapped  = owner_x[2] ? {ws_data[39:0], ws_data[79:40]} : ws_data;
  assign return_swapped = owner_x[2] ? {rr_data[39:0], rr_data[79:40]} : rr_data;

  // substitution of the above row
  logic [9:0] fill_top;
  logic [9:0] first_left;
  logic [9:0] top_fill_value;
  logic [5:0] top_groups_kept;

  assign top_groups_kept = owner_num_top[7:2];
  assign fill_top        = top_group[INDEX_BITS'(top_groups_kept - 6'd1)][39:30];
  assign first_left      = left[0];

  // A missing side takes the first sample of the other side, or 512 when
  // both sides are missing.
  always_comb begin
    if (owner_avail_top) begin
      top_fill_value = fill_top;
    end else if (owner_avail_left) begin
      top_fill_value = first_left;
    end else begin
      top_fill_value = 10'd512;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_top
    localparam int PAIR = g / 2;

    logic        recon_hit;
    logic        snoop_hit;
    logic        return_hit;
    logic        fill_hit;
    logic        write;
    logic [39:0] data;
    logic        group_clk;

    assign recon_hit        = top_row_hit & (top_offset[13:2] == 12'(g));
    assign top_recon_hit[g] = recon_hit;
    if (g % 2 == 0) begin : g_even
      assign snoop_hit  = ws_valid & (snoop_pair == 10'(PAIR));
      assign return_hit = rr_valid & (return_pair == 10'(PAIR)) & ~recon_written[g];
    end else begin : g_odd
      assign snoop_hit  = ws_valid & (snoop_pair == 10'(PAIR) + {9'd0, owner_x[2]});
      assign return_hit = rr_valid & (return_pair == 10'(PAIR) + {9'd0, owner_x[2]}) & ~recon_written[g];
    end
    assign fill_hit = fin_valid & (~owner_avail_top | (6'(g) >= top_groups_kept));
    assign write    = recon_hit | snoop_hit | return_hit | fill_hit;

    always_comb begin
      if (fill_hit) begin
        data = {4{top_fill_value}};
      end else if (recon_hit) begin
        data = rw_data;
      end else if (snoop_hit) begin
        data = (g % 2 == 0) ? snoop_swapped[39:0] : snoop_swapped[79:40];
      end else begin
        data = (g % 2 == 0) ? return_swapped[39:0] : return_swapped[79:40];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [39:0] value;

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= data;
      end
    end

    assign top_group[g] = value;
  end

  // ------------------------------------------------------------------------
  // Left column
  // ------------------------------------------------------------------------

  logic signed [13:0] left_offset;
  logic               left_column_hit;
  logic [9:0]         fill_left;
  logic [9:0]         first_top;
  logic [9:0]         left_fill_value;
  logic [5:0]         left_groups_kept;

  assign left_offset     = $signed({2'b00, rw_y}) - $signed({2'b00, owner_y});
  assign left_column_hit = rw_valid & rw_right & (({1'b0, rw_x} + 13'd4) == {1'b0, owner_x})
                         & (left_offset >= 0)
                         & (left_offset < $signed({5'd0, owner_height, 1'b0}));

  assign left_groups_kept = owner_num_left[7:2];
  assign fill_left        = left[{INDEX_BITS'(left_groups_kept - 6'd1), 2'd3}];
  assign first_top        = top_group[0][9:0];

  always_comb begin
    if (owner_avail_left) begin
      left_fill_value = fill_left;
    end else if (owner_avail_top) begin
      left_fill_value = first_top;
    end else begin
      left_fill_value = 10'd512;
    end
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : g_left
    localparam int GROUP  = p / 4;
    localparam int SAMPLE = p % 4;

    logic       recon_hit;
    logic       copy_hit;
    logic       fill_hit;
    logic [9:0] data;
    logic       position_clk;

    assign recon_hit = left_column_hit & (left_offset[6:0] == 7'(p));
    if (GROUP % 2 == 0) begin : g_even
      assign copy_hit = cp_valid & (cp_group == 5'(GROUP));
    end else begin : g_odd
      assign copy_hit = cp_valid & cp_two & (cp_group == 5'(GROUP - 1));
    end
    assign fill_hit = fin_valid & (~owner_avail_left | (6'(GROUP) >= left_groups_kept));

    always_comb begin
      if (fill_hit) begin
        data = left_fill_value;
      end else if (recon_hit) begin
        data = rw_data[39:30];
      end else if (GROUP % 2 == 0) begin
        data = cp_data0[10*SAMPLE +: 10];
      end else begin
        data = cp_data1[10*SAMPLE +: 10];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (recon_hit | copy_hit | fill_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    logic [9:0] value;

    always_ff @(posedge position_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= data;
      end
    end

    assign left[p] = value;
  end

  // ------------------------------------------------------------------------
  // Corner, owner and flags
  // ------------------------------------------------------------------------

  logic [9:0] corner_final;

  always_comb begin
    if (owner_avail_top && owner_avail_left) begin
      corner_final = fin_corner;
    end else if (owner_avail_left) begin
      corner_final = first_left;
    end else if (owner_avail_top) begin
      corner_final = first_top;
    end else begin
      corner_final = 10'd512;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_x          <= '0;
      owner_y          <= '0;
      owner_width      <= '0;
      owner_height     <= '0;
      owner_num_top    <= '0;
      owner_num_left   <= '0;
      owner_avail_top  <= 1'b0;
      owner_avail_left <= 1'b0;
      corner           <= '0;
      recon_written    <= '0;
    end else begin
      if (assign_valid) begin
        owner_x          <= assign_x;
        owner_y          <= assign_y;
        owner_width      <= 8'd4 << assign_log2w_m2;
        owner_height     <= 8'd4 << assign_log2h_m2;
        owner_num_top    <= assign_num_top;
        owner_num_left   <= assign_num_left;
        owner_avail_top  <= assign_avail_top;
        owner_avail_left <= assign_avail_left;
      end
      if (fin_valid) begin
        corner <= corner_final;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (assign_valid) begin
          recon_written[g] <= 1'b0;
        end else if (top_recon_hit[g]) begin
          recon_written[g] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign ref_top[0]  = corner;
  assign ref_left[0] = corner;

  for (genvar g = 0; g < GROUPS; g++) begin : g_out
    for (genvar i = 0; i < 4; i++) begin : g_sample
      assign ref_top[1 + 4 * g + i]  = top_group[g][10*i +: 10];
      assign ref_left[1 + 4 * g + i] = left[4 * g + i];
    end
  end

endmodule
