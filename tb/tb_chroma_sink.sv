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

  // ready held low from a beat of a TB until the test releases it
  int     hold_block  = NONE;
  int     hold_beats  = 0;
  longint held_at     = -1;

  initial begin
    ready = 1'b0;
  end

  function automatic void flush();
    block_index = 0;
    beat_index  = 0;
    hold_block  = NONE;
    held_at     = -1;
  endfunction

  function automatic bit holding();
    return hold_block != NONE && (block_index > hold_block || (block_index == hold_block && beat_index >= hold_beats));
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

  // Cycle by which the luma partition model had reconstructed every sample of a
  // request, or -1 while some are still owed.
  function automatic longint reconstructed_at(tb_request request);
    longint latest;
    int     owner;
    latest = 0;
    for (int y = request.y; y < request.y + request.h && y < seg.pic_h; y++) begin
      for (int x = request.x; x < request.x + request.w && x < seg.pic_w; x++) begin
        owner = seg.owner(x, y);
        if (owner != NONE) begin
          if (seg.luma_blocks[owner].reconstructed < 0) begin
            return -1;
          end
          if (seg.luma_blocks[owner].reconstructed > latest) begin
            latest = seg.luma_blocks[owner].reconstructed;
          end
        end
      end
    end
    return latest;
  endfunction

  function automatic bit is_co_located(tb_request request, tb_block block);
    return request.x == block.x && request.y == block.y && request.w == block.w && request.h == block.h;
  endfunction

  // Cycle from which a CCLM TB's luma counts as delivered, or -1 while that
  // cannot be told. The block may request a CCLM TB's luma once its header is
  // taken, every earlier 64x64 unit has ended and the CCLM TB before it in the
  // merged order has had its luma, and nothing else lets it wait. Each of its
  // requests from then on, with any unit-end request between, is counted at the
  // model's stated latency and one beat per cycle. A request sent later, or luma
  // taken later, is the block's own wait and counts against it, so the earlier
  // of that time and the luma partition's actual offer is taken.
  function automatic longint luma_delivered_at(tb_block block);
    int     consumed;
    int     found;
    int     latency;
    longint chain_end;
    longint start;
    longint ready;
    longint offered;
    tb_block other;

    latency   = (luma_latency > 0) ? luma_latency : 8;
    consumed  = -1;
    chain_end = 0;
    foreach (seg.blocks[i]) begin
      other = seg.blocks[i];
      if (other.comp == 0 || other.mode < 81) begin
        continue;
      end
      found = NONE;
      for (int r = consumed + 1; r < luma_requests.size(); r++) begin
        if (is_co_located(luma_requests[r], other)) begin
          found = r;
          break;
        end
      end
      if (found == NONE || other.link_first < 0) begin
        return -1;
      end

      start = (chain_end > other.link_first) ? chain_end : other.link_first;
      for (int u = 0; u < other.unit; u++) begin
        if (seg.units[u].end_cycle < 0) begin
          return -1;
        end
        if (seg.units[u].end_cycle > start) begin
          start = seg.units[u].end_cycle;
        end
      end
      ready = reconstructed_at(luma_requests[found]);
      if (ready < 0) begin
        return -1;
      end
      if (ready > start) begin
        start = ready;
      end
      chain_end = start;
      for (int r = consumed + 1; r <= found; r++) begin
        chain_end += latency + luma_requests[r].w * luma_requests[r].h / 4;
      end
      consumed = found;

      if (other == block) begin
        // a luma partition under back-pressure may be slower than stated
        offered = luma_requests[found].offered;
        if (offered >= 0) begin
          offered += luma_requests[found].w * luma_requests[found].h / 4;
        end
        if (req_ready_percent < 100 || rec_gap_percent > 0) begin
          return offered;
        end
        if (offered >= 0 && offered < chain_end) begin
          return offered;
        end
        return chain_end;
      end
    end
    return -1;
  endfunction

  // Every dependent TB: its first beat leaves within 15 cycles of the previous
  // TB's last beat in its group, with both groups ready since then, its header
  // taken before the previous TB started, its residual waiting and, for CCLM,
  // its luma delivered.
  function automatic void check_chain_every(tb_block block, tb_block previous);
    longint residual;
    longint interval;
    longint luma;
    string  luma_note;
    if (chroma_ready_percent < 100 || chroma_ready_low >= previous.out_last) begin
      return;
    end
    if (block.act && res_ready_low >= previous.out_last) begin
      return;
    end
    luma_note = "";
    if (block.mode >= 81) begin
      luma = luma_delivered_at(block);
      if (luma < 0 || luma > previous.out_last) begin
        return;
      end
      luma_note = $sformatf(" (luma counted from cycle %0d)", luma);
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
      tb_error($sformatf("%s: first beat %0d cycles after the last beat of %s, bound 15%s",
                         block.describe(), interval, previous.describe(), luma_note));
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
      if (holding() && held_at < 0) begin
        held_at = cycle;
      end
      ready <= !(PLANE == 1 && cb_hold) && !(PLANE == 2 && cr_hold) && !holding() && ((chroma_ready_percent >= 100) || chroma_random.chance(chroma_ready_percent));
    end
  end

endmodule
