// ============================================================================
// itx_reorder.sv : row results to raster order, two 16-beat buffers
// ============================================================================

module itx_reorder
  import itx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // row pass results
  input  logic             write_valid,
  input  itx_row_tag_t     write_tag,
  input  logic [3:0][15:0] write_data,

  // head beat
  output logic             head_valid,
  output logic [3:0][15:0] head_data,
  output logic [1:0]       head_role,
  output logic             head_small,
  output logic             head_last,
  input  logic             pop,
  output logic [4:0]       low_read_pointer,
  output logic [4:0]       high_read_pointer,

  output logic             busy
);

  // Pair t of a W-wide row gives columns 2t, 2t+1 (half t%2 of beat t/2) and
  // columns W-2-2t, W-1-2t (the other half of beat W/4-1-t/2). The first
  // half of a row goes to the low buffer and the second half to the high
  // buffer, so each buffer takes one port and needs no source multiplexer.
  // A 4-wide row is one beat in the low buffer. A row owns W/8 consecutive
  // beats of each buffer.
  logic [1:0][15:0][3:0][15:0] beat_data;
  logic [1:0][15:0][1:0]       half_valid;
  logic [1:0][15:0][1:0]       beat_role;
  logic [1:0][15:0]            beat_small;
  logic [1:0][15:0]            beat_last;
  logic [1:0][15:0]            beat_switch;

  // ------------------------------------------------------------------ write addresses
  logic             single;
  logic [2:0]       step;
  logic [2:0]       half_beats_m1;
  logic [1:0][3:0]  write_beat;
  logic [1:0][1:0]  write_half;
  logic [1:0]       write_last;
  logic [1:0]       write_switch;
  logic [1:0][31:0] bus_low;
  logic [1:0][31:0] bus_high;

  assign single           = (write_tag.log2w_m2 == 3'd0);
  assign step             = write_tag.pair[3:1];
  assign half_beats_m1    = 3'((1 << write_tag.log2w_m2) / 2 - 1);
  assign write_beat[0]    = write_tag.base_low + 4'(step);
  assign write_beat[1]    = write_tag.base_high + 4'(half_beats_m1 - step);
  assign write_half[0]    = single ? 2'b11 : (write_tag.pair[0] ? 2'b10 : 2'b01);
  assign write_half[1]    = single ? 2'b00 : (write_tag.pair[0] ? 2'b01 : 2'b10);
  assign write_last[0]    = write_tag.last_row && single;
  assign write_last[1]    = write_tag.last_row && (step == 3'd0);
  assign write_switch[0]  = !single && (step == half_beats_m1);
  assign write_switch[1]  = (step == 3'd0);
  assign bus_low[0]       = {write_data[1], write_data[0]};
  assign bus_high[0]      = single ? {write_data[2], write_data[3]} : {write_data[1], write_data[0]};
  assign bus_low[1]       = {write_data[2], write_data[3]};
  assign bus_high[1]      = {write_data[2], write_data[3]};

  // ------------------------------------------------------------------ storage
  // Each half beat has its own clock gate in place of a hold multiplexer.
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar i = 0; i < 16; i++) begin : g_beat
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic        write;
        logic        half_clk;
        logic [31:0] half_word;

        assign write = write_valid && (write_beat[s] == 4'(i)) && write_half[s][h];

        clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (write | ~rst_n),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always_ff @(posedge half_clk) begin
          half_word <= (h == 0) ? bus_low[s] : bus_high[s];
        end

        assign beat_data[s][i][2 * h]     = half_word[15:0];
        assign beat_data[s][i][2 * h + 1] = half_word[31:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 16; i++) begin
        if (write_valid && write_beat[s] == 4'(i) && write_half[s] != 2'b00) begin
          beat_role[s][i]   <= write_tag.role;
          beat_small[s][i]  <= write_tag.small_tb;
          beat_last[s][i]   <= write_last[s];
          beat_switch[s][i] <= write_switch[s];
        end
      end
    end
  end

  // ------------------------------------------------------------------ read state
  // A one-hot copy of each read pointer selects the head without a decoder.
  logic                  read_high;
  logic [1:0][15:0]      read_select;
  logic [1:0]            side_pop;
  logic [1:0]            side_valid;
  logic [1:0][3:0][15:0] side_data;
  logic [1:0][1:0]       side_role;
  logic [1:0]            side_small;
  logic [1:0]            side_last;
  logic [1:0]            side_switch;
  logic                  head_switch;

  assign side_pop[0] = pop && !read_high;
  assign side_pop[1] = pop && read_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid        <= '0;
      low_read_pointer  <= 5'd0;
      high_read_pointer <= 5'd0;
      read_select       <= {16'd1, 16'd1};
      read_high         <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 16; i++) begin
          if (write_valid && write_beat[s] == 4'(i)) begin
            half_valid[s][i] <= ((side_pop[s] && read_select[s][i]) ? 2'b00 : half_valid[s][i])
                              | write_half[s];
          end else if (side_pop[s] && read_select[s][i]) begin
            half_valid[s][i] <= 2'b00;
          end
        end
        if (side_pop[s]) begin
          read_select[s] <= {read_select[s][14:0], read_select[s][15]};
        end
      end
      if (side_pop[0]) begin
        low_read_pointer <= low_read_pointer + 5'd1;
      end
      if (side_pop[1]) begin
        high_read_pointer <= high_read_pointer + 5'd1;
      end
      if (pop) begin
        read_high <= head_switch ? !read_high : read_high;
      end
    end
  end

  // ------------------------------------------------------------------ head
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_valid[s]  = 1'b0;
      side_data[s]   = '0;
      side_role[s]   = '0;
      side_small[s]  = 1'b0;
      side_last[s]   = 1'b0;
      side_switch[s] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        side_valid[s]  = side_valid[s] | (read_select[s][i] & (&half_valid[s][i]));
        side_data[s]   = side_data[s] | ({64{read_select[s][i]}} & beat_data[s][i]);
        side_role[s]   = side_role[s] | ({2{read_select[s][i]}} & beat_role[s][i]);
        side_small[s]  = side_small[s] | (read_select[s][i] & beat_small[s][i]);
        side_last[s]   = side_last[s] | (read_select[s][i] & beat_last[s][i]);
        side_switch[s] = side_switch[s] | (read_select[s][i] & beat_switch[s][i]);
      end
    end
  end

  assign head_valid  = side_valid[read_high];
  assign head_data   = side_data[read_high];
  assign head_role   = side_role[read_high];
  assign head_small  = side_small[read_high];
  assign head_last   = side_last[read_high];
  assign head_switch = side_switch[read_high];

  assign busy = |half_valid;

  // ------------------------------------------------------------------ checks
  pop_only_complete : assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

endmodule
