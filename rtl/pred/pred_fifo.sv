// ============================================================================
// pred_fifo.sv : small register FIFO with registered head and ready
// ============================================================================

// Entries shift towards the head, so the output comes straight from a
// register and the read side has no multiplexer.

module pred_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             nonempty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] write_slot;
  logic                  push;
  logic                  pop;
  logic                  ready_q;

  assign push       = in_valid & ready_q;
  assign pop        = out_valid & out_ready;
  assign write_slot = pop ? count - 1'b1 : count;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      ready_q <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      count   <= count_next;
      ready_q <= (count_next < COUNT_BITS'(DEPTH));
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_slot == COUNT_BITS'(i))) begin
          entry[i] <= in_data;
        end else if (pop && (i < DEPTH - 1)) begin
          entry[i] <= entry[i + 1];
        end
      end
    end
  end

  assign in_ready  = ready_q & rst_n;
  assign out_valid = (count != '0);
  assign out_data  = entry[0];
  assign nonempty  = (count != '0);

endmodule
