// ============================================================================
// itx_outq.sv : residual output queue
// ============================================================================

module itx_outq #(
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        push_flag,
  input  logic        proceed,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        taken,
  output logic        taken_flag
);

  // Entry 0 drives the port directly, and the queue shifts on every beat
  // that moves. The sender keeps credits, so a push always finds room. In a
  // gated queue a flagged beat waits at the head until proceed is high.
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][63:0] data;
  logic [DEPTH-1:0]       last;
  logic [DEPTH-1:0]       flag;
  logic [DEPTH-1:0]       shifted;
  logic [DEPTH-1:0]       load;
  logic                   head_open;

  assign head_open  = !GATED || !flag[0] || proceed;
  assign taken      = valid[0] && head_open && out_ready;
  assign taken_flag = taken && flag[0];

  always_comb begin
    shifted = taken ? (valid >> 1) : valid;
    load[0] = push && !shifted[0];
    for (int i = 1; i < DEPTH; i++) begin
      load[i] = push && !shifted[i] && shifted[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shifted | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        data[i] <= push_data;
        last[i] <= push_last;
        flag[i] <= push_flag;
      end else if (taken && i < DEPTH - 1) begin
        data[i] <= data[(i + 1) % DEPTH];
        last[i] <= last[(i + 1) % DEPTH];
        flag[i] <= flag[(i + 1) % DEPTH];
      end
    end
  end

  assign out_valid = valid[0] & head_open & rst_n;
  assign out_data  = data[0];
  // The last flag carries no reset, so it is qualified to stay known.
  assign out_last  = last[0] & valid[0];

  // ------------------------------------------------------------------ checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !(&shifted));

endmodule
