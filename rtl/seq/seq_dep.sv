// ============================================================================
// seq_dep.sv : transform eligibility and stall flags per loop
// ============================================================================

module seq_dep
  import ilkley_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       header_pop,
  input  tb_header_t                 header,
  input  logic [2:0]                 header_loop,
  input  logic                       header_cclm,
  input  logic [2:0]                 job_push,
  input  logic [2:0]                 job_pop,
  input  logic [2:0][COUNT_BITS-1:0] job_count,
  input  logic [2:0]                 job_empty,
  input  logic [2:0]                 head_valid,
  input  tb_header_t [2:0]           head,
  input  logic                       group,
  output logic [2:0]                 eligible,
  output logic [2:0]                 stall
);

  // The transform returns residuals in grant order. The chroma loops take
  // their TBs in stream order and share one prediction core, whose CCLM luma
  // requests are answered in order, so chroma jobs are granted in their
  // merged stream order. A chroma job waits for every earlier job of the
  // other chroma loop and for the luma jobs ahead of the latest CCLM TB of its
  // loop (coded or not). A CCLM or joint job waits for every earlier luma job.

  // Counts are prepared from registers and this cycle's grant only selects
  // the value one lower, to keep the grant path short.
  logic header_joint;

  assign header_joint = (header.joint_mode != 2'd0);

  // luma_clear stays a net for the respin's grant change to read
  (* keep *) logic [2:1] luma_clear;
  logic [2:1] other_clear;

  for (genvar c = 1; c < 3; c++) begin : g_chroma
    localparam int O = 3 - c;

    logic                  header_here;
    logic [COUNT_BITS-1:0] barrier;
    logic [COUNT_BITS-1:0] barrier_load;
    logic [COUNT_BITS-1:0] luma_wait_in;
    logic                  luma_clear_in;
    logic                  head_luma_clear;
    logic                  head_other_clear;

    assign header_here = header_pop && header_loop[c];

    // --------------------------------------------------------------- CCLM barrier
    // Luma grants still due before every luma job ahead of this loop's latest
    // CCLM header has been granted.
    assign barrier_load = (header_here && header_cclm) ? job_count[0] : barrier;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        barrier <= '0;
      end else if (job_pop[0] && (barrier_load != '0)) begin
        barrier <= barrier_load - 1'b1;
      end else begin
        barrier <= barrier_load;
      end
    end

    // --------------------------------------------------------------- wait counts of a new job
    // A job that falls through an empty queue is judged on these counts as
    // they stand, without this cycle's grant, to keep the grant out of its
    // own request.
    assign luma_wait_in  = (header_cclm || header_joint) ? job_count[0] : barrier;
    assign luma_clear_in = (header_cclm || header_joint) ? job_empty[0] : (barrier == '0);

    seq_dep_queue #(
      .DEPTH      (DEPTH),
      .COUNT_BITS (COUNT_BITS)
    ) u_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .count            (job_count[c]),
      .push             (job_push[c]),
      .pop              (job_pop[c]),
      .luma_wait_in     (luma_wait_in),
      .other_wait_in    (job_count[O]),
      .luma_pop         (job_pop[0]),
      .other_pop        (job_pop[O]),
      .head_luma_clear  (head_luma_clear),
      .head_other_clear (head_other_clear)
    );

    assign luma_clear[c]  = job_empty[c] ? luma_clear_in : head_luma_clear;
    assign other_clear[c] = job_empty[c] ? job_empty[O] : head_other_clear;
  end

  // --------------------------------------------------------------- eligibility
  // An ACT unit is granted from its luma TB once no earlier chroma job waits,
  // so that its chroma TBs reach the heads of their loops while it streams.
  // Its chroma TBs are never granted alone.
  assign eligible[0] = !head[0].act
                    || ((job_empty[1] || head[1].act) && (job_empty[2] || head[2].act));
  assign eligible[1] = !head[1].act && luma_clear[1] && other_clear[1];
  assign eligible[2] = !head[2].act && luma_clear[2] && other_clear[2];

  // --------------------------------------------------------------- stall flags
  logic [2:0] stall_next;

  assign stall_next[0] = head_valid[0] && !job_pop[0];
  assign stall_next[1] = head_valid[1] && !job_pop[1] && !(group && head[1].act);
  assign stall_next[2] = head_valid[2] && !job_pop[2] && !(group && head[2].act);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 3'b000;
    end else begin
      stall <= stall_next;
    end
  end

  // --------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n) (job_pop & (job_pop - 3'd1)) == 3'd0);

endmodule
