// ============================================================================
// itx_fifo.sv : small register FIFO
// ============================================================================

module itx_fifo #(
  parameter int WIDTH        = 8,
  parameter int DEPTH        = 4,
  parameter bit FALL_THROUGH = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     tail;
  logic [POINTER_BITS:0]       count;
  logic                        empty;
  logic                        store;
  logic                        take;

  // A fall-through FIFO hands a push straight to an empty output, and such a
  // beat is never stored when it is taken in the same cycle.
  assign empty = (count == '0);
  assign store = push && !(FALL_THROUGH && empty && pop);
  assign take  = pop && !(FALL_THROUGH && empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (store) begin
        tail <= tail + 1'b1;
      end
      if (take) begin
        head <= head + 1'b1;
      end
      count <= count + store - take;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry[tail] <= push_data;
    end
  end

  assign space = (count != DEPTH[POINTER_BITS:0]);
  assign valid = !empty || (FALL_THROUGH && push);
  assign data  = (FALL_THROUGH && empty) ? push_data : entry[head];
  assign busy  = !empty;

  // ------------------------------------------------------------------ checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> space);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> valid);

endmodule
