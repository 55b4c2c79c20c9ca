// ============================================================================
// itx_load.sv : row pass work items and staging loads
// ============================================================================

module itx_load
  import itx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // TB descriptors
  input  logic [3:0]       desc_count,
  input  itx_desc_t [2:0]  window,
  output logic             desc_pop_one,
  output logic             desc_pop_three,

  // transpose slots
  input  logic [3:0]       slot_ready,
  output logic [3:0]       slot_release,
  output logic             read_valid,
  input  logic             read_grant,
  output logic [1:0]       read_slot,
  output logic [7:0]       read_addr,
  input  logic [63:0]      read_data,

  // staging buffers
  input  logic             fill_release,
  output logic             load_valid,
  output logic             load_parity,
  output logic [4:0]       load_column,
  output logic [3:0][15:0] load_word,
  output logic             load_last,

  // work items to the row pass
  input  logic             item_space,
  output logic             item_push,
  output itx_item_t        item,

  output logic             busy
);

  // A TB is worked in groups of four rows, one staging fill each. The TBs of
  // an ACT CU are worked group by group in turn, Y, Cb, Cr. The last coded
  // one (the final pass) completes the conversion, and the earlier ones are
  // held in the inverse ACT buffer. Which pass is final depends on the coded
  // flags of the later TBs, so a step waits until their descriptors are in.
  // A joint TB outside ACT is worked twice, once per chroma plane, and keeps
  // its slots or its staging fill until the second run. The slot of the
  // final pass of a large ACT CU is kept for its R residual.

  itx_desc_t d0;
  itx_desc_t d1;
  itx_desc_t d2;
  itx_desc_t dc;

  logic [3:0] group;
  logic [1:0] comp;
  logic       run;
  logic [7:0] fill;
  logic [7:0] fills_ahead;
  logic       reading;

  assign d0 = window[0];
  assign d1 = window[1];
  assign d2 = window[2];
  assign dc = (comp == 2'd2) ? d2 : ((comp == 2'd1) ? d1 : d0);

  // ------------------------------------------------------------------ shape of the head job
  logic       have0;
  logic       have1;
  logic       have2;
  logic [3:0] groups_m1;
  logic       last_group;
  logic       fill_ok;

  assign have0      = (desc_count >= 4'd1);
  assign have1      = (desc_count >= 4'd2);
  assign have2      = (desc_count >= 4'd3);
  assign groups_m1  = d0.small_tb ? 4'd0 : 4'((1 << d0.log2h_m2) - 1);
  assign last_group = (group == groups_m1);
  assign fill_ok    = (fills_ahead <= 8'd1);

  // ------------------------------------------------------------------ step decision
  logic       decided;
  logic       takes_part;
  logic       is_final;
  logic       staged;
  logic       needs_read;
  logic       first_run;
  logic       keep;
  logic [1:0] step_slot;
  itx_desc_t  final_tb;
  logic       resources_ok;
  logic       step;
  logic       closes_job;

  always_comb begin
    decided    = 1'b0;
    takes_part = 1'b0;
    is_final   = 1'b0;
    staged     = 1'b0;
    step_slot  = group[3] ? d0.slot1 : d0.slot0;

    if (have0 && !d0.act) begin
      decided    = 1'b1;
      takes_part = d0.coded;
      staged     = d0.coded;
    end else if (have0) begin
      step_slot = dc.slot0;
      case (comp)
        2'd0: begin
          if (have1 && d1.coded) begin
            decided = 1'b1;
          end else if (have2) begin
            decided  = 1'b1;
            is_final = !d2.coded;
          end
          takes_part = d0.coded || is_final;
        end
        2'd1: begin
          takes_part = d1.coded;
          decided    = have1 && (!d1.coded || have2);
          is_final   = !d2.coded;
        end
        default: begin
          decided    = have2;
          takes_part = d2.coded;
          is_final   = 1'b1;
        end
      endcase
      staged = dc.coded;
    end
  end

  assign first_run    = d0.two_runs && !run;
  assign keep         = first_run && d0.small_tb;
  assign needs_read   = takes_part && staged && !d0.small_tb;
  assign resources_ok = !takes_part
                     || (item_space && (!needs_read || (fill_ok && slot_ready[step_slot])));
  assign step         = !reading && decided && resources_ok;
  assign closes_job   = d0.act ? (comp == 2'd2 && last_group) : (last_group && !first_run);

  // ------------------------------------------------------------------ work item
  // An ACT job opens only when all three descriptors are in, so the final
  // pass's TB is known.
  assign final_tb = d2.coded ? d2 : (d1.coded ? d1 : d0);

  always_comb begin
    item.staged           = staged;
    item.parity           = fill[0];
    item.eight_rows       = d0.small_tb && (d0.log2h_m2 == 3'd1);
    item.log2w_m2         = d0.log2w_m2;
    item.last_group       = last_group;
    item.keep             = keep;
    item.job.zero_y       = !d0.coded;
    item.job.green_sent   = d1.coded && (comp != 2'd0) && !(is_final && comp == 2'd1);
    item.job.small_tb     = d0.small_tb;
    item.job.staged       = final_tb.coded;
    item.job.slot         = final_tb.slot0;
    item.job.log2w_m2     = d0.log2w_m2;
    item.job.log2h_m2     = d0.log2h_m2;
    item.job.cb_before_cr = first_run;
    item.job.after_cb     = d0.two_runs && run;
    if (d0.act) begin
      item.job.comp       = is_final ? comp : 2'd2;
      item.job.joint_mode = d2.joint_mode;
      item.job.joint_sign = d2.joint_sign;
    end else if (d0.two_runs) begin
      item.job.comp       = run ? 2'd2 : 2'd1;
      item.job.joint_mode = d0.joint_mode;
      item.job.joint_sign = d0.joint_sign;
    end else begin
      item.job.comp       = d0.comp;
      item.job.joint_mode = 2'd0;
      item.job.joint_sign = 1'b0;
    end
    if (!d0.act) begin
      item.role      = ROLE_PLAIN;
      item.opens_job = (group == 4'd0);
    end else begin
      item.opens_job = (group == 4'd0) && (is_final ? !(comp == 2'd2 && d1.coded) : (comp == 2'd1));
      if (is_final) begin
        item.role = ROLE_FINAL;
      end else if (comp == 2'd0) begin
        item.role = ROLE_HOLD;
      end else begin
        item.role = ROLE_MIDDLE;
      end
    end
  end

  assign item_push = step && takes_part;

  // ------------------------------------------------------------------ position
  logic [4:0] read_column;
  logic [4:0] read_columns_m1;
  logic [1:0] read_slot_q;
  logic [2:0] read_group;
  logic       read_parity;
  logic [3:0] pending_release;
  logic       pending_one;
  logic       pending_three;
  logic       read_moves;
  logic       read_done;
  logic [3:0] release_now;

  assign read_moves  = reading && read_grant;
  assign read_done   = read_moves && (read_column == read_columns_m1);
  assign release_now = ((last_group || group[2:0] == 3'd7) && !first_run && !(d0.act && is_final))
                     ? (4'b0001 << step_slot) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group         <= 4'd0;
      comp          <= 2'd0;
      run           <= 1'b0;
      fill          <= 8'd0;
      reading       <= 1'b0;
      read_column   <= 5'd0;
      pending_one   <= 1'b0;
      pending_three <= 1'b0;
    end else begin
      if (step) begin
        if (takes_part && staged && !keep) begin
          fill <= fill + 8'd1;
        end

        if (!d0.act || comp == 2'd2) begin
          comp  <= 2'd0;
          group <= last_group ? 4'd0 : group + 4'd1;
          if (last_group) begin
            run <= first_run;
          end
        end else begin
          comp <= comp + 2'd1;
        end

        if (needs_read) begin
          reading       <= 1'b1;
          read_column   <= 5'd0;
          pending_one   <= closes_job && !d0.act;
          pending_three <= closes_job && d0.act;
        end
      end

      if (read_moves) begin
        read_column <= read_column + 5'd1;
        if (read_done) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Fills taken and not yet released by the row pass are counted here, so
  // that the fill check reads a register and not a difference of two.
  logic fill_take;

  assign fill_take = step && takes_part && staged && !keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fills_ahead <= 8'd0;
    end else begin
      fills_ahead <= fills_ahead + 8'(fill_take) - 8'(fill_release);
    end
  end

  always_ff @(posedge clk) begin
    if (step && needs_read) begin
      read_columns_m1 <= (d0.log2w_m2 >= 3'd3) ? 5'd31 : 5'((4 << d0.log2w_m2) - 1);
      read_slot_q     <= step_slot;
      read_group      <= group[2:0];
      read_parity     <= fill[0];
      pending_release <= release_now;
    end
  end

  assign desc_pop_one   = (step && !needs_read && closes_job && !d0.act) || (read_done && pending_one);
  assign desc_pop_three = (step && !needs_read && closes_job && d0.act) || (read_done && pending_three);
  assign slot_release   = read_done ? pending_release : 4'b0000;

  // ------------------------------------------------------------------ slot reads
  assign read_valid = reading;
  assign read_slot  = read_slot_q;
  assign read_addr  = {read_group, read_column};

  // Read data returns three cycles after a granted request.
  logic [2:0]      return_valid;
  logic [2:0]      return_last;
  logic [2:0]      return_parity;
  logic [2:0][4:0] return_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 3'b000;
    end else begin
      return_valid <= {return_valid[1:0], read_moves};
    end
  end

  always_ff @(posedge clk) begin
    return_last   <= {return_last[1:0], read_done};
    return_parity <= {return_parity[1:0], read_parity};
    return_column <= {return_column[1:0], read_column};
  end

  assign load_valid  = return_valid[2];
  assign load_parity = return_parity[2];
  assign load_column = return_column[2];
  assign load_word   = read_data;
  assign load_last   = return_last[2];

  assign busy = have0 || reading || (|return_valid);

endmodule
