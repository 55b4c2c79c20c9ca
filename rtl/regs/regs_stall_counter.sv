// ============================================================================
// regs_stall_counter.sv : saturating stall cycle counter
// ============================================================================

module regs_stall_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic        count,
  output logic [31:0] value
);

  logic full;

  assign full = &value;

  // A write in the cycle of a count wins, and the count is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (write) begin
      value <= wdata;
    end else if (count & ~full) begin
      value <= value + 32'd1;
    end
  end

endmodule
