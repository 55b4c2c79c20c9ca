// ============================================================================
// coef_rx_fifo.sv : flop FIFO with fall-through head
// ============================================================================

module coef_rx_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 64,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [PTR_BITS-1:0]   write_ptr;
  logic [DEPTH-1:0]      read_sel;
  logic [WIDTH-1:0]      stored_head;
  logic [WIDTH-1:0]      rows [DEPTH];
  logic                  empty_next;
  logic                  full_next;
  logic [COUNT_BITS-1:0] count_next;

  // --------------------------------------------------------------- occupancy
  // empty and full are kept as flops, since both lie on the grant path, and
  // the pop from the grant only selects among prepared values
  always_comb begin
    case ({push, pop})
      2'b10: begin
        count_next = count + 1'b1;
        empty_next = 1'b0;
        full_next  = (count == COUNT_BITS'(DEPTH - 1));
      end
      2'b01: begin
        count_next = count - 1'b1;
        empty_next = (count == COUNT_BITS'(1));
        full_next  = 1'b0;
      end
      default: begin
        count_next = count;
        empty_next = empty;
        full_next  = full;
      end
    endcase
  end

  // --------------------------------------------------------------- storage
  // A pushed beat is always written, also when it falls through to a pop
  // in the same cycle, so that the row clock enable does not wait for the
  // arbiter's grant.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    coef_rx_fifo_row #(
      .WIDTH (WIDTH)
    ) u_row (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (push && (write_ptr == PTR_BITS'(i))),
      .data_in (push_data),
      .data    (rows[i])
    );
  end

  // --------------------------------------------------------------- head
  // The read side keeps a one-hot pointer, so the head select needs no
  // decoder in front of its wide fan-out.
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_sel[i]) begin
        stored_head = stored_head | rows[i];
      end
    end
  end

  assign head_valid = !empty || push;
  assign head_data  = empty ? push_data : stored_head;

  // --------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
    end
  end

  if (DEPTH == 1) begin : g_single
    assign read_sel = 1'b1;
  end else begin : g_ring
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_sel <= DEPTH'(1);
      end else if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      full  <= 1'b0;
    end else begin
      count <= count_next;
      empty <= empty_next;
      full  <= full_next;
    end
  end

  // --------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
