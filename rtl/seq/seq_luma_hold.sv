// ============================================================================
// seq_luma_hold.sv : two-entry skid buffer with a registered head
// ============================================================================

module seq_luma_hold #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             push;
  logic             take;

  assign in_ready = ~spare_valid & rst_n;
  assign push     = in_valid & in_ready;
  assign take     = ~head_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      head_valid  <= spare_valid | push;
      spare_valid <= spare_valid & push;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= spare_valid ? spare : in_data;
      if (spare_valid && push) begin
        spare <= in_data;
      end
    end else if (push) begin
      spare <= in_data;
    end
  end

  assign out_valid = head_valid & rst_n;

endmodule
