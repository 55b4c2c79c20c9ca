// ============================================================================
// recon_out.sv : chroma output port registers of one group
// ============================================================================

// The head entry drives the port. The port's ready only steers the two
// entries, so the upstream side sees registered state alone.

module recon_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_space,
  input  logic [39:0] in_data,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic        in_last,
  input  logic        in_unit_last,
  output logic        port_valid,
  input  logic        port_ready,
  output logic [39:0] port_data,
  output logic [11:0] port_x,
  output logic [11:0] port_y,
  output logic        port_last,
  output logic        unit_out
);

  logic        head_valid;
  logic [39:0] head_data;
  logic [11:0] head_x;
  logic [11:0] head_y;
  logic        head_last;
  logic        head_unit_last;
  logic        spare_valid;
  logic [39:0] spare_data;
  logic [11:0] spare_x;
  logic [11:0] spare_y;
  logic        spare_last;
  logic        spare_unit_last;
  logic        move;

  assign move     = head_valid & port_ready;
  assign in_space = ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      head_data       <= '0;
      head_x          <= '0;
      head_y          <= '0;
      head_last       <= 1'b0;
      head_unit_last  <= 1'b0;
      spare_valid     <= 1'b0;
      spare_data      <= '0;
      spare_x         <= '0;
      spare_y         <= '0;
      spare_last      <= 1'b0;
      spare_unit_last <= 1'b0;
    end else begin
      if (move || !head_valid) begin
        if (spare_valid) begin
          head_valid     <= 1'b1;
          head_data      <= spare_data;
          head_x         <= spare_x;
          head_y         <= spare_y;
          head_last      <= spare_last;
          head_unit_last <= spare_unit_last;
          spare_valid    <= 1'b0;
        end else begin
          head_valid     <= in_valid;
          head_data      <= in_data;
          head_x         <= in_x;
          head_y         <= in_y;
          head_last      <= in_last;
          head_unit_last <= in_unit_last;
        end
      end else if (in_valid) begin
        spare_valid     <= 1'b1;
        spare_data      <= in_data;
        spare_x         <= in_x;
        spare_y         <= in_y;
        spare_last      <= in_last;
        spare_unit_last <= in_unit_last;
      end
    end
  end

  assign port_valid = head_valid & rst_n;
  assign port_data  = head_data;
  assign port_x     = head_x;
  assign port_y     = head_y;
  assign port_last  = head_last;
  assign unit_out   = move & head_last & head_unit_last;

  // Upstream writes only while the spare entry is free.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && spare_valid));
    end
  end

endmodule
