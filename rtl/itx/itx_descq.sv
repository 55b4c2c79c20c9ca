// ============================================================================
// itx_descq.sv : TB descriptor queue with a three-entry window
// ============================================================================

module itx_descq
  import itx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            push,
  input  itx_desc_t       push_desc,
  output logic            space,
  input  logic            pop_one,
  input  logic            pop_three,
  output logic [3:0]      count,
  output itx_desc_t [2:0] window
);

  itx_desc_t [7:0] entry;
  logic [2:0]      head;
  logic [2:0]      tail;
  logic [3:0]      pop_count;

  assign pop_count = pop_three ? 4'd3 : (pop_one ? 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      head  <= head + pop_count[2:0];
      count <= count + {3'd0, push} - pop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_desc;
    end
  end

  assign space     = (count != 4'd8);
  assign window[0] = entry[head];
  assign window[1] = entry[head + 3'd1];
  assign window[2] = entry[head + 3'd2];

  // ------------------------------------------------------------------ checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> space);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    pop_count <= count);

endmodule
