// ============================================================================
// seq_luma_route.sv : returned luma beats to their destinations
// ============================================================================

module seq_luma_route
  import seq_luma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // returned luma
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [39:0] beat_data,
  input  logic        route_valid,
  output logic        route_ready,
  input  route_t      route,
  // neighbour registers, owned by one announcement at a time
  input  logic        collecting,
  input  logic [1:0]  collecting_serial,
  output logic        neighbour_write,
  output logic        neighbour_left,
  output logic [4:0]  neighbour_group,
  output logic        top_received,
  output logic        left_received,
  // co-located luma
  output logic        colocated_valid,
  input  logic        colocated_ready,
  // line memory, unit bottom rows
  output logic        row_write_valid,
  input  logic        row_write_ready,
  output logic [8:0]  row_write_word,
  output logic [79:0] row_write_data,
  output logic        row_done,
  output logic        busy
);

  logic [9:0]  beat_count;
  logic [39:0] low_half;
  logic        last;
  logic        neighbour;
  logic        owner;
  logic        move;

  assign last      = (beat_count == route.last_beat);
  assign neighbour = (route.kind == ROUTE_TOP) || (route.kind == ROUTE_LEFT);
  assign owner     = collecting && (route.serial == collecting_serial);

  // --------------------------------------------------------------- beat routing
  always_comb begin
    move            = 1'b0;
    colocated_valid = 1'b0;
    row_write_valid = 1'b0;
    if (beat_valid && route_valid) begin
      case (route.kind)
        ROUTE_COLOCATED: begin
          colocated_valid = 1'b1;
          move            = colocated_ready;
        end
        ROUTE_ROW: begin
          if (!beat_count[0]) begin
            move = 1'b1;
          end else begin
            row_write_valid = 1'b1;
            move            = row_write_ready;
          end
        end
        default: begin
          move = owner;
        end
      endcase
    end
  end

  assign beat_ready      = move;
  assign route_ready     = move && last;
  assign neighbour_write = move && neighbour;
  assign neighbour_left  = (route.kind == ROUTE_LEFT);
  assign neighbour_group = beat_count[4:0];
  assign top_received    = move && last && (route.kind == ROUTE_TOP);
  assign left_received   = move && last && (route.kind == ROUTE_LEFT);

  assign row_write_word = route.word + 9'(beat_count >> 1);
  assign row_write_data = {beat_data, low_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (move) begin
      beat_count <= last ? '0 : beat_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (move && route.kind == ROUTE_ROW && !beat_count[0]) begin
      low_half <= beat_data;
    end
  end

  // --------------------------------------------------------------- bottom row written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= move && last && (route.kind == ROUTE_ROW);
    end
  end

  assign busy = route_valid | row_done;

endmodule
