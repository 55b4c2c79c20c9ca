// ============================================================================
// itx_out.sv : residual routing, joint Cb-Cr and output queues
// ============================================================================

module itx_out
  import itx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // reorder head
  input  logic             head_valid,
  input  logic [3:0][15:0] head_data,
  input  logic [1:0]       head_role,
  input  logic             head_last,
  output logic             head_pop,

  // output jobs
  input  logic             job_valid,
  input  itx_job_t         job,
  output logic             job_pop,

  // inverse ACT
  output logic             act_hold,
  output logic             act_middle,
  output logic             act_final,
  output logic             act_last,
  output logic [3:0][15:0] act_data,
  input  logic             act_out_green,
  input  logic             act_out_blue_red,
  input  logic             act_out_last,
  input  logic [3:0][15:0] act_out_g,
  input  logic [3:0][15:0] act_out_b,
  input  logic [3:0][15:0] act_out_r,

  // residual streams
  output logic             luma_valid,
  input  logic             luma_ready,
  output logic [63:0]      luma_data,
  output logic             luma_last,
  output logic             cb_valid,
  input  logic             cb_ready,
  output logic [63:0]      cb_data,
  output logic             cb_last,
  output logic             cr_valid,
  input  logic             cr_ready,
  output logic [63:0]      cr_data,
  output logic             cr_last,

  output logic             busy
);

  // ------------------------------------------------------------------ targets
  logic is_plain;
  logic is_hold;
  logic is_middle;
  logic is_final;
  logic joint_from_cb;
  logic joint_from_cr;
  logic to_luma;
  logic to_cb;
  logic to_cr;

  assign is_plain      = (head_role == ROLE_PLAIN);
  assign is_hold       = (head_role == ROLE_HOLD);
  assign is_middle     = (head_role == ROLE_MIDDLE);
  assign is_final      = (head_role == ROLE_FINAL);
  assign joint_from_cb = (job.comp == 2'd1) && (job.joint_mode == 2'd1 || job.joint_mode == 2'd2);
  assign joint_from_cr = (job.comp == 2'd2) && (job.joint_mode == 2'd3);
  assign to_luma       = is_middle || (is_final && !job.green_sent) || (is_plain && job.comp == 2'd0);
  assign to_cb         = is_final || (is_plain && (job.comp == 2'd1 || joint_from_cr));
  assign to_cr         = is_final || (is_plain && (job.comp == 2'd2 || joint_from_cb));

  // ------------------------------------------------------------------ issue
  // Each queue keeps a credit per free entry. A plain beat reaches its queue
  // one cycle after issue and an ACT beat two cycles after, so a plain beat
  // waits one cycle behind an ACT beat to keep the queue writes apart.
  logic [2:0] luma_credit;
  logic [2:0] cb_credit;
  logic [2:0] cr_credit;
  logic       act_before;
  logic       credits_ok;
  logic       issue;

  assign credits_ok = (!to_luma || luma_credit != 3'd0)
                   && (!to_cb || cb_credit != 3'd0)
                   && (!to_cr || cr_credit != 3'd0);
  assign issue      = head_valid
                   && (is_hold || (job_valid && credits_ok && !(is_plain && act_before)));

  assign head_pop   = issue;
  assign job_pop    = issue && head_last && (is_plain || is_final);
  assign act_hold   = issue && is_hold;
  assign act_middle = issue && is_middle;
  assign act_final  = issue && is_final;
  assign act_last   = head_last;
  assign act_data   = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_before <= 1'b0;
    end else begin
      act_before <= act_middle || act_final;
    end
  end

  // ------------------------------------------------------------------ joint Cb-Cr
  // The residual is already clipped to 16 bits. Its negation can reach 32768,
  // which saturates in mode 2 and is exact after the halving of modes 1 and 3.
  logic [3:0][15:0] cb_value;
  logic [3:0][15:0] cr_value;
  logic [3:0][16:0] widened;
  logic [3:0][16:0] signed_res;
  logic [3:0][15:0] halved;
  logic [3:0][15:0] whole;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      widened[i]    = {head_data[i][15], head_data[i]};
      signed_res[i] = job.joint_sign ? (17'd0 - widened[i]) : widened[i];
      halved[i]     = signed_res[i][16:1];
      whole[i]      = (signed_res[i][16:15] == 2'b01) ? 16'h7fff : signed_res[i][15:0];
      cb_value[i]   = joint_from_cr ? halved[i] : head_data[i];
      cr_value[i]   = joint_from_cb ? ((job.joint_mode == 2'd1) ? halved[i] : whole[i]) : head_data[i];
    end
  end

  // ------------------------------------------------------------------ output queues
  logic plain_issue;
  logic luma_push;
  logic cb_push;
  logic cr_push;
  logic luma_taken;
  logic cb_taken;
  logic cr_taken;

  assign plain_issue = issue && is_plain;
  assign luma_push   = act_out_green || (plain_issue && to_luma);
  assign cb_push     = act_out_blue_red || (plain_issue && to_cb);
  assign cr_push     = act_out_blue_red || (plain_issue && to_cr);

  itx_outq u_luma_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (luma_push),
    .push_data (act_out_green ? act_out_g : head_data),
    .push_last (act_out_green ? act_out_last : head_last),
    .out_valid (luma_valid),
    .out_ready (luma_ready),
    .out_data  (luma_data),
    .out_last  (luma_last),
    .taken     (luma_taken)
  );

  itx_outq u_cb_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (cb_push),
    .push_data (act_out_blue_red ? act_out_b : cb_value),
    .push_last (act_out_blue_red ? act_out_last : head_last),
    .out_valid (cb_valid),
    .out_ready (cb_ready),
    .out_data  (cb_data),
    .out_last  (cb_last),
    .taken     (cb_taken)
  );

  itx_outq u_cr_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (cr_push),
    .push_data (act_out_blue_red ? act_out_r : cr_value),
    .push_last (act_out_blue_red ? act_out_last : head_last),
    .out_valid (cr_valid),
    .out_ready (cr_ready),
    .out_data  (cr_data),
    .out_last  (cr_last),
    .taken     (cr_taken)
  );

  // ------------------------------------------------------------------ credits
  logic spend_luma;
  logic spend_cb;
  logic spend_cr;

  assign spend_luma = issue && to_luma;
  assign spend_cb   = issue && to_cb;
  assign spend_cr   = issue && to_cr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_credit <= 3'd4;
      cb_credit   <= 3'd4;
      cr_credit   <= 3'd4;
    end else begin
      luma_credit <= luma_credit - 3'(spend_luma) + 3'(luma_taken);
      cb_credit   <= cb_credit - 3'(spend_cb) + 3'(cb_taken);
      cr_credit   <= cr_credit - 3'(spend_cr) + 3'(cr_taken);
    end
  end

  assign busy = act_before || (luma_credit != 3'd4) || (cb_credit != 3'd4) || (cr_credit != 3'd4);

endmodule
