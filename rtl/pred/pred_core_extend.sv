// ============================================================================
// pred_core_extend.sv : main reference extension for negative angles
// ============================================================================

// Entry ref[-m] of the standard's extended main array is stored at
// M[nMain + m], above the part of M that a negative angle never reads. Four
// entries are built a cycle, which stays ahead of every beat's reads. The
// side index is zero outside the extension, because the core ORs it into
// the lane read indices.
module pred_core_extend
  import pred_core_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,
  input  setup_t            setup_in,
  input  logic [3:0][16:0]  inverse_base_in,
  input  logic [3:0][20:0]  inverse_ahead_in,
  output logic              active,
  output logic [3:0][6:0]   side_index,
  output logic              write,
  output logic [4:0]        group
);

  logic [3:0][20:0] projection;       // m * invAngle + 256 of the next group
  logic [14:0]      inverse;
  logic [3:0]       count;
  logic [4:0]       main_groups;
  logic [6:0]       side_length;
  logic             last;

  assign last  = ({1'b0, count, 2'b00} + 7'd4) >= side_length;
  assign write = active;
  assign group = main_groups + 5'(count);

  logic start;

  assign start = accept && (setup_in.kind == KIND_ANGULAR) && setup_in.negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= start;
    end else if (active && last) begin
      active <= 1'b0;
    end
  end

  // S[Min(projection >> 9, nSide)]
  function automatic logic [6:0] limited(input logic [20:0] value, input logic [6:0] length);
    logic [11:0] position;
    position = value[20:9];
    if (position >= 12'(length)) begin
      return length - 7'd1;
    end
    return 7'(position) - 7'd1;
  endfunction

  // --------------------------------------------------------------- projections
  // The projection register runs one group ahead of the side index, so the
  // index of the next group is a compare of a register, not of a sum.
  always_ff @(posedge clk) begin
    if (accept) begin
      inverse     <= setup_in.inverse;
      count       <= '0;
      main_groups <= 5'((7'd1 << setup_in.log2_main) >> 2);
      side_length <= 7'd1 << setup_in.log2_side;
      for (int k = 0; k < 4; k++) begin
        projection[k] <= inverse_ahead_in[k];
      end
    end else if (active) begin
      count <= count + 4'd1;
      for (int k = 0; k < 4; k++) begin
        projection[k] <= projection[k] + {4'd0, inverse, 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_index <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (start) begin
          side_index[k] <= limited(21'(inverse_base_in[k]), 7'd1 << setup_in.log2_side);
        end else if (active && !last) begin
          side_index[k] <= limited(projection[k], side_length);
        end else begin
          side_index[k] <= '0;
        end
      end
    end
  end

endmodule
