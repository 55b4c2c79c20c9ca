// ============================================================================
// act_inv.sv : inverse YCgCo-R of ACT residuals
// ============================================================================

module act_inv
  import itx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // residual beats of the passes of one CU
  input  logic [1:0]       role,
  input  logic             small_tb,
  input  logic             beat,
  input  logic             last,
  input  logic [3:0][15:0] residual,
  output logic             room,

  // the CU
  input  logic [1:0]       final_comp,
  input  logic [1:0]       joint_mode,
  input  logic             joint_sign,
  input  logic             zero_y,
  input  logic             green_sent,
  input  logic             park,

  // G, and B with R, one cycle after their beat
  output logic             out_green,
  output logic             out_blue_red,
  output logic             out_last,
  output logic [3:0][15:0] out_g,
  output logic [3:0][15:0] out_b,
  output logic [3:0][15:0] out_r,

  // parked R of small CUs
  output logic             park_half,
  input  logic             stream_read,
  input  logic             stream_half,
  input  logic [3:0]       stream_index,
  output logic [3:0][15:0] stream_data,
  input  logic             stream_release,
  input  logic             release_half,

  output logic             busy
);

  // The conversion (Versatile Video Coding standard, clause 8.7.4.6) is
  // t = Y - (Cg >> 1), G = Cg + t, B = t - (Co >> 1), R = B + Co, with every
  // input clipped to 12 bits first (BitDepth 10). Y waits in the buffer for
  // the later passes. When Cb and Cr are both coded, the Cb pass sends G and
  // puts t in place of Y, and the Cr pass then only needs t.
  //
  // Every pass of a group writes and reads the entry of its beat, so a value
  // is replaced where it was read. A large CU takes all 32 entries. A small
  // CU takes one half of 16, and its final pass leaves R there until the R
  // stream has read it, so two small CUs can be parked at once. The R stream
  // shares the read port, and a beat that reads waits while it reads.

  function automatic logic [11:0] clip12(logic [16:0] value);
    if (value[16:11] == '0 || value[16:11] == '1) begin
      return value[11:0];
    end
    return value[16] ? 12'h800 : 12'h7ff;
  endfunction

  // The operands are formed from the head's role, and only the registers
  // that take them wait for the beat.
  logic is_hold;
  logic is_middle;
  logic is_final;
  logic middle;
  logic final_pass;

  assign is_hold    = (role == ROLE_HOLD);
  assign is_middle  = (role == ROLE_MIDDLE);
  assign is_final   = (role == ROLE_FINAL);
  assign middle     = beat && is_middle;
  assign final_pass = beat && is_final;

  // ------------------------------------------------------------------ halves
  logic       claimed;
  logic       claim_half;
  logic [1:0] parked;
  logic       needs;
  logic       free_half;
  logic       half_now;

  assign needs     = is_hold || is_middle || (is_final && small_tb);
  assign free_half = parked[0];
  assign half_now  = claimed ? claim_half : free_half;
  assign room      = !needs || claimed || (small_tb ? !(&parked) : (parked == 2'b00));
  assign park_half = half_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed    <= 1'b0;
      claim_half <= 1'b0;
      parked     <= 2'b00;
    end else begin
      if (beat && needs && !claimed) begin
        claimed    <= 1'b1;
        claim_half <= free_half;
      end
      if (final_pass && last) begin
        claimed <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (final_pass && last && park && half_now == 1'(h)) begin
          parked[h] <= 1'b1;
        end else if (stream_release && release_half == 1'(h)) begin
          parked[h] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------ beat index
  // The index restarts with every pass, which always changes the role, and
  // after every last beat. A one-hot copy of the next index selects the
  // entry without a decoder, since a pass never runs past its half.
  logic [1:0]  previous_role;
  logic        restart;
  logic [4:0]  count;
  logic [4:0]  beat_index;
  logic [4:0]  entry_index;
  logic [31:0] next_select;
  logic [31:0] beat_select;
  logic [31:0] stream_select;
  logic [31:0] read_select;

  assign restart     = (role != previous_role);
  assign beat_index  = restart ? 5'd0 : count;
  assign entry_index = small_tb ? {half_now, beat_index[3:0]} : beat_index;
  assign beat_select = restart ? ((small_tb && half_now) ? 32'h0001_0000 : 32'h0000_0001) : next_select;
  assign read_select = stream_read ? stream_select : beat_select;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      stream_select[i] = ({stream_half, stream_index} == 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_role <= ROLE_PLAIN;
      count         <= 5'd0;
      next_select   <= 32'd1;
    end else if (beat) begin
      previous_role <= last ? ROLE_PLAIN : role;
      count         <= beat_index + 5'd1;
      next_select   <= {beat_select[30:0], beat_select[31]};
    end
  end

  // ------------------------------------------------------------------ held values
  logic [31:0][3:0][12:0] held;
  logic [3:0][12:0]       head;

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

  assign uses_held = (is_middle && !zero_y)
                  || (is_final && final_comp != 2'd0 && (green_sent || !zero_y));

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
      if (is_hold) begin
        y_next[i] = {own[i][11], own[i]};
      end else if (is_middle) begin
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
  logic             stage_write;
  logic             stage_hold;
  logic             stage_keep;
  logic             stage_last;
  logic [4:0]       stage_index;
  logic [3:0][12:0] stage_y;
  logic [3:0][11:0] stage_cg;
  logic [3:0][11:0] stage_co;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_green    <= 1'b0;
      stage_blue_red <= 1'b0;
      stage_write    <= 1'b0;
    end else begin
      stage_green    <= middle || (final_pass && !green_sent);
      stage_blue_red <= final_pass;
      stage_write    <= beat && (is_hold || is_middle || (is_final && park));
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      stage_hold  <= is_hold;
      stage_keep  <= is_middle;
      stage_last  <= last;
      stage_index <= entry_index;
      stage_y     <= y_next;
      stage_cg    <= cg_next;
      stage_co    <= co_next;
    end
  end

  // ------------------------------------------------------------------ conversion
  // With h = Cg >> 1 and k = Co >> 1, which are floor halves, the outputs
  // are G = Y + h + Cg[0], t = Y + ~h + 1, B = Y + ~h + ~k + 2 and
  // R = Y + ~h + k + 1 + Co[0]. Each is at most three operands, and the
  // constants take the free low bit of the carry row and the carry input.
  // The adders are written as parallel prefix adders, since synthesis
  // built these sums as ripple chains that missed the clock.
  function automatic logic [15:0] prefix_add(logic [15:0] a, logic [15:0] b, logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int i = 15; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return half_sum ^ {generate_bits[14:0], carry_in};
  endfunction

  logic [3:0][15:0] luma;
  logic [3:0][15:0] cg_half;
  logic [3:0][15:0] co_half;
  logic [3:0][15:0] blue_sum;
  logic [3:0][15:0] blue_carry;
  logic [3:0][15:0] red_sum;
  logic [3:0][15:0] red_carry;
  logic [3:0][15:0] t_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      luma[i]       = {{3{stage_y[i][12]}}, stage_y[i]};
      cg_half[i]    = {{5{stage_cg[i][11]}}, stage_cg[i][11:1]};
      co_half[i]    = {{5{stage_co[i][11]}}, stage_co[i][11:1]};
      blue_sum[i]   = luma[i] ^ ~cg_half[i] ^ ~co_half[i];
      blue_carry[i] = {((luma[i][14:0] & ~cg_half[i][14:0]) | (luma[i][14:0] & ~co_half[i][14:0])
                        | (~cg_half[i][14:0] & ~co_half[i][14:0])), 1'b1};
      red_sum[i]    = luma[i] ^ ~cg_half[i] ^ co_half[i];
      red_carry[i]  = {((luma[i][14:0] & ~cg_half[i][14:0]) | (luma[i][14:0] & co_half[i][14:0])
                        | (~cg_half[i][14:0] & co_half[i][14:0])), 1'b1};
      t_value[i]    = prefix_add(luma[i], ~cg_half[i], 1'b1);
      out_g[i]      = prefix_add(luma[i], cg_half[i], stage_cg[i][0]);
      out_b[i]      = prefix_add(blue_sum[i], blue_carry[i], 1'b1);
      out_r[i]      = prefix_add(red_sum[i], red_carry[i], stage_co[i][0]);
    end
  end

  assign out_green    = stage_green;
  assign out_blue_red = stage_blue_red;
  assign out_last     = stage_last;

  // ------------------------------------------------------------------ buffer write
  // Y, t and a parked R are written one cycle after their beat, which is
  // early enough, because the next pass of a group reads an entry at least
  // four beats after it was written.
  logic [3:0][12:0] write_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (stage_hold) begin
        write_value[i] = stage_y[i];
      end else if (stage_keep) begin
        write_value[i] = t_value[i][12:0];
      end else begin
        write_value[i] = out_r[i][12:0];
      end
    end
  end

  // Each entry has its own clock gate in place of a hold multiplexer.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic             entry_clk;
    logic [3:0][12:0] entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((stage_write && stage_index == 5'(i)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_value;
    end

    assign held[i] = entry;
  end

  // ------------------------------------------------------------------ R stream read
  logic [3:0][12:0] stream_q;

  always_ff @(posedge clk) begin
    if (stream_read) begin
      stream_q <= head;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stream_data[i] = {{3{stream_q[i][12]}}, stream_q[i]};
    end
  end

  assign busy = stage_green || stage_blue_red || stage_write || claimed || (parked != 2'b00);

  // ------------------------------------------------------------------ checks
  storage_free : assert property (@(posedge clk) disable iff (!rst_n)
    (beat && needs) |-> room);

  read_parked_only : assert property (@(posedge clk) disable iff (!rst_n)
    stream_read |-> parked[stream_half]);

  one_read : assert property (@(posedge clk) disable iff (!rst_n)
    stream_read |-> !(beat && uses_held));

  park_small_only : assert property (@(posedge clk) disable iff (!rst_n)
    (final_pass && park) |-> small_tb);

endmodule
