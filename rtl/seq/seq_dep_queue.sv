// ============================================================================
// seq_dep_queue.sv : wait counts of one chroma loop's jobs
// ============================================================================

module seq_dep_queue #(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [COUNT_BITS-1:0] count,
  input  logic                  push,
  input  logic                  pop,
  input  logic [COUNT_BITS-1:0] luma_wait_in,
  input  logic [COUNT_BITS-1:0] other_wait_in,
  input  logic                  luma_pop,
  input  logic                  other_pop,
  output logic                  head_luma_clear,
  output logic                  head_other_clear
);

  // Entry 0 is the head. Each entry counts the grants of the luma loop and
  // of the other chroma loop that must still happen before it may be granted.
  // The three pops come from this cycle's grant and are mutually exclusive,
  // so they only select among values prepared from registers.
  logic [COUNT_BITS-1:0] luma_wait  [DEPTH];
  logic [COUNT_BITS-1:0] other_wait [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  store_keep;
    logic [COUNT_BITS-1:0] luma_keep;
    logic [COUNT_BITS-1:0] other_keep;
    logic [COUNT_BITS-1:0] luma_shift;
    logic [COUNT_BITS-1:0] other_shift;
    logic [COUNT_BITS-1:0] luma_down;
    logic [COUNT_BITS-1:0] other_down;

    // --------------------------------------------------------------- candidates
    assign store_keep = push && (count == COUNT_BITS'(i));

    assign luma_keep  = store_keep ? luma_wait_in : luma_wait[i];
    assign other_keep = store_keep ? other_wait_in : other_wait[i];

    if (i == DEPTH - 1) begin : g_last
      assign luma_shift  = '0;
      assign other_shift = '0;
    end else begin : g_inner
      logic store_shift;
      assign store_shift = push && (count == COUNT_BITS'(i + 1));
      assign luma_shift  = store_shift ? luma_wait_in : luma_wait[i+1];
      assign other_shift = store_shift ? other_wait_in : other_wait[i+1];
    end

    assign luma_down  = (luma_keep != '0) ? luma_keep - 1'b1 : '0;
    assign other_down = (other_keep != '0) ? other_keep - 1'b1 : '0;

    // --------------------------------------------------------------- grant select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        luma_wait[i]  <= '0;
        other_wait[i] <= '0;
      end else if (pop) begin
        luma_wait[i]  <= luma_shift;
        other_wait[i] <= other_shift;
      end else begin
        luma_wait[i]  <= luma_pop ? luma_down : luma_keep;
        other_wait[i] <= other_pop ? other_down : other_keep;
      end
    end
  end

  assign head_luma_clear  = (luma_wait[0] == '0);
  assign head_other_clear = (other_wait[0] == '0);

endmodule
