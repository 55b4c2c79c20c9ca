// ============================================================================
// coef_rx_fifo_row.sv : one FIFO row on its own gated clock
// ============================================================================

module coef_rx_fifo_row #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data
);

  logic row_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // Row data needs no reset value: a row is read only after it is written.
  always_ff @(posedge row_clk) begin
    data <= data_in;
  end

endmodule
