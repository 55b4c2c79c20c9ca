// ============================================================================
// pred_core_beat.sv : beat counter and per-lane reference indices
// ============================================================================

module pred_core_beat
  import pred_core_pkg::*;
(
  input  logic              clk,
  input  logic              pipe_clk,
  input  logic              rst_n,
  // job start
  input  logic              accept,
  input  setup_t            setup_in,
  input  logic [3:0][16:0]  angle_base_in,
  input  logic [3:0][16:0]  inverse_base_in,
  input  logic              tag_in,
  // flow
  input  logic              advance,
  input  logic              cclm_go,
  input  logic              colum_valid,
  output logic              colum_ready,
  input  logic [39:0]       colum_data,
  output logic              busy,
  output logic              fire,
  // beat register
  output lane_read_t [3:0]  read,
  output lane_beat_t [3:0]  lane,
  output beat_t             beat
);

  // --------------------------------------------------------------- job state
  setup_t           setup;
  logic [3:0][16:0] angle_base;
  logic [3:0][16:0] inverse_base;
  logic             tag;
  logic [3:0]       column;           // beat column, x0 / 4
  logic [5:0]       row;
  logic [3:0][16:0] angle_acc;        // (v + 1) * angle
  logic [3:0][20:0] inverse_acc;      // (u + 1) * invAngle + 256

  logic       cclm;
  logic [3:0] last_column;
  logic [5:0] last_row;
  logic       row_end;
  logic       last;

  assign cclm        = (setup.kind == KIND_CCLM);
  assign last_column = 4'((7'd1 << setup.log2_width) >> 2) - 4'd1;
  assign last_row    = 6'((7'd1 << setup.log2_height) - 7'd1);
  assign row_end     = (column == last_column);
  assign last        = row_end && (row == last_row);

  assign fire        = busy && advance && (!cclm || (cclm_go && colum_valid));
  assign colum_ready = busy && advance && cclm && cclm_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (fire && last) begin
      busy <= 1'b0;
    end
  end

  logic [16:0] angle_step;

  always_ff @(posedge clk) begin
    if (accept) begin
      setup        <= setup_in;
      angle_base   <= angle_base_in;
      inverse_base <= inverse_base_in;
      tag          <= tag_in;
      angle_step   <= setup_in.horizontal ? {{4{setup_in.angle[10]}}, setup_in.angle, 2'b00} : 17'(setup_in.angle);
    end
  end

  // --------------------------------------------------------------- counters
  always_ff @(posedge clk) begin
    if (accept) begin
      column <= '0;
      row    <= '0;
    end else if (fire) begin
      if (row_end) begin
        column <= '0;
        row    <= row + 6'd1;
      end else begin
        column <= column + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------- accumulators
  // A vertical-family job steps the angle once a row and the projection once
  // a beat, a horizontal-family job the other way round.

  // The angle sum is split in two halves with the upper half formed for both
  // carries, which keeps the carry chain of the accumulator loop short.
  function automatic logic [16:0] split_sum(input logic [16:0] value, input logic [16:0] step);
    logic [9:0] low;
    logic [7:0] high_plain;
    logic [7:0] high_carry;
    low        = {1'b0, value[8:0]} + {1'b0, step[8:0]};
    high_plain = value[16:9] + step[16:9];
    high_carry = value[16:9] + step[16:9] + 8'd1;
    return {low[9] ? high_carry : high_plain, low[8:0]};
  endfunction

  logic [3:0][16:0] angle_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      angle_next[k] = split_sum(angle_acc[k], angle_step);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (accept) begin
        angle_acc[k]   <= angle_base_in[k];
        inverse_acc[k] <= 21'(inverse_base_in[k]);
      end else if (fire) begin
        if (!setup.horizontal) begin
          if (row_end) begin
            angle_acc[k]   <= angle_next[k];
            inverse_acc[k] <= 21'(inverse_base[k]);
          end else begin
            inverse_acc[k] <= inverse_acc[k] + {4'd0, setup.inverse, 2'b00};
          end
        end else begin
          if (row_end) begin
            angle_acc[k]   <= angle_base[k];
            inverse_acc[k] <= inverse_acc[k] + 21'(setup.inverse);
          end else begin
            angle_acc[k]   <= angle_next[k];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------- lane indices
  lane_read_t [3:0] read_next;
  lane_beat_t [3:0] lane_next;
  beat_t            beat_next;

  function automatic logic [2:0] weight_shift(input logic [5:0] position, input logic [1:0] nscale);
    logic [6:0] scaled;
    scaled = {position, 1'b0} >> nscale;
    return (scaled > 7'd6) ? 3'd6 : scaled[2:0];
  endfunction

  always_comb begin
    logic [6:0] half_main;
    half_main = 7'd1 << (setup.log2_main - 3'd1);

    for (int k = 0; k < 4; k++) begin
      logic [5:0]         x;
      logic signed [11:0] base_main;
      logic [7:0]         base_side;
      logic signed [11:0] main_index;
      logic [8:0]         ext_index;
      logic [12:0]        side_index;

      x = {column, 2'(k)};

      if (setup.horizontal) begin
        base_main = 12'(row) + 12'sd1;
        base_side = 8'(x) + 8'd1;
      end else begin
        base_main = 12'(x) + 12'sd1;
        base_side = 8'(row) + 8'd1;
      end

      // reference pair: M[a] and M[a + 1], negative a in the extension
      main_index = base_main + 12'(angle_acc[k][16:5]);
      ext_index  = (9'd1 << setup.log2_main) - 9'(main_index);
      if (main_index >= 0) begin
        read_next[k].even_index = (main_index >= 12'sd128) ? 7'd64 : 7'((main_index + 12'sd1) >>> 1);
        read_next[k].odd_index  = (main_index >= 12'sd127) ? 6'd63 : 6'(main_index >>> 1);
      end else if (main_index == -12'sd1) begin
        read_next[k].even_index = 7'd0;
        read_next[k].odd_index  = 6'(half_main);
      end else begin
        read_next[k].even_index = 7'(ext_index >> 1);
        read_next[k].odd_index  = 6'((ext_index - 9'd1) >> 1);
      end
      read_next[k].first_odd = main_index[0];

      // side sample S[u + projection], projection 0 unless filtered
      // a negative angle reads no side sample and leaves the side port to the extension
      side_index = 13'(base_side) + 13'(inverse_acc[k][20:9]);
      if (setup.negative) begin
        read_next[k].side_index = '0;
      end else begin
        read_next[k].side_index = (side_index > 13'd128) ? 7'd127 : 7'(side_index - 13'd1);
      end

      lane_next[k].fraction = angle_acc[k][4:0];
      lane_next[k].shift_a  = weight_shift(setup.horizontal ? row : x, setup.nscale);
      lane_next[k].x1       = 7'(x) + 7'd1;
      lane_next[k].luma     = colum_data[10 * k +: 10];
    end

    beat_next.kind       = setup.kind;
    beat_next.zero_angle = setup.zero_angle;
    beat_next.pdpc_a     = setup.pdpc_a;
    beat_next.pdpc_b     = setup.pdpc_b;
    beat_next.shift_b    = weight_shift(row, setup.nscale);
    beat_next.y1         = 7'(row) + 7'd1;
    beat_next.tag        = tag;
    beat_next.last       = last;
  end

  // --------------------------------------------------------------- beat register
  // The read indices are zero without a beat, because the core ORs them with
  // the CCLM picks and the extension.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n || !fire) begin
      read <= '0;
    end else begin
      read <= read_next;
    end
    lane <= lane_next;
    beat <= beat_next;
  end

endmodule
