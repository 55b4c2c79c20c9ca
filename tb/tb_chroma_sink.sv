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
        ready_low = cycle;
      end
      ready <= !(PLANE == 1 && cb_hold) && !(PLANE == 2 && cr_hold) && ((chroma_ready_percent >= 100) || chroma_random.chance(chroma_ready_percent));
    end
  end

endmodule
