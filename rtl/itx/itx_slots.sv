// ============================================================================
// itx_slots.sv : ownership of the four transpose slots
// ============================================================================

module itx_slots (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] take,
  input  logic [3:0] written,
  input  logic [3:0] release_slot,
  output logic [3:0] free,
  output logic [3:0] ready,
  output logic       busy
);

  logic [3:0] used;
  logic [3:0] done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 4'b0000;
      done <= 4'b0000;
    end else begin
      used <= (used | take) & ~release_slot;
      done <= (done | written) & ~release_slot & ~take;
    end
  end

  assign free  = ~used;
  assign ready = done;
  assign busy  = |used;

  // ------------------------------------------------------------------ checks
  take_only_free : assert property (@(posedge clk) disable iff (!rst_n)
    (take & used) == 4'b0000);

  release_only_read : assert property (@(posedge clk) disable iff (!rst_n)
    (release_slot & ~done) == 4'b0000);

endmodule
