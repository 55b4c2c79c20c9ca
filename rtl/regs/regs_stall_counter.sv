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

  logic        count_q;
  logic        full;
  logic [31:0] next_value;

  // The stall flag comes from across the die, so it is registered here and
  // counted one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 1'b0;
    end else begin
      count_q <= count;
    end
  end

  assign next_value = value + 32'd1;

  // A write in the cycle of a count wins, and the count is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (write) begin
      value <= wdata;
    end else if (count_q & ~full) begin
      value <= next_value;
    end
  end

  // Saturation is known a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (write) begin
      full <= &wdata;
    end else if (count_q & ~full) begin
      full <= &{value[31:1], ~value[0]};
    end
  end

endmodule
