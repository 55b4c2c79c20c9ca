// ============================================================================
// seq_luma_gather.sv : neighbour set of one CCLM TB at a time
// ============================================================================

module seq_luma_gather
  import seq_luma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // neighbour set to collect
  input  logic        gather_valid,
  output logic        gather_ready,
  input  gather_t     gather,
  // neighbour rows and columns from the luma return
  output logic        collecting,
  input  logic        top_received,
  input  logic        left_received,
  // unit bottom rows written to the line memory
  input  logic        row_done,
  // line memory reads of an above row
  output logic        read_valid,
  input  logic        read_ready,
  output logic [8:0]  read_word,
  input  logic        read_data_valid,
  output logic        low_write,
  output logic [4:0]  low_group,
  output logic        high_write,
  output logic [4:0]  high_group,
  // to the prediction core
  output logic        cclm_valid,
  input  logic        cclm_ready,
  output logic        busy
);

  // --------------------------------------------------------------- rows written
  // The above row is read once every bottom row requested ahead of the TB is
  // in the line memory.
  logic [5:0] rows_written;
  logic [5:0] rows_owed;
  logic       memory_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written <= '0;
    end else if (row_done) begin
      rows_written <= rows_written + 6'd1;
    end
  end

  assign rows_owed    = gather.rows_before - rows_written;
  assign memory_ready = (rows_owed == '0) | rows_owed[5];

  // --------------------------------------------------------------- collection state
  logic       top_have;
  logic       left_have;
  logic       memory_have;
  logic       complete;
  logic       reading;            // words of the above row left to read
  logic       started;
  logic [8:0] next_word;
  logic [8:0] first_word;
  logic [8:0] last_word;
  logic [8:0] word;
  logic       read_taken;
  logic [1:0] pending_valid;
  logic [8:0] pending_word [2];

  assign first_word = 9'(gather.x >> 3);
  assign last_word  = 9'(({1'b0, gather.x} + 13'(gather.count_top) - 13'd1) >> 3);
  assign word       = started ? next_word : first_word;
  assign complete   = gather_valid
                   && (top_have || !gather.top_requested)
                   && (left_have || !gather.left_requested)
                   && (memory_have || !gather.top_from_memory);

  assign collecting   = gather_valid && !complete;
  assign cclm_valid   = complete & rst_n;
  assign gather_ready = complete && cclm_ready;
  assign read_taken   = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_have    <= 1'b0;
      left_have   <= 1'b0;
      memory_have <= 1'b0;
      reading     <= 1'b1;
      started     <= 1'b0;
    end else if (gather_ready) begin
      top_have    <= 1'b0;
      left_have   <= 1'b0;
      memory_have <= 1'b0;
      reading     <= 1'b1;
      started     <= 1'b0;
    end else begin
      if (top_received) begin
        top_have <= 1'b1;
      end
      if (left_received) begin
        left_have <= 1'b1;
      end
      if (gather_valid) begin
        started <= 1'b1;
      end
      if ((!read_valid || read_ready) && reading && gather_valid && gather.top_from_memory && memory_ready
          && word == last_word) begin
        reading <= 1'b0;
      end
      if (!reading && !read_valid && pending_valid == '0 && gather_valid && gather.top_from_memory) begin
        memory_have <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------- line memory reads
  // The read port is a register, loaded with the next word when it is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_valid || read_ready) begin
      read_valid <= reading && gather_valid && gather.top_from_memory && memory_ready && !gather_ready;
    end
  end

  always_ff @(posedge clk) begin
    if ((!read_valid || read_ready) && reading && gather_valid && gather.top_from_memory && memory_ready) begin
      read_word <= word;
      next_word <= word + 9'd1;
    end else if (!started) begin
      next_word <= first_word;
    end
  end

  // Data returns two cycles after a read is accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[0], read_taken};
    end
  end

  always_ff @(posedge clk) begin
    pending_word[0] <= read_word;
    pending_word[1] <= pending_word[0];
  end

  // Word w holds column groups 2w and 2w + 1; the above row starts at group x / 4.
  logic signed [10:0] low_index;
  logic signed [10:0] high_index;

  assign low_index  = $signed({1'b0, pending_word[1], 1'b0}) - $signed({1'b0, gather.x[11:2]});
  assign high_index = low_index + 11'sd1;
  assign low_write  = read_data_valid && pending_valid[1] && low_index >= 0 && low_index < 32;
  assign high_write = read_data_valid && pending_valid[1] && high_index >= 0 && high_index < 32;
  assign low_group  = low_index[4:0];
  assign high_group = high_index[4:0];

  assign busy = gather_valid | read_valid | (pending_valid != '0);

endmodule
