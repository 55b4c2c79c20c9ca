// ============================================================================
// nbr_mem_plane.sv : one plane of the line memory, two banks
// ============================================================================

module nbr_mem_plane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [8:0]  rd_word,
  output logic        rd_data_valid,
  output logic [79:0] rd_data,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [8:0]  wr_word,
  input  logic [79:0] wr_data
);

  logic         write_hit [2];
  logic         read_hit  [2];
  logic         enable    [2];
  logic [7:0]   address   [2];
  logic [127:0] bank_rdata [2];
  logic         read_stage_valid;
  logic         read_stage_bank;
  logic         data_valid_q;
  logic [79:0]  data_q;

  // A read that meets a write on the same bank waits, so the write goes first.
  assign rd_ready = rst_n & ~(wr_valid & (wr_word[0] == rd_word[0]));
  assign wr_ready = rst_n;

  // bank access
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_hit[b] = wr_valid & wr_ready & (wr_word[0] == 1'(b));
    assign read_hit[b]  = rd_valid & rd_ready & (rd_word[0] == 1'(b));
    assign enable[b]    = write_hit[b] | read_hit[b];
    assign address[b]   = write_hit[b] ? wr_word[8:1] : rd_word[8:1];

    sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable[b]),
      .write   (write_hit[b]),
      .addr    (address[b]),
      .wdata   ({48'd0, wr_data}),
      .rdata   (bank_rdata[b])
    );
  end

  // read data register, two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_bank  <= 1'b0;
      data_valid_q     <= 1'b0;
      data_q           <= '0;
    end else begin
      read_stage_valid <= rd_valid & rd_ready;
      read_stage_bank  <= rd_word[0];
      data_valid_q     <= read_stage_valid;
      if (read_stage_valid) begin
        data_q <= bank_rdata[read_stage_bank][79:0];
      end
    end
  end

  assign rd_data_valid = data_valid_q;
  assign rd_data       = data_q;

endmodule
