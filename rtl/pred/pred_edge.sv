// ============================================================================
// pred_edge.sv : left column and corner registers of one plane
// ============================================================================

// The left column holds the latest sample of each of 128 rows and the corner
// store the latest sample of each diagonal through a corner position, taken
// modulo 256 samples. Every entry has its own clock gate, so that all entries
// share one write bus and none needs a hold multiplexer.

module pred_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reconstructed samples of the plane
  input  logic        rw_valid,
  input  logic [11:0] rw_x,
  input  logic [11:0] rw_y,
  input  logic [39:0] rw_data,
  input  logic        rw_right,

  // corner taken from the line memory for the next CTU-top TB
  input  logic        capture_valid,
  input  logic [5:0]  capture_index,
  input  logic [9:0]  capture_data,

  // left column copy, two 4-row groups
  input  logic [4:0]  copy_group,
  output logic [39:0] copy_data0,
  output logic [39:0] copy_data1,

  // corner read
  input  logic [5:0]  corner_index,
  output logic [9:0]  corner_data
);

  logic [9:0] row_latest [128];
  logic [9:0] diagonal   [64];

  logic       row_write;
  logic       diagonal_write;
  logic [5:0] diagonal_index;
  logic [9:0] diagonal_data;

  // write buses
  assign row_write = rw_valid & rw_right;

  // A capture comes with a hand-off, when the plane reconstructs nothing.
  assign diagonal_write = capture_valid | (rw_valid & (rw_y[1:0] == 2'd3));
  assign diagonal_index = capture_valid ? capture_index : (rw_x[7:2] - rw_y[7:2]);
  assign diagonal_data  = capture_valid ? capture_data : rw_data[39:30];

  // left column
  for (genvar r = 0; r < 128; r++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((row_write & (rw_y[6:0] == 7'(r))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [9:0] value;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= rw_data[39:30];
      end
    end

    assign row_latest[r] = value;
  end

  // corner store
  for (genvar d = 0; d < 64; d++) begin : g_diagonal
    logic diagonal_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((diagonal_write & (diagonal_index == 6'(d))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (diagonal_clk)
    );

    logic [9:0] value;

    always_ff @(posedge diagonal_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= diagonal_data;
      end
    end

    assign diagonal[d] = value;
  end

  // reads
  for (genvar i = 0; i < 4; i++) begin : g_copy
    assign copy_data0[10*i +: 10] = row_latest[{copy_group, 2'(i)}];
    assign copy_data1[10*i +: 10] = row_latest[{copy_group + 5'd1, 2'(i)}];
  end

  assign corner_data = diagonal[corner_index];

  // checks
  property p_row_written;
    @(posedge clk) disable iff (!rst_n)
      row_write |=> (row_latest[$past(rw_y[6:0])] == $past(rw_data[39:30]));
  endproperty

  a_row_written : assert property (p_row_written);

  always_comb begin
    if (rst_n && capture_valid) begin
      assert (!(rw_valid && (rw_y[1:0] == 2'd3)));
    end
  end

endmodule
