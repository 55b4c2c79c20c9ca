// ============================================================================
// coef_rx_stream.sv : chroma header stream with registered output
// ============================================================================

module coef_rx_stream
  import ilkley_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  tb_header_t push_header,
  output logic       full,
  output logic       busy,
  output logic       out_valid,
  input  logic       out_ready,
  output tb_header_t out_header
);

  localparam int FIELD_BITS = $bits(tb_header_t) - 12;

  logic                  head_valid;
  logic [FIELD_BITS-1:0] head_fields;
  logic                  load;
  logic [FIELD_BITS-1:0] out_fields;

  // --------------------------------------------------------------- queue
  coef_rx_fifo #(
    .WIDTH (FIELD_BITS),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_header[FIELD_BITS-1:0]),
    .pop        (load),
    .head_valid (head_valid),
    .head_data  (head_fields),
    .empty      (),
    .full       (full),
    .count      ()
  );

  // --------------------------------------------------------------- output register
  assign load = head_valid && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_fields <= head_fields;
    end
  end

  assign out_header = tb_header_t'({12'd0, out_fields});
  assign busy       = head_valid || out_valid;

endmodule
