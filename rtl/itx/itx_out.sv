// ============================================================================
// itx_out.sv : residual routing, parked R stream and output queues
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
  output logic             act_beat,
  output logic             act_park,
  input  logic             act_room,
  input  logic             act_out_green,
  input  logic             act_out_blue_red,
  input  logic             act_out_last,
  input  logic [3:0][15:0] act_out_g,
  input  logic [3:0][15:0] act_out_b,
  input  logic [3:0][15:0] act_out_r,
  input  logic             act_park_half,
  output logic             act_stream_read,
  output logic             act_stream_half,
  output logic [3:0]       act_stream_index,
  input  logic [3:0][15:0] act_stream_data,
  output logic             act_stream_release,
  output logic             act_release_half,

  // R residuals in transpose slots
  output logic             slot_write_valid,
  output logic [1:0]       slot_write_slot,
  output logic [7:0]       slot_write_addr,
  output logic [63:0]      slot_write_data,
  output logic             slot_read_valid,
  input  logic             slot_read_grant,
  output logic [1:0]       slot_read_slot,
  output logic [7:0]       slot_read_addr,
  input  logic [63:0]      slot_read_data,
  output logic [3:0]       slot_release,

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

  // The Cr residual of a joint TU or an ACT CU never moves before the last
  // beat of its Cb residual has left, since the chroma loops take Cb first.
  // The last beat of such a Cb TB carries a flag in the Cb queue, the first
  // beat of its Cr TB one in the Cr queue, and a counter of completed Cb TBs
  // opens the Cr queue. R residuals leave through the R stream, which keeps
  // them in order with the Cr beats of the head.

  localparam int CR_DEPTH = 6;

  // ------------------------------------------------------------------ targets
  logic is_plain;
  logic is_hold;
  logic is_final;
  logic to_luma;
  logic to_cb;
  logic to_cr;

  assign is_plain = (head_role == ROLE_PLAIN);
  assign is_hold  = (head_role == ROLE_HOLD);
  assign is_final = (head_role == ROLE_FINAL);
  assign to_luma  = (head_role == ROLE_MIDDLE) || (is_final && !job.green_sent) || (is_plain && job.comp == 2'd0);
  assign to_cb    = is_final || (is_plain && job.comp == 2'd1);
  assign to_cr    = is_plain && (job.comp == 2'd2);

  // ------------------------------------------------------------------ issue
  // Each queue keeps a credit per free entry. A plain beat reaches its queue
  // one cycle after issue and an ACT beat two cycles after, so a plain beat
  // waits one cycle behind an ACT beat to keep the queue writes apart. A Cr
  // beat of the head waits until every parked R before it has been streamed.
  // A middle or final beat may read the inverse ACT buffer, whose read port
  // the R stream takes first.
  logic [2:0] luma_credit;
  logic [2:0] cb_credit;
  logic [2:0] cr_credit;
  logic       act_before;
  logic       park_pending;
  logic       record_space;
  logic       credits_ok;
  logic       buffer_ok;
  logic       issue;

  assign credits_ok = (!to_luma || luma_credit != 3'd0)
                   && (!to_cb || cb_credit != 3'd0)
                   && (!to_cr || (cr_credit != 3'd0 && !park_pending))
                   && (!is_final || record_space);
  assign buffer_ok  = !act_stream_read || is_plain || is_hold;
  assign issue      = head_valid && (is_plain || act_room)
                   && (is_hold || (job_valid && credits_ok && buffer_ok && !(is_plain && act_before)));

  assign head_pop = issue;
  assign job_pop  = issue && head_last && (is_plain || is_final);
  assign act_beat = issue && !is_plain;
  assign act_park = job.small_tb && job.staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_before <= 1'b0;
    end else begin
      act_before <= issue && !is_plain && !is_hold;
    end
  end

  logic job_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_started <= 1'b0;
    end else begin
      job_started <= (job_started || (issue && is_plain)) && !job_pop;
    end
  end

  // ------------------------------------------------------------------ joint Cb-Cr
  // A joint job's joint mode and target plane select its rule. The residual
  // is already clipped to 16 bits. Its negation can reach 32768, which
  // saturates in mode 2 and is exact after the halving of modes 1 and 3.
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
      cb_value[i]   = (job.joint_mode == 2'd3) ? halved[i] : head_data[i];
      case (job.joint_mode)
        2'd1:    cr_value[i] = halved[i];
        2'd2:    cr_value[i] = whole[i];
        default: cr_value[i] = head_data[i];
      endcase
    end
  end

  // ==========================================================================
  // Parked R
  // ==========================================================================

  // The final pass of a large ACT CU writes R over the rows of its own slot
  // that it has already read, one word per beat in raster order.
  logic [7:0] final_beat;
  logic       slot_kind;

  assign slot_kind = job.staged && !job.small_tb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_valid <= 1'b0;
      final_beat       <= 8'd0;
    end else begin
      slot_write_valid <= issue && is_final && slot_kind;
      if (issue && is_final) begin
        final_beat <= head_last ? 8'd0 : final_beat + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && is_final) begin
      slot_write_slot <= job.slot;
      slot_write_addr <= final_beat;
    end
  end

  assign slot_write_data = act_out_r;

  // ------------------------------------------------------------------ records
  logic       record_push;
  itx_park_t  record;
  logic       record_valid;
  itx_park_t  current;
  logic       record_pop;
  logic [9:0] beats;

  assign record_push     = job_pop && is_final;
  assign beats           = 10'd4 << (job.log2w_m2 + job.log2h_m2);
  assign record.kind     = !job.staged ? PARK_ZERO : (job.small_tb ? PARK_BUFFER : PARK_SLOT);
  assign record.slot     = job.slot;
  assign record.half     = act_park_half;
  assign record.beats_m1 = 8'(beats - 10'd1);

  itx_fifo #(
    .WIDTH        ($bits(itx_park_t)),
    .DEPTH        (4),
    .FALL_THROUGH (1'b0)
  ) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (record_push),
    .push_data (record),
    .space     (record_space),
    .pop       (record_pop),
    .valid     (record_valid),
    .data      (current),
    .busy      ()
  );

  // ------------------------------------------------------------------ R stream
  // Slot words return three cycles after their read and buffer words one
  // cycle after, so a record from the buffer starts only when no slot word
  // can arrive after its own.
  logic [7:0]      stream_beat;
  logic            from_slot;
  logic            slot_clear;
  logic            stream_go;
  logic            stream_first;
  logic            stream_end;
  logic [2:0]      slot_stage;
  logic [2:0]      slot_stage_first;
  logic [2:0]      slot_stage_last;
  logic [2:0][1:0] slot_stage_slot;
  logic            short_stage;
  logic            short_first;
  logic            short_last;
  logic            short_zero;
  logic            short_half;

  assign from_slot    = (current.kind == PARK_SLOT);
  assign slot_clear   = !slot_stage[0] && !slot_stage[1];
  assign stream_go    = record_valid && (cr_credit != 3'd0)
                     && (from_slot ? slot_read_grant : slot_clear);
  assign stream_first = (stream_beat == 8'd0);
  assign stream_end   = (stream_beat == current.beats_m1);
  assign record_pop   = stream_go && stream_end;

  assign slot_read_valid  = record_valid && from_slot && (cr_credit != 3'd0);
  assign slot_read_slot   = current.slot;
  assign slot_read_addr   = stream_beat;
  assign act_stream_read  = stream_go && (current.kind == PARK_BUFFER);
  assign act_stream_half  = current.half;
  assign act_stream_index = stream_beat[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_beat <= 8'd0;
      slot_stage  <= 3'b000;
      short_stage <= 1'b0;
    end else begin
      if (stream_go) begin
        stream_beat <= stream_end ? 8'd0 : stream_beat + 8'd1;
      end
      slot_stage  <= {slot_stage[1:0], stream_go && from_slot};
      short_stage <= stream_go && !from_slot;
    end
  end

  always_ff @(posedge clk) begin
    slot_stage_first <= {slot_stage_first[1:0], stream_first};
    slot_stage_last  <= {slot_stage_last[1:0], stream_end};
    slot_stage_slot  <= {slot_stage_slot[1:0], current.slot};
    if (stream_go && !from_slot) begin
      short_first <= stream_first;
      short_last  <= stream_end;
      short_zero  <= (current.kind == PARK_ZERO);
      short_half  <= current.half;
    end
  end

  logic        park_push;
  logic [63:0] park_data;
  logic        park_last;
  logic        park_first;

  assign park_push  = slot_stage[2] || short_stage;
  assign park_data  = slot_stage[2] ? slot_read_data : (short_zero ? 64'd0 : act_stream_data);
  assign park_last  = slot_stage[2] ? slot_stage_last[2] : short_last;
  assign park_first = slot_stage[2] ? slot_stage_first[2] : short_first;

  assign slot_release       = (slot_stage[2] && slot_stage_last[2]) ? (4'b0001 << slot_stage_slot[2]) : 4'b0000;
  assign act_stream_release = short_stage && short_last && !short_zero;
  assign act_release_half   = short_half;
  assign park_pending       = record_valid || (slot_stage != 3'b000) || short_stage;

  // ==========================================================================
  // Output queues
  // ==========================================================================

  logic       plain_issue;
  logic       luma_push;
  logic       cb_push;
  logic       cr_push;
  logic       luma_taken;
  logic       cb_taken;
  logic       cr_taken;
  logic       cb_done;
  logic       cr_start;
  logic [2:0] cb_ahead;

  assign plain_issue = issue && is_plain;
  assign luma_push   = act_out_green || (plain_issue && to_luma);
  assign cb_push     = act_out_blue_red || (plain_issue && to_cb);
  assign cr_push     = park_push || (plain_issue && to_cr);

  itx_outq u_luma_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (luma_push),
    .push_data  (act_out_green ? act_out_g : head_data),
    .push_last  (act_out_green ? act_out_last : head_last),
    .push_flag  (1'b0),
    .proceed    (1'b1),
    .out_valid  (luma_valid),
    .out_ready  (luma_ready),
    .out_data   (luma_data),
    .out_last   (luma_last),
    .taken      (luma_taken),
    .taken_flag ()
  );

  itx_outq u_cb_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (cb_push),
    .push_data  (act_out_blue_red ? act_out_b : cb_value),
    .push_last  (act_out_blue_red ? act_out_last : head_last),
    .push_flag  (act_out_blue_red ? act_out_last : (job.cb_before_cr && head_last)),
    .proceed    (1'b1),
    .out_valid  (cb_valid),
    .out_ready  (cb_ready),
    .out_data   (cb_data),
    .out_last   (cb_last),
    .taken      (cb_taken),
    .taken_flag (cb_done)
  );

  itx_outq #(
    .DEPTH (CR_DEPTH),
    .GATED (1'b1)
  ) u_cr_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (cr_push),
    .push_data  (park_push ? park_data : cr_value),
    .push_last  (park_push ? park_last : head_last),
    .push_flag  (park_push ? park_first : (job.after_cb && !job_started)),
    .proceed    (cb_ahead != 3'd0),
    .out_valid  (cr_valid),
    .out_ready  (cr_ready),
    .out_data   (cr_data),
    .out_last   (cr_last),
    .taken      (cr_taken),
    .taken_flag (cr_start)
  );

  // Cb TBs whose Cr TB has not started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_ahead <= 3'd0;
    end else begin
      cb_ahead <= cb_ahead + 3'(cb_done) - 3'(cr_start);
    end
  end

  // ------------------------------------------------------------------ credits
  logic spend_luma;
  logic spend_cb;
  logic spend_cr;

  assign spend_luma = issue && to_luma;
  assign spend_cb   = issue && to_cb;
  assign spend_cr   = (issue && to_cr) || stream_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_credit <= 3'd4;
      cb_credit   <= 3'd4;
      cr_credit   <= 3'(CR_DEPTH);
    end else begin
      luma_credit <= luma_credit - 3'(spend_luma) + 3'(luma_taken);
      cb_credit   <= cb_credit - 3'(spend_cb) + 3'(cb_taken);
      cr_credit   <= cr_credit - 3'(spend_cr) + 3'(cr_taken);
    end
  end

  assign busy = act_before || (luma_credit != 3'd4) || (cb_credit != 3'd4) || (cr_credit != 3'(CR_DEPTH))
             || park_pending || slot_write_valid || (cb_ahead != 3'd0);

  // ------------------------------------------------------------------ checks
  one_cr_writer : assert property (@(posedge clk) disable iff (!rst_n)
    !(park_push && plain_issue && to_cr));

  cb_ahead_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    !(cb_done && cb_ahead == 3'd7));

endmodule
