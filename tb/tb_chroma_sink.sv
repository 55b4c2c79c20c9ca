// ============================================================================
// tb_chroma_sink.sv : chroma lane group sink and scoreboard
// ============================================================================

module tb_chroma_sink #(
  parameter int PLANE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [39:0] data,
  input  logic [11:0] x,
  input  logic [11:0] y,
  input  logic        last
);

  import ilkley_pkg::*;
  import ilkley_model_pkg::*;
  import ilkley_tb_pkg::*;

  int     block_index = 0;
  int     beat_index  = 0;
  longint beats_taken = 0;
  longint ready_low   = -1;
  string  name        = (PLANE == 1) ? "Cb" : "Cr";

  initial begin
    ready = 1'b0;
  end

  function automatic void flush();
    block_index = 0;
    beat_index  = 0;
  endfunction

  function automatic tb_block block_at(int index);
    if (PLANE == 1) begin
      return (index < seg.cb_blocks.size()) ? seg.cb_blocks[index] : null;
    end
    return (index < seg.cr_blocks.size()) ? seg.cr_blocks[index] : null;
  endfunction

  // ------------------------------------------------------------ TB-to-TB bound
  // Reference samples of a TB: the left column and the above row, 2H and 2W long,
  // with the corner.
  function automatic bit depends_on(tb_block later, tb_block earlier);
    bit left_hit;
    bit above_hit;
    left_hit  = (earlier.x <= later.x - 1) && (earlier.x + earlier.w > later.x - 1)
                && (earlier.y < later.y + 2 * later.h) && (earlier.y + earlier.h > later.y - 1);
    above_hit = (earlier.y <= later.y - 1) && (earlier.y + earlier.h > later.y - 1)
                && (earlier.x < later.x + 2 * later.w) && (earlier.x + earlier.w > later.x - 1);
    return left_hit || above_hit;
  endfunction

  function automatic bit needs_nothing(tb_block block);
    return !block.coded && block.joint_mode == 0 && !block.act && block.mode < 81;
  endfunction

  function automatic int kind_of(tb_block block);
    if (block.act) begin
      return KIND_ACT;
    end
    if (block.joint_mode != 0) begin
      return KIND_JOINT;
    end
    if (block.mode >= 81) begin
      return KIND_CCLM;
    end
    return block.coded ? KIND_CODED : KIND_PLAIN;
  endfunction

  function automatic bit needs_residual(tb_block block);
    return block.coded || block.joint_mode != 0 || block.act;
  endfunction

  // Cycles from a transform's last input to its first residual beat, with room
  // to spare: the column pass of a 64-row TB outlasts its coefficients, and the
  // row pass stages up to 32 words first.
  function automatic longint transform_margin(tb_block block);
    int region_w;
    int region_h;
    region_w = (block.w > 32) ? 32 : block.w;
    region_h = (block.h > 32) ? 32 : block.h;
    return 48 + 2 * region_w + region_w * (block.h - region_h) / 4;
  endfunction

  function automatic tb_block partner_of(tb_block block, int comp);
    for (int i = block.index - 3; i <= block.index + 3; i++) begin
      if (i >= 0 && i < seg.blocks.size() && seg.blocks[i].comp == comp && seg.blocks[i].x == block.x
          && seg.blocks[i].y == block.y && seg.blocks[i].act == block.act) begin
        return seg.blocks[i];
      end
    end
    return null;
  endfunction

  // The latest cycle by which the TB's residual waits in its loop, judged from
  // the ports, or -1 while that cannot be told. The transform returns residuals
  // in grant order and a loop holds only a few beats of them, so a residual of
  // the other plane granted earlier must have left first. A luma TB still owed
  // when the TB starts was granted after it, so only luma TBs that have left
  // count.
  function automatic longint residual_waiting(tb_block block);
    longint  ready;
    tb_block own_luma;
    tb_block job;
    tb_block other;
    longint  margin;

    if (!needs_residual(block)) begin
      return 0;
    end
    margin   = transform_margin(block);
    own_luma = block.act ? partner_of(block, 0) : null;

    if (block.act && PLANE == 1) begin
      // B leaves beside G on the luma residual port
      if (own_luma == null || own_luma.out_first < 0) begin
        return -1;
      end
      ready = own_luma.out_first;
    end else if ((block.act || block.joint_mode != 0) && PLANE == 2) begin
      // the Cr residual follows the last beat of the unit's Cb residual
      other = partner_of(block, 1);
      if (other == null || other.out_last < 0) begin
        return -1;
      end
      ready = other.out_last + margin;
    end else begin
      job = block;
      if (block.joint_mode == 3) begin
        job = partner_of(block, 2);
      end
      if (job == null || job.link_last < 0) begin
        return -1;
      end
      ready = job.link_last + margin;
    end

    foreach (seg.blocks[i]) begin
      tb_block contender;
      contender = seg.blocks[i];
      if (contender.comp == PLANE || contender == own_luma || !needs_residual(contender)) begin
        continue;
      end
      if (contender.comp == 0 && contender.out_last < 0) begin
        continue;
      end
      if (i > block.index && contender.comp != 0) begin
        continue;
      end
      if (contender.out_last < 0) begin
        return -1;
      end
      if (contender.out_last + margin > ready) begin
        ready = contender.out_last + margin;
      end
    end
    return ready;
  endfunction

  // A CCLM TB's luma counts as delivered once the luma partition has offered
  // the request for its co-located block early enough to send it whole at one
  // beat per cycle. The block may take it later, because it holds luma_rec_ready
  // low until the CCLM job can enter the shared core, and that wait is the
  // block's own. The Cb and Cr TBs of a unit each request it, Cb first.
  function automatic bit luma_delivered(tb_block block, longint by);
    tb_block partner;
    int      wanted;
    wanted = 1;
    if (PLANE == 2) begin
      partner = partner_of(block, 1);
      if (partner != null && partner.mode >= 81) begin
        wanted = 2;
      end
    end
    foreach (luma_requests[i]) begin
      if (luma_requests[i].accepted >= block.link_first && luma_requests[i].x == block.x
          && luma_requests[i].y == block.y && luma_requests[i].w == block.w && luma_requests[i].h == block.h) begin
        wanted--;
        if (wanted == 0) begin
          return luma_requests[i].offered >= 0
                 && luma_requests[i].offered + luma_requests[i].w * luma_requests[i].h / 4 <= by;
        end
      end
    end
    return 0;
  endfunction

  // Every dependent TB: its first beat leaves within 15 cycles of the previous
  // TB's last beat in its group, with both groups ready since then, its header
  // taken before the previous TB started, its residual waiting and, for CCLM,
  // its luma delivered.
  function automatic void check_chain_every(tb_block block, tb_block previous);
    longint residual;
    longint interval;
    if (chroma_ready_percent < 100 || chroma_ready_low >= previous.out_last) begin
      return;
    end
    if (block.act && res_ready_low >= previous.out_last) begin
      return;
    end
    if (block.mode >= 81 && !luma_delivered(block, previous.out_last)) begin
      return;
    end
    residual = residual_waiting(block);
    if (residual < 0 || residual > previous.out_last) begin
      return;
    end
    interval = block.out_first - previous.out_last;
    bound_15_checked++;
    bound_15_kind[kind_of(block)]++;
    if (interval > bound_15_worst) begin
      bound_15_worst = int'(interval);
    end
    if (interval > 15) begin
      tb_error($sformatf("%s: first beat %0d cycles after the last beat of %s, bound 15",
                         block.describe(), interval, previous.describe()));
    end
  endfunction

  // A dependent TB starts within 14 cycles of the last reconstructed sample, 15 at
  // this port. Both planes share the predictor, so the bound is checked where the
  // TB and every chroma TB of either plane around it need neither residual nor luma,
  // and where the other plane's TBs around it are 4x4, which hold the predictor for
  // no more than the four cycles that the bound allows for.
  function automatic void check_chain(tb_block block);
    tb_block previous;
    if (block_index == 0) begin
      return;
    end
    previous = block_at(block_index - 1);
    if (block.link_first < 0 || previous.out_first < 0 || block.link_first > previous.out_first) begin
      return;
    end
    if (l2_every_tb) begin
      if (depends_on(block, previous)) begin
        check_chain_every(block, previous);
      end
      return;
    end
    if (chroma_ready_percent < 100 || ready_low >= previous.out_last || !depends_on(block, previous)) begin
      return;
    end
    for (int i = previous.index + 1; i <= block.index + 2 && i < seg.blocks.size(); i++) begin
      if (seg.blocks[i].comp != 0 && !needs_nothing(seg.blocks[i])) begin
        return;
      end
      if (seg.blocks[i].comp != 0 && seg.blocks[i].comp != PLANE && seg.blocks[i].w * seg.blocks[i].h > 16) begin
        return;
      end
    end
    bound_15_checked++;
    if (block.out_first - previous.out_last > bound_15_worst) begin
      bound_15_worst = int'(block.out_first - previous.out_last);
    end
    if (block.out_first - previous.out_last > 15) begin
      tb_error($sformatf("%s: first beat %0d cycles after the last beat of %s, bound 15",
                         block.describe(), block.out_first - previous.out_last, previous.describe()));
    end
  endfunction

  // ------------------------------------------------------------ scoreboard
  function automatic void take_beat();
    chroma_beat_t expected;
    tb_block      block;
    tb_unit       unit;
    bit           missing;

    missing = (model == null) || (seg == null);
    if (!missing) begin
      missing = (PLANE == 1) ? (model.cb_q.size() == 0) : (model.cr_q.size() == 0);
    end
    block = missing ? null : block_at(block_index);
    if (missing || block == null) begin
      tb_error($sformatf("%s beat at (%0d,%0d) data %h last %0d with none expected", name, x, y, data, last));
      return;
    end
    expected = (PLANE == 1) ? model.cb_q.pop_front() : model.cr_q.pop_front();
    if (corrupt_expectation && beat_index == 1) begin
      expected.data[3:0] = expected.data[3:0] ^ 4'h1;
    end
    if (data !== expected.data || x !== 12'(expected.x) || y !== 12'(expected.y) || last !== expected.last) begin
      tb_error($sformatf("%s beat %0d of %s: got %h at (%0d,%0d) last %0d, expected %h at (%0d,%0d) last %0d",
                         name, beat_index, block.describe(), data, x, y, last,
                         expected.data, expected.x, expected.y, expected.last));
    end

    if (beat_index == 0) begin
      block.out_first = cycle;
      check_chain(block);
    end
    beat_index++;
    beats_taken++;
    outstanding--;

    unit = seg.units[block.unit];
    if (PLANE == 1) begin
      unit.cb_seen++;
    end else begin
      unit.cr_seen++;
    end
    if (unit.cb_seen == unit.cb_beats && unit.cr_seen == unit.cr_beats) begin
      unit.end_cycle = cycle;
      units_done++;
    end

    if (expected.last) begin
      if (verbose) begin
        $display("%0d: %s out of %s", cycle, name, block.describe());
      end
      block.out_last = cycle;
      block_index++;
      beat_index = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      if (valid && ready) begin
        last_progress = cycle;
        take_beat();
      end
      if (!ready) begin
        ready_low        = cycle;
        chroma_ready_low = cycle;
      end
      ready <= !(PLANE == 1 && cb_hold) && !(PLANE == 2 && cr_hold) && ((chroma_ready_percent >= 100) || chroma_random.chance(chroma_ready_percent));
    end
  end

endmodule
