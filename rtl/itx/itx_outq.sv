// ============================================================================
// itx_outq.sv : four-entry residual output queue
// ============================================================================

module itx_outq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        taken
);

  // Entry 0 drives the port directly, and the queue shifts on every beat
  // that moves. The sender keeps credits, so a push always finds room.
  logic [3:0]       valid;
  logic [3:0][63:0] data;
  logic [3:0]       last;
  logic [3:0]       shifted;
  logic [3:0]       load;

  assign taken = valid[0] && out_ready;

  always_comb begin
    shifted = taken ? {1'b0, valid[3:1]} : valid;
    load[0] = push && !shifted[0];
    for (int i = 1; i < 4; i++) begin
      load[i] = push && !shifted[i] && shifted[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'b0000;
    end else begin
      valid <= shifted | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (load[i]) begin
        data[i] <= push_data;
        last[i] <= push_last;
      end else if (taken && i < 3) begin
        data[i] <= data[(i + 1) % 4];
        last[i] <= last[(i + 1) % 4];
      end
    end
  end

  assign out_valid = valid[0] & rst_n;
  assign out_data  = data[0];
  // The last flag carries no reset, so it is qualified to stay known.
  assign out_last  = last[0] & valid[0];

  // ------------------------------------------------------------------ checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !(&shifted));

endmodule
