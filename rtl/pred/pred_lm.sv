// ============================================================================
// pred_lm.sv : line memory reads and bottom row write-back
// ============================================================================

module pred_lm (
  input  logic        clk,
  input  logic        rst_n,

  // line memory plane port
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [8:0]  rd_word,
  input  logic        rd_data_valid,
  input  logic [79:0] rd_data,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [8:0]  wr_word,
  output logic [79:0] wr_data,

  // above row reads for a reference set
  input  logic        setup_valid,
  output logic        setup_ready,
  input  logic [8:0]  setup_word,
  input  logic        setup_set,

  // read data towards the sets
  output logic        return_valid,
  output logic        return_set,
  output logic [8:0]  return_word,
  output logic [79:0] return_data,
  output logic        return_done,

  // accepted writes, seen by the sets
  output logic        snoop_valid,
  output logic [8:0]  snoop_word,
  output logic [79:0] snoop_data,

  // write-back of the TB handed to prediction
  input  logic        wb_start,
  input  logic [11:0] wb_x,
  input  logic [2:0]  wb_log2w_m2,
  input  logic        rw_valid,
  input  logic [11:0] rw_x,
  input  logic [39:0] rw_data,
  input  logic        rw_bottom,
  output logic        wb_idle
);

  localparam logic [1:0] KIND_SETUP = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_LAST  = 2'd2;

  // ------------------------------------------------------------------------
  // Write-back state
  // ------------------------------------------------------------------------

  logic        wb_active;
  logic [11:0] wb_left;
  logic [12:0] wb_right;
  logic        read_first_pending;
  logic        read_last_pending;
  logic [39:0] old_low;
  logic [39:0] old_high;
  logic        old_low_valid;
  logic        old_high_valid;
  logic [39:0] pending_low;
  logic        write_valid_q;
  logic [8:0]  write_word_q;
  logic [79:0] write_data_q;

  // ------------------------------------------------------------------------
  // Read requests, the partial words of the write-back first
  // ------------------------------------------------------------------------

  logic       read_accept;
  logic [1:0] read_kind;

  always_comb begin
    if (read_first_pending) begin
      rd_word   = wb_left[11:3];
      read_kind = KIND_FIRST;
    end else if (read_last_pending) begin
      rd_word   = wb_right[11:3];
      read_kind = KIND_LAST;
    end else begin
      rd_word   = setup_word;
      read_kind = KIND_SETUP;
    end
  end

  assign rd_valid    = read_first_pending | read_last_pending | setup_valid;
  assign read_accept = rd_valid & rd_ready;
  assign setup_ready = rd_ready & ~read_first_pending & ~read_last_pending;

  // ------------------------------------------------------------------------
  // Reads in flight
  // ------------------------------------------------------------------------

  // A read whose word is written while it is in flight returns old data, so
  // it is dropped. The write itself updates the sets.
  logic       stage1_valid;
  logic [1:0] stage1_kind;
  logic       stage1_set;
  logic [8:0] stage1_word;
  logic       stage2_valid;
  logic [1:0] stage2_kind;
  logic       stage2_set;
  logic [8:0] stage2_word;
  logic       stage2_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind  <= '0;
      stage1_set   <= 1'b0;
      stage1_word  <= '0;
      stage2_valid <= 1'b0;
      stage2_kind  <= '0;
      stage2_set   <= 1'b0;
      stage2_word  <= '0;
      stage2_stale <= 1'b0;
    end else begin
      stage1_valid <= read_accept;
      stage1_kind  <= read_kind;
      stage1_set   <= setup_set;
      stage1_word  <= rd_word;
      stage2_valid <= stage1_valid;
      stage2_kind  <= stage1_kind;
      stage2_set   <= stage1_set;
      stage2_word  <= stage1_word;
      stage2_stale <= snoop_valid & (snoop_word == stage1_word);
    end
  end

  assign return_done  = stage2_valid & (stage2_kind == KIND_SETUP);
  assign return_valid = return_done & ~stage2_stale;
  assign return_set   = stage2_set;
  assign return_word  = stage2_word;
  assign return_data  = rd_data;

  // ------------------------------------------------------------------------
  // Bottom row assembly
  // ------------------------------------------------------------------------

  logic        beat;
  logic        beat_high;
  logic        beat_closes;
  logic        beat_writes;
  logic [79:0] beat_word_data;
  logic        old_data_missing;

  assign beat        = rw_valid & rw_bottom;
  assign beat_high   = rw_x[2];
  assign beat_closes = ({1'b0, rw_x} + 13'd4) == wb_right;
  assign beat_writes = beat & (beat_high | beat_closes);

  always_comb begin
    old_data_missing = 1'b0;
    if (beat_high) begin
      if (rw_x == wb_left) begin
        beat_word_data   = {rw_data, old_low};
        old_data_missing = ~old_low_valid;
      end else begin
        beat_word_data = {rw_data, pending_low};
      end
    end else begin
      beat_word_data   = {old_high, rw_data};
      old_data_missing = ~old_high_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active          <= 1'b0;
      wb_left            <= '0;
      wb_right           <= '0;
      read_first_pending <= 1'b0;
      read_last_pending  <= 1'b0;
      old_low            <= '0;
      old_high           <= '0;
      old_low_valid      <= 1'b0;
      old_high_valid     <= 1'b0;
      pending_low        <= '0;
      write_valid_q      <= 1'b0;
      write_word_q       <= '0;
      write_data_q       <= '0;
    end else begin

      // start
      if (wb_start) begin
        wb_active          <= 1'b1;
        wb_left            <= wb_x;
        wb_right           <= {1'b0, wb_x} + (13'd4 << wb_log2w_m2);
        read_first_pending <= wb_x[2];
        read_last_pending  <= ((wb_x[2:0] + (3'd4 << wb_log2w_m2)) & 3'd4) != 3'd0;
        old_low_valid      <= 1'b0;
        old_high_valid     <= 1'b0;
      end

      // partial word reads
      if (read_accept && (read_kind == KIND_FIRST)) begin
        read_first_pending <= 1'b0;
      end
      if (read_accept && (read_kind == KIND_LAST)) begin
        read_last_pending <= 1'b0;
      end
      if (stage2_valid && (stage2_kind == KIND_FIRST)) begin
        old_low       <= rd_data[39:0];
        old_low_valid <= 1'b1;
      end
      if (stage2_valid && (stage2_kind == KIND_LAST)) begin
        old_high       <= rd_data[79:40];
        old_high_valid <= 1'b1;
      end

      // bottom row beats
      if (beat && !beat_high && !beat_closes) begin
        pending_low <= rw_data;
      end
      if (beat_writes) begin
        write_valid_q <= 1'b1;
        write_word_q  <= rw_x[11:3];
        write_data_q  <= beat_word_data;
      end else if (wr_ready) begin
        write_valid_q <= 1'b0;
      end
      if (beat && beat_closes) begin
        wb_active <= 1'b0;
      end
    end
  end

  assign wr_valid    = write_valid_q;
  assign wr_word     = write_word_q;
  assign wr_data     = write_data_q;
  assign snoop_valid = write_valid_q & wr_ready;
  assign snoop_word  = write_word_q;
  assign snoop_data  = write_data_q;
  assign wb_idle     = ~wb_active & ~write_valid_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_writes && old_data_missing));
      assert (!(beat_writes && write_valid_q && !wr_ready));
      assert (stage2_valid == rd_data_valid);
    end
  end

endmodule
