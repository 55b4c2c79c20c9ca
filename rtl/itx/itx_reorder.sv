// ============================================================================
// itx_reorder.sv : row results to raster order, 32 beats
// ============================================================================

module itx_reorder
  import itx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // row pass results
  input  logic             write_valid,
  input  itx_row_tag_t     write_tag,
  input  logic [3:0][15:0] write_data,

  // head beat
  output logic             head_valid,
  output logic [3:0][15:0] head_data,
  output logic [1:0]       head_role,
  output logic             head_last,
  input  logic             pop,
  output logic [5:0]       read_pointer,

  output logic             busy
);

  // Pair t of a W-wide row gives columns 2t, 2t+1 (half t%2 of beat t/2) and
  // columns W-2-2t, W-1-2t (the other half of beat W/4-1-t/2). A row owns
  // W/4 consecutive beats from its base.
  logic [31:0][3:0][15:0] beat_data;
  logic [31:0][1:0]       half_valid;
  logic [31:0][1:0]       beat_role;
  logic [31:0]            beat_last;

  // ------------------------------------------------------------------ write addresses
  logic [4:0] row_beats_m1;
  logic [3:0] step;
  logic [4:0] beat_a;
  logic [4:0] beat_b;
  logic       half_a;
  logic       half_b;
  logic       last_a;
  logic       last_b;

  assign row_beats_m1 = 5'((1 << write_tag.log2w_m2) - 1);
  assign step         = {1'b0, write_tag.pair[3:1]};
  assign beat_a       = write_tag.base + 5'(step);
  assign beat_b       = write_tag.base + row_beats_m1 - 5'(step);
  assign half_a       = write_tag.pair[0];
  assign half_b       = !write_tag.pair[0];
  assign last_a       = write_tag.last_row && (5'(step) == row_beats_m1);
  assign last_b       = write_tag.last_row && (step == 4'd0);

  // ------------------------------------------------------------------ storage
  // A one-hot copy of the read pointer selects the head without a decoder.
  logic [31:0] read_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (write_valid && beat_a == 5'(i)) begin
        beat_data[i][2 * half_a]     <= write_data[0];
        beat_data[i][2 * half_a + 1] <= write_data[1];
        beat_role[i]                 <= write_tag.role;
        beat_last[i]                 <= last_a;
      end
      if (write_valid && beat_b == 5'(i)) begin
        beat_data[i][2 * half_b]     <= write_data[3];
        beat_data[i][2 * half_b + 1] <= write_data[2];
        beat_role[i]                 <= write_tag.role;
        beat_last[i]                 <= last_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid   <= '0;
      read_pointer <= 6'd0;
      read_select  <= 32'd1;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (pop && read_select[i]) begin
          half_valid[i] <= 2'b00;
        end
        if (write_valid && beat_a == 5'(i)) begin
          half_valid[i][half_a] <= 1'b1;
        end
        if (write_valid && beat_b == 5'(i)) begin
          half_valid[i][half_b] <= 1'b1;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
        read_select  <= {read_select[30:0], read_select[31]};
      end
    end
  end

  // ------------------------------------------------------------------ head
  always_comb begin
    head_valid = 1'b0;
    head_data  = '0;
    head_role  = '0;
    head_last  = 1'b0;
    for (int i = 0; i < 32; i++) begin
      head_valid = head_valid | (read_select[i] & (&half_valid[i]));
      head_data  = head_data | ({64{read_select[i]}} & beat_data[i]);
      head_role  = head_role | ({2{read_select[i]}} & beat_role[i]);
      head_last  = head_last | (read_select[i] & beat_last[i]);
    end
  end

  assign busy = |half_valid;

  // ------------------------------------------------------------------ checks
  pop_only_complete : assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

endmodule
