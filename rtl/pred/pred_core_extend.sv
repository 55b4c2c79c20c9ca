// ============================================================================
// pred_core_extend.sv : main reference extension for negative angles
// ============================================================================

// Entry ref[-m] of the standard's extended main array is stored at
// M[nMain + m], above the part of M that a negative angle never reads. Four
// entries are built a cycle, which stays ahead of every beat's reads.
module pred_core_extend
  import pred_core_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept,
  input  setup_t            setup_in,
  input  logic [3:0][16:0]  inverse_base_in,
  output logic              active,
  output logic [3:0][6:0]   side_index,
  output logic              write,
  output logic [4:0]        group
);

  logic [3:0][20:0] projection;       // m * invAngle + 256
  logic [14:0]      inverse;
  logic [3:0]       count;
  logic [4:0]       main_groups;
  logic [6:0]       side_length;
  logic             last;

  assign last  = ({1'b0, count, 2'b00} + 7'd4) >= side_length;
  assign write = active;
  assign group = main_groups + 5'(count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= (setup_in.kind == KIND_ANGULAR) && setup_in.negative;
    end else if (active && last) begin
      active <= 1'b0;
    end
  end

  // S[Min(projection >> 9, nSide)], registered a cycle ahead of its read
  function automatic logic [6:0] limited(input logic [20:0] value, input logic [6:0] length);
    logic [11:0] position;
    position = value[20:9];
    if (position >= 12'(length)) begin
      return length - 7'd1;
    end
    return 7'(position) - 7'd1;
  endfunction

  logic [3:0][20:0] projection_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      projection_next[k] = projection[k] + {4'd0, inverse, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      inverse     <= setup_in.inverse;
      count       <= '0;
      main_groups <= 5'((7'd1 << setup_in.log2_main) >> 2);
      side_length <= 7'd1 << setup_in.log2_side;
      for (int k = 0; k < 4; k++) begin
        projection[k] <= 21'(inverse_base_in[k]);
        side_index[k] <= limited(21'(inverse_base_in[k]), 7'd1 << setup_in.log2_side);
      end
    end else if (active) begin
      count <= count + 4'd1;
      for (int k = 0; k < 4; k++) begin
        projection[k] <= projection_next[k];
        side_index[k] <= limited(projection_next[k], side_length);
      end
    end
  end

endmodule
