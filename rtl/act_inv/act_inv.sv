// ============================================================================
// act_inv.sv : inverse YCgCo-R of ACT residuals
// ============================================================================

module act_inv (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // residual beats of the passes of one CU
  input  logic             hold_y,
  input  logic             middle,
  input  logic             final_pass,
  input  logic             last,
  input  logic [3:0][15:0] residual,

  // the CU
  input  logic [1:0]       final_comp,
  input  logic [1:0]       joint_mode,
  input  logic             joint_sign,
  input  logic             zero_y,
  input  logic             green_sent,

  // G, and B with R, one cycle after their beat
  output logic             out_green,
  output logic             out_blue_red,
  output logic             out_last,
  output logic [3:0][15:0] out_g,
  output logic [3:0][15:0] out_b,
  output logic [3:0][15:0] out_r,

  output logic             busy
);

  // The conversion (Versatile Video Coding standard, clause 8.7.4.6) is
  // t = Y - (Cg >> 1), G = Cg + t, B = t - (Co >> 1), R = B + Co, with every
  // input clipped to 12 bits first (BitDepth 10). Y waits in a FIFO for the
  // later passes. When Cb and Cr are both coded, the Cb pass sends G and
  // puts t in place of Y, and the Cr pass then only needs t.

  function automatic logic [11:0] clip12(logic [16:0] value);
    if (value[16:11] == '0 || value[16:11] == '1) begin
      return value[11:0];
    end
    return value[16] ? 12'h800 : 12'h7ff;
  endfunction

  // ------------------------------------------------------------------ held values
  logic [31:0][3:0][12:0] held;
  logic [5:0]             write_pointer;
  logic [5:0]             read_pointer;
  logic [31:0]            read_select;
  logic [3:0][12:0]       head;
  logic                   push_y;
  logic                   push_t;
  logic                   pop;
  logic [3:0][12:0]       push_value;

  // A one-hot copy of the read pointer selects the head without a decoder.
  always_comb begin
    head = '0;
    for (int i = 0; i < 32; i++) begin
      head = head | ({52{read_select[i]}} & held[i]);
    end
  end

  // ------------------------------------------------------------------ operands
  // Joint Cb-Cr expansion of the pass's own residual comes first.
  logic [3:0][16:0] widened;
  logic [3:0][16:0] signed_res;
  logic [3:0][16:0] halved;
  logic [3:0][11:0] own;
  logic [3:0][11:0] own_half;
  logic [3:0][11:0] own_whole;
  logic [3:0][12:0] y_next;
  logic [3:0][11:0] cg_next;
  logic [3:0][11:0] co_next;
  logic             uses_held;

  assign uses_held = (middle && !zero_y)
                  || (final_pass && final_comp != 2'd0 && (green_sent || !zero_y));
  assign pop       = uses_held;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      widened[i]    = {residual[i][15], residual[i]};
      signed_res[i] = joint_sign ? (17'd0 - widened[i]) : widened[i];
      halved[i]     = {signed_res[i][16], signed_res[i][16:1]};
      own[i]        = clip12(widened[i]);
      own_half[i]   = clip12(halved[i]);
      own_whole[i]  = clip12(signed_res[i]);

      y_next[i]  = uses_held ? head[i] : 13'd0;
      cg_next[i] = 12'd0;
      co_next[i] = 12'd0;
      if (middle) begin
        cg_next[i] = own[i];
      end else if (final_comp == 2'd0) begin
        y_next[i] = {own[i][11], own[i]};
      end else if (final_comp == 2'd1) begin
        cg_next[i] = own[i];
        if (joint_mode == 2'd1) begin
          co_next[i] = own_half[i];
        end else if (joint_mode == 2'd2) begin
          co_next[i] = own_whole[i];
        end
      end else begin
        co_next[i] = own[i];
        if (joint_mode == 2'd3) begin
          cg_next[i] = own_half[i];
        end
      end
    end
  end

  // ------------------------------------------------------------------ operand register
  logic             stage_green;
  logic             stage_blue_red;
  logic             stage_keep;
  logic             stage_last;
  logic [3:0][12:0] stage_y;
  logic [3:0][11:0] stage_cg;
  logic [3:0][11:0] stage_co;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_green    <= 1'b0;
      stage_blue_red <= 1'b0;
      stage_keep     <= 1'b0;
    end else begin
      stage_green    <= middle || (final_pass && !green_sent);
      stage_blue_red <= final_pass;
      stage_keep     <= middle;
    end
  end

  always_ff @(posedge clk) begin
    if (middle || final_pass) begin
      stage_last <= last;
      stage_y    <= y_next;
      stage_cg   <= cg_next;
      stage_co   <= co_next;
    end
  end

  // ------------------------------------------------------------------ conversion
  // Written as flat sums, so that no add waits for another.
  logic [3:0][15:0] luma;
  logic [3:0][15:0] cg;
  logic [3:0][15:0] co;
  logic [3:0][15:0] cg_half;
  logic [3:0][15:0] co_half;
  logic [3:0][15:0] t_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      luma[i]    = {{3{stage_y[i][12]}}, stage_y[i]};
      cg[i]      = {{4{stage_cg[i][11]}}, stage_cg[i]};
      co[i]      = {{4{stage_co[i][11]}}, stage_co[i]};
      cg_half[i] = {cg[i][15], cg[i][15:1]};
      co_half[i] = {co[i][15], co[i][15:1]};
      t_value[i] = luma[i] - cg_half[i];
      out_g[i]   = luma[i] - cg_half[i] + cg[i];
      out_b[i]   = luma[i] - cg_half[i] - co_half[i];
      out_r[i]   = luma[i] - cg_half[i] - co_half[i] + co[i];
    end
  end

  assign out_green    = stage_green;
  assign out_blue_red = stage_blue_red;
  assign out_last     = stage_last;

  // ------------------------------------------------------------------ FIFO
  assign push_y = hold_y;
  assign push_t = stage_keep;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      push_value[i] = push_t ? t_value[i][12:0] : {own[i][11], own[i]};
    end
  end

  // Each entry has its own clock gate in place of a hold multiplexer.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic             entry_clk;
    logic [3:0][12:0] entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (((push_y || push_t) && write_pointer[4:0] == 5'(i)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_value;
    end

    assign held[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      read_select   <= 32'd1;
    end else begin
      write_pointer <= write_pointer + 6'(push_y || push_t);
      read_pointer  <= read_pointer + 6'(pop);
      if (pop) begin
        read_select <= {read_select[30:0], read_select[31]};
      end
    end
  end

  assign busy = stage_green || stage_blue_red || (write_pointer != read_pointer);

  // ------------------------------------------------------------------ checks
  one_push : assert property (@(posedge clk) disable iff (!rst_n)
    !(push_y && push_t));

  held_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    push_y |-> (6'(write_pointer - read_pointer) < 6'd32));

endmodule
