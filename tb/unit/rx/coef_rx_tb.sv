// ============================================================================
// coef_rx_tb.sv : unit testbench of the coefficient receiver
// ============================================================================

module coef_rx_tb
  import ilkley_pkg::*;
#(
  parameter int COEF_DEPTH   = 64,
  parameter int JOB_DEPTH    = 8,
  parameter int STREAM_DEPTH = 8
);

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic        coef_header = 1'b0;
  logic [63:0] coef_data = '0;
  logic        job_valid;
  logic        job_ready = 1'b0;
  logic        job_header;
  logic [63:0] job_data;
  logic        cb_hdr_valid;
  logic        cb_hdr_ready = 1'b0;
  tb_header_t  cb_hdr;
  logic        cr_hdr_valid;
  logic        cr_hdr_ready = 1'b0;
  tb_header_t  cr_hdr;
  logic [2:0]  stall;
  tb_header_t  last_header;

  always #5 clk = ~clk;

  coef_rx #(
    .COEF_DEPTH   (COEF_DEPTH),
    .JOB_DEPTH    (JOB_DEPTH),
    .STREAM_DEPTH (STREAM_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_header  (coef_header),
    .coef_data    (coef_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_header   (job_header),
    .job_data     (job_data),
    .cb_hdr_valid (cb_hdr_valid),
    .cb_hdr_ready (cb_hdr_ready),
    .cb_hdr       (cb_hdr),
    .cr_hdr_valid (cr_hdr_valid),
    .cr_hdr_ready (cr_hdr_ready),
    .cr_hdr       (cr_hdr),
    .stall        (stall),
    .last_header  (last_header)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // own generator, so that a seed repeats a run
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd(int unsigned n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return int'((rng_state >> 11) % 64'(n));
  endfunction

  function automatic bit chance(int pct);
    return rnd(100) < pct;
  endfunction

  // ==========================================================================
  // Stream model
  // ==========================================================================

  typedef struct {
    int          loop;
    logic [63:0] word;
    tb_header_t  expect_header;
    bit          job;
    int          beats;
    int          first;
    bit          cclm;
    bit          joint;
    bit          act;
    bit          needs_residual;
    int          cb_id;
    int          cr_id;
    int          part_cb;
    int          part_cr;
  } tb_rec_t;

  // TB ids in stream order; a class, since one simulator mishandles arrays
  // of queues indexed by a variable
  class id_list;
    int items[$];

    function void push(int id);
      items.push_back(id);
    endfunction

    function int pop();
      return items.pop_front();
    endfunction

    function int front();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function int at(int k);
      return items[k];
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  tb_rec_t     tbs[$];
  logic [64:0] beats[$];
  int          beat_id[$];
  int          accept_cycle[$];
  id_list      exp_job[3];
  id_list      exp_hdr[3];
  id_list      pred_list[3];
  id_list      job_order[3];
  int          luma_ids[$];
  int          chroma_ids[$];
  int          luma_done_at[int];

  // knobs of the current phase
  int link_gap_pct;
  int job_ready_pct;
  int hdr_ready_pct;
  int luma_drain_pct;
  int chroma_drain_pct;
  int luma_recon_delay;
  int pred_delay_max;
  int residual_slots;
  int pred_slots;
  bit shared_core;
  int order_checks = 3;

  function automatic int size_code(bit act);
    int r;
    r = int'(rnd(100));
    if (r < 40) return 0;
    if (r < 65) return 1;
    if (r < 85) return 2;
    if (r < 95 || act) return 3;
    return 4;
  endfunction

  function automatic int add_tb(int loop, int lw, int lh, int tree, int mode, bit act,
                                int joint_mode, bit joint_sign, bit coded);
    tb_rec_t    rec;
    tb_header_t h;
    int         id;
    int         w;
    int         hh;

    id = tbs.size();
    h = '0;
    h.comp        = 2'(loop);
    h.log2w_m2    = 3'(lw);
    h.log2h_m2    = 3'(lh);
    h.x           = 12'(id);
    h.y           = 12'(id >> 12);
    h.cu_log2w_m2 = 3'(rnd(6));
    h.cu_log2h_m2 = 3'(rnd(6));
    h.tree        = 2'(tree);
    h.mode        = 7'(mode);
    h.act         = act;
    h.joint_mode  = 2'(joint_mode);
    h.joint_sign  = joint_sign;
    h.coded       = coded;

    rec.expect_header = h;
    // reserved bits set now and then; the receiver must ignore them
    if (chance(20)) begin
      h.reserved = 12'(rnd(4096));
    end

    w  = (lw > 3) ? 32 : (4 << lw);
    hh = (lh > 3) ? 32 : (4 << lh);

    rec.loop           = loop;
    rec.word           = 64'(h);
    rec.job            = coded || act;
    rec.beats          = coded ? (w * hh / 4) : 0;
    rec.first          = beats.size();
    rec.cclm           = (mode >= 81) && (mode <= 83);
    rec.joint          = (joint_mode != 0);
    rec.act            = act;
    rec.needs_residual = coded || act || (joint_mode != 0);
    rec.cb_id          = -1;
    rec.cr_id          = -1;
    rec.part_cb        = -1;
    rec.part_cr        = -1;
    tbs.push_back(rec);

    beats.push_back({1'b1, 64'(h)});
    beat_id.push_back(id);
    for (int b = 0; b < rec.beats; b++) begin
      beats.push_back({1'b0, 32'(rnd(32'hFFFF_FFFF)), 32'(rnd(32'hFFFF_FFFF))});
      beat_id.push_back(id);
    end
    return id;
  endfunction

  // joint Cb-Cr transform unit: the coded TB is Cb for modes 1 and 2, Cr for mode 3
  task automatic add_chroma_pair(int lw, int lh, int tree, int mode, bit act, int joint_mode);
    bit joint_sign;
    int cb;
    int cr;
    bit coded_cb;
    bit coded_cr;

    joint_sign = chance(50);
    if (joint_mode != 0) begin
      coded_cb = (joint_mode != 3);
      coded_cr = (joint_mode == 3);
    end else begin
      coded_cb = chance(50);
      coded_cr = chance(50);
    end
    cb = add_tb(1, lw, lh, tree, mode, act, joint_mode, joint_sign, coded_cb);
    cr = add_tb(2, lw, lh, tree, mode, act, joint_mode, joint_sign, coded_cr);
    tbs[cb].part_cb = cb;
    tbs[cb].part_cr = cr;
    tbs[cr].part_cb = cb;
    tbs[cr].part_cr = cr;
  endtask

  function automatic int chroma_mode(int cclm_pct);
    return chance(cclm_pct) ? 81 + int'(rnd(3)) : int'(rnd(67));
  endfunction

  function automatic int joint_mode_pick(int joint_pct);
    return chance(joint_pct) ? 1 + int'(rnd(3)) : 0;
  endfunction

  task automatic gen_single_cu(int act_pct, int cclm_pct, int joint_pct);
    bit act;
    int tus;
    int luma_mode;
    int mode;

    act       = chance(act_pct);
    tus       = 1 + int'(rnd(3));
    luma_mode = int'(rnd(67));
    mode      = act ? luma_mode : chroma_mode(cclm_pct);
    for (int t = 0; t < tus; t++) begin
      int lw;
      int lh;
      int y;
      lw = size_code(act);
      lh = size_code(act);
      if (act) begin
        y = add_tb(0, lw, lh, 0, luma_mode, 1'b1, 0, 1'b0, chance(60));
        add_chroma_pair(lw, lh, 0, mode, 1'b1, joint_mode_pick(joint_pct));
        tbs[y].cb_id = y + 1;
        tbs[y].cr_id = y + 2;
      end else begin
        if (chance(70)) begin
          y = add_tb(0, lw, lh, 0, luma_mode, 1'b0, 0, 1'b0, 1'b1);
        end
        add_chroma_pair(lw, lh, 0, mode, 1'b0, joint_mode_pick(joint_pct));
      end
    end
  endtask

  task automatic gen_dual_unit(int cclm_pct, int joint_pct);
    int lumas;
    int pairs;

    lumas = 1 + int'(rnd(10));
    pairs = 1 + int'(rnd(8));
    for (int i = 0; i < lumas; i++) begin
      void'(add_tb(0, size_code(0), size_code(0), 1, int'(rnd(67)), 1'b0, 0, 1'b0, 1'b1));
    end
    for (int i = 0; i < pairs; i++) begin
      add_chroma_pair(size_code(0), size_code(0), 2, chroma_mode(cclm_pct), 1'b0,
                      joint_mode_pick(joint_pct));
    end
  endtask

  task automatic gen_random_stream(int count);
    int act_pct;
    int cclm_pct;
    int joint_pct;
    int dual_pct;

    act_pct   = int'(rnd(40));
    cclm_pct  = int'(rnd(60));
    joint_pct = int'(rnd(50));
    dual_pct  = int'(rnd(60));
    while (tbs.size() < count) begin
      if (chance(dual_pct)) begin
        gen_dual_unit(cclm_pct, joint_pct);
      end else begin
        gen_single_cu(act_pct, cclm_pct, joint_pct);
      end
    end
  endtask

  // Every combination of ACT coded flags and joint placement, then plain and
  // CCLM 4x4 TUs, all 4x4 so that each beat's latency can be read off.
  task automatic gen_latency_stream();
    for (int combo = 0; combo < 8; combo++) begin
      int y;
      int cb;
      int cr;
      y  = add_tb(0, 0, 0, 0, 18, 1'b1, 0, 1'b0, combo[0]);
      cb = add_tb(1, 0, 0, 0, 18, 1'b1, 0, 1'b0, combo[1]);
      cr = add_tb(2, 0, 0, 0, 18, 1'b1, 0, 1'b0, combo[2]);
      tbs[y].cb_id = cb;
      tbs[y].cr_id = cr;
    end
    for (int jm = 1; jm < 4; jm++) begin
      int y;
      y = add_tb(0, 0, 0, 0, 50, 1'b1, 0, 1'b0, 1'b1);
      add_chroma_pair(0, 0, 0, 50, 1'b1, jm);
      tbs[y].cb_id = y + 1;
      tbs[y].cr_id = y + 2;
    end
    for (int i = 0; i < 24; i++) begin
      void'(add_tb(0, 0, 0, 0, 1, 1'b0, 0, 1'b0, 1'b1));
      add_chroma_pair(0, 0, 0, (i % 3 == 0) ? 81 + i % 3 : 0, 1'b0, i % 4);
    end
  endtask

  // Three streams that deadlock a transform with one TB in flight unless
  // chroma jobs also wait for the luma that an earlier uncoded CCLM TB of
  // their loop needs, for an earlier joint job whose partner TB sits in their
  // loop, and (with the shared prediction core) for an earlier job of the
  // other chroma loop. The long TB ahead of each sets the round robin so that
  // the later chroma job would be granted first.
  task automatic gen_counterexample_stream();
    void'(add_tb(0, 3, 3, 0, 0, 1'b0, 0, 1'b0, 1'b1));
    void'(add_tb(1, 3, 3, 0, 0, 1'b0, 0, 1'b0, 1'b0));
    void'(add_tb(2, 3, 3, 0, 0, 1'b0, 0, 1'b0, 1'b0));
    void'(add_tb(0, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b1));
    void'(add_tb(1, 0, 0, 0, 81, 1'b0, 0, 1'b0, 1'b0));
    void'(add_tb(2, 0, 0, 0, 81, 1'b0, 0, 1'b0, 1'b0));
    void'(add_tb(1, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b1));
    void'(add_tb(2, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b0));

    void'(add_tb(1, 3, 3, 0, 0, 1'b0, 0, 1'b0, 1'b1));
    void'(add_tb(2, 3, 3, 0, 0, 1'b0, 0, 1'b0, 1'b0));
    add_chroma_pair(0, 0, 0, 0, 1'b0, 2);
    void'(add_tb(1, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b0));
    void'(add_tb(2, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b1));

    void'(add_tb(0, 3, 3, 0, 0, 1'b0, 0, 1'b0, 1'b1));
    void'(add_tb(1, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b0));
    void'(add_tb(2, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b1));
    void'(add_tb(1, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b1));
    void'(add_tb(2, 0, 0, 0, 0, 1'b0, 0, 1'b0, 1'b0));
  endtask

  task automatic build_expectations();
    for (int l = 0; l < 3; l++) begin
      exp_job[l].clear();
      exp_hdr[l].clear();
      job_order[l].clear();
    end
    luma_ids.delete();
    chroma_ids.delete();
    luma_done_at.delete();
    foreach (tbs[i]) begin
      if (tbs[i].job) begin
        exp_job[tbs[i].loop].push(i);
        job_order[tbs[i].loop].push(i);
      end
      if (tbs[i].loop != 0) begin
        exp_hdr[tbs[i].loop].push(i);
        chroma_ids.push_back(i);
      end
      if (tbs[i].loop == 0 && tbs[i].job) begin
        luma_ids.push_back(i);
      end
    end
    accept_cycle.delete();
    foreach (beats[i]) begin
      accept_cycle.push_back(-1);
    end
  endtask

  // ==========================================================================
  // Test state
  // ==========================================================================

  int  cycle = 0;
  int  errors = 0;
  int  idle_cycles = 0;
  bit  progress;
  bit  running = 1'b0;
  bit  measure_latency = 1'b0;
  int  latency_min;
  int  latency_max;
  int  latency_beats;
  int  stall_seen[3];

  task automatic fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ==========================================================================
  // Link driver
  // ==========================================================================

  int link_index = 0;

  always @(posedge clk) begin
    if (!rst_n || !running) begin
      coef_valid <= 1'b0;
    end else begin
      bit moved;
      moved = coef_valid && coef_ready;
      if (moved) begin
        accept_cycle[link_index] = cycle;
        link_index++;
        progress = 1'b1;
      end
      if (!coef_valid || moved) begin
        if (link_index < beats.size() && !chance(link_gap_pct)) begin
          coef_valid  <= 1'b1;
          coef_header <= beats[link_index][64];
          coef_data   <= beats[link_index][63:0];
        end else begin
          coef_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Transform model and job stream checker
  // ==========================================================================

  // The transform holds a few TBs and returns their residuals in grant order.
  // An ACT unit is one entry with three parts.
  typedef struct {
    int parts[3];
    bit drained[3];
    int open_jobs;
  } entry_t;

  entry_t residual_q[$];
  int     cur_id = -1;
  int     cur_left = 0;
  int     cur_beat = 0;
  int     group_next[$];

  // copy and write back, as a part select inside a queue element is not
  // an lvalue in every simulator
  task automatic mark_drained(int part);
    entry_t e;
    e = residual_q[0];
    e.drained[part] = 1'b1;
    residual_q[0] = e;
  endtask

  task automatic close_job();
    entry_t e;
    e = residual_q[residual_q.size() - 1];
    e.open_jobs--;
    residual_q[residual_q.size() - 1] = e;
  endtask

  function automatic bit earlier_pending(int loop, int id);
    return exp_job[loop].size() != 0 && exp_job[loop].front() < id;
  endfunction

  // Order rules, checked on every chroma job header. Level 1 checks the
  // CCLM and joint rules, level 2 adds the CCLM barrier of uncoded TBs and
  // the joint jobs of the other loop, level 3 every earlier job of the other
  // loop. Level 0 leaves deadlock as the only symptom of a broken rule.
  task automatic check_order(int id);
    tb_rec_t rec;
    int      other;
    int      barrier;

    rec   = tbs[id];
    other = 3 - rec.loop;
    if (order_checks == 0) begin
      return;
    end
    if (rec.cclm && earlier_pending(0, id)) begin
      fail($sformatf("CCLM job %0d granted before an earlier luma job %0d", id, exp_job[0].front()));
    end
    if (rec.joint && earlier_pending(other, id)) begin
      fail($sformatf("joint job %0d granted before earlier job %0d of loop %0d", id,
                     exp_job[other].front(), other));
    end
    if (order_checks == 1) begin
      return;
    end

    // latest CCLM TB of this loop up to this job
    barrier = -1;
    for (int i = id; i >= 0; i--) begin
      if (tbs[i].loop == rec.loop && tbs[i].cclm) begin
        barrier = i;
        break;
      end
    end
    if (barrier >= 0 && earlier_pending(0, barrier)) begin
      fail($sformatf("job %0d granted before luma job %0d that CCLM TB %0d needs", id,
                     exp_job[0].front(), barrier));
    end
    for (int k = 0; k < exp_job[other].size(); k++) begin
      if (exp_job[other].at(k) >= id) begin
        break;
      end
      if (tbs[exp_job[other].at(k)].joint) begin
        fail($sformatf("job %0d granted before joint job %0d of the other loop", id,
                       exp_job[other].at(k)));
      end
    end
    if (order_checks == 2) begin
      return;
    end

    if (earlier_pending(other, id)) begin
      fail($sformatf("chroma job %0d granted before earlier job %0d of the other loop", id,
                     exp_job[other].front()));
    end
  endtask

  task automatic take_job_beat(logic header, logic [63:0] data);
    if (header) begin
      tb_header_t h;
      int         id;
      tb_rec_t    rec;

      h  = tb_header_t'(data);
      id = int'({h.y, h.x});
      if (cur_left != 0) begin
        fail($sformatf("header of TB %0d inside TB %0d", id, cur_id));
      end
      if (id >= tbs.size()) begin
        fail($sformatf("unknown TB %0d on the job stream", id));
        return;
      end
      rec = tbs[id];
      if (data !== 64'(rec.expect_header)) begin
        fail($sformatf("job header of TB %0d is %h, expected %h", id, data, rec.expect_header));
      end
      if (exp_job[rec.loop].size() == 0 || exp_job[rec.loop].front() != id) begin
        fail($sformatf("job TB %0d out of order in loop %0d", id, rec.loop));
      end

      if (group_next.size() != 0) begin
        if (id != group_next[0]) begin
          fail($sformatf("ACT unit broken: TB %0d where TB %0d was due", id, group_next[0]));
        end
        void'(group_next.pop_front());
      end else begin
        entry_t e;
        e.parts     = '{-1, -1, -1};
        e.drained   = '{1'b1, 1'b1, 1'b1};
        e.open_jobs = rec.act ? 3 : 1;
        if (rec.act) begin
          if (rec.loop != 0) begin
            fail($sformatf("ACT chroma TB %0d granted alone", id));
          end
          if (earlier_pending(1, rec.cb_id) || earlier_pending(2, rec.cr_id)) begin
            fail($sformatf("ACT unit %0d granted before earlier chroma jobs", id));
          end
          e.parts = '{id, rec.cb_id, rec.cr_id};
          group_next.push_back(rec.cb_id);
          group_next.push_back(rec.cr_id);
        end else if (rec.loop == 0) begin
          e.parts[0] = id;
        end else begin
          check_order(id);
          if (rec.joint) begin
            e.parts[1] = rec.part_cb;
            e.parts[2] = rec.part_cr;
          end else begin
            e.parts[rec.loop] = id;
          end
        end
        for (int l = 0; l < 3; l++) begin
          e.drained[l] = (e.parts[l] < 0);
        end
        residual_q.push_back(e);
      end

      void'(exp_job[rec.loop].pop());
      cur_id   = id;
      cur_left = rec.beats;
      cur_beat = 0;
      if (cur_left == 0) begin
        close_job();
      end
      note_latency(rec.first);
    end else begin
      if (cur_left == 0) begin
        fail("coefficient beat outside a TB");
        return;
      end
      if (data !== beats[tbs[cur_id].first + 1 + cur_beat][63:0]) begin
        fail($sformatf("TB %0d beat %0d is %h, expected %h", cur_id, cur_beat, data,
                       beats[tbs[cur_id].first + 1 + cur_beat][63:0]));
      end
      note_latency(tbs[cur_id].first + 1 + cur_beat);
      cur_beat++;
      cur_left--;
      if (cur_left == 0) begin
        close_job();
      end
    end
  endtask

  task automatic note_latency(int index);
    int latency;
    latency = cycle - accept_cycle[index];
    if (accept_cycle[index] < 0) begin
      fail($sformatf("beat %0d left before it was accepted", index));
    end
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_beats++;
    if (measure_latency && latency != 2) begin
      fail($sformatf("beat %0d took %0d cycles with an idle consumer", index, latency));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n || !running) begin
      job_ready <= 1'b0;
    end else begin
      bit next_header;
      if (job_valid && job_ready) begin
        take_job_beat(job_header, job_data);
        progress = 1'b1;
      end

      // luma residuals drain to the luma partition
      if (residual_q.size() != 0 && residual_q[0].open_jobs == 0
          && !residual_q[0].drained[0] && chance(luma_drain_pct)) begin
        mark_drained(0);
        luma_done_at[residual_q[0].parts[0]] = cycle + int'(rnd(luma_recon_delay + 1));
        progress = 1'b1;
      end
      if (residual_q.size() != 0 && residual_q[0].drained[0] && residual_q[0].drained[1]
          && residual_q[0].drained[2] && residual_q[0].open_jobs == 0) begin
        void'(residual_q.pop_front());
      end

      next_header = (cur_left == 0);
      job_ready <= chance(job_ready_pct)
                && (!next_header || group_next.size() != 0 || residual_q.size() < residual_slots);
    end
  end

  // ==========================================================================
  // Chroma loop models and header stream checkers
  // ==========================================================================

  // With shared_core set, one prediction core serves both planes and takes
  // their TBs one at a time in the merged stream order; its timer is
  // pred_wait[0]. Otherwise each plane has a core of its own.
  bit pred_got_residual[3];
  int pred_wait[3];
  int luma_ptr;
  int chroma_ptr;

  function automatic bit luma_ready_for(int id);
    while (luma_ptr < luma_ids.size() && luma_done_at.exists(luma_ids[luma_ptr])
           && luma_done_at[luma_ids[luma_ptr]] <= cycle) begin
      luma_ptr++;
    end
    return luma_ptr == luma_ids.size() || luma_ids[luma_ptr] > id;
  endfunction

  task automatic take_header(int plane, tb_header_t h);
    int id;
    id = int'({h.y, h.x});
    if (exp_hdr[plane].size() == 0) begin
      fail($sformatf("unexpected header on plane %0d", plane));
      return;
    end
    if (h !== tbs[exp_hdr[plane].front()].expect_header) begin
      fail($sformatf("plane %0d header %h, expected TB %0d", plane, h, exp_hdr[plane].front()));
    end
    void'(exp_hdr[plane].pop());
    pred_list[plane].push(id);
  endtask

  task automatic run_pred(int plane);
    int      id;
    int      core;
    tb_rec_t rec;
    bit      ready;

    if (pred_list[plane].size() == 0) begin
      return;
    end
    id   = pred_list[plane].front();
    rec  = tbs[id];
    core = shared_core ? 0 : plane;
    if (shared_core && id != chroma_ids[chroma_ptr]) begin
      return;
    end

    if (rec.needs_residual && !pred_got_residual[plane]) begin
      if (residual_q.size() != 0 && residual_q[0].open_jobs == 0
          && !residual_q[0].drained[plane] && residual_q[0].parts[plane] == id
          && chance(chroma_drain_pct)) begin
        mark_drained(plane);
        pred_got_residual[plane] = 1'b1;
        progress = 1'b1;
      end
    end

    ready = (!rec.needs_residual || pred_got_residual[plane]) && (!rec.cclm || luma_ready_for(id));
    if (ready) begin
      if (pred_wait[core] == 0) begin
        void'(pred_list[plane].pop());
        pred_got_residual[plane] = 1'b0;
        pred_wait[core] = int'(rnd(pred_delay_max + 1));
        chroma_ptr++;
        progress = 1'b1;
      end else begin
        pred_wait[core]--;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n || !running) begin
      cb_hdr_ready <= 1'b0;
      cr_hdr_ready <= 1'b0;
    end else begin
      if (cb_hdr_valid && cb_hdr_ready) begin
        take_header(1, cb_hdr);
        progress = 1'b1;
      end
      if (cr_hdr_valid && cr_hdr_ready) begin
        take_header(2, cr_hdr);
        progress = 1'b1;
      end
      if (!shared_core) begin
        run_pred(1);
        run_pred(2);
      end else if (chroma_ptr < chroma_ids.size()) begin
        run_pred(tbs[chroma_ids[chroma_ptr]].loop);
      end
      cb_hdr_ready <= chance(hdr_ready_pct) && (pred_list[1].size() < pred_slots);
      cr_hdr_ready <= chance(hdr_ready_pct) && (pred_list[2].size() < pred_slots);
    end
  end

  // ==========================================================================
  // Status checkers
  // ==========================================================================

  // last_header steps through the headers in stream order
  int         last_index;
  tb_header_t last_seen;

  // Stall flags are checked against a model of the job FIFOs: pushes are
  // read from the receiver, pops and the ACT unit from the job register.
  // The flag registered at an edge belongs to the cycle before it.
  int model_count[3];
  int popped_count[3];
  bit model_group;
  int group_tbs_left;
  int load_left;
  bit sampled;
  bit push_sample[3];
  bit head_valid_sample[3];
  bit head_act_sample[3];
  bit group_sample;
  bit space_sample;

  always @(negedge clk) begin
    if (rst_n && running) begin
      bit loaded;
      int pop_loop;
      int id;

      if (last_header !== last_seen) begin
        if (last_index + 1 < tbs.size()
            && last_header === tbs[last_index + 1].expect_header) begin
          last_index++;
        end else begin
          fail($sformatf("last_header %h is not the next accepted header", last_header));
        end
        last_seen = last_header;
      end

      loaded   = space_sample && job_valid;
      pop_loop = -1;
      id       = -1;
      if (loaded && job_header) begin
        id       = int'({job_data[31:20], job_data[19:8]});
        pop_loop = (id < tbs.size()) ? tbs[id].loop : -1;
      end

      for (int l = 0; l < 3; l++) begin
        bit expected;
        expected = head_valid_sample[l] && (pop_loop != l)
                && !(l != 0 && group_sample && head_act_sample[l]);
        if (stall[l]) begin
          stall_seen[l]++;
        end
        if (sampled && stall[l] !== expected) begin
          fail($sformatf("stall flag of loop %0d is %b, expected %b", l, stall[l], expected));
        end
        model_count[l] += int'(push_sample[l]);
        if (pop_loop == l) begin
          model_count[l]--;
          popped_count[l]++;
        end
      end

      // ACT unit from the first header to the last beat of its Cr TB
      if (loaded) begin
        bit tb_end;
        tb_end = 1'b0;
        if (job_header) begin
          if (id >= 0 && id < tbs.size()) begin
            if (tbs[id].act && tbs[id].loop == 0) begin
              model_group    = 1'b1;
              group_tbs_left = 3;
            end
            load_left = tbs[id].beats;
            tb_end    = (load_left == 0);
          end
        end else begin
          load_left--;
          tb_end = (load_left == 0);
        end
        if (tb_end && model_group) begin
          group_tbs_left--;
          model_group = (group_tbs_left != 0);
        end
      end

      for (int l = 0; l < 3; l++) begin
        push_sample[l]       = dut.job_push[l];
        head_valid_sample[l] = (model_count[l] > 0) || dut.job_push[l];
        head_act_sample[l]   = (popped_count[l] < job_order[l].size())
                            && tbs[job_order[l].at(popped_count[l])].act;
      end
      group_sample = model_group;
      space_sample = !job_valid || job_ready;
      sampled      = 1'b1;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  function automatic bit phase_done();
    if (link_index != beats.size()) return 1'b0;
    if (cur_left != 0 || group_next.size() != 0 || residual_q.size() != 0) return 1'b0;
    for (int l = 0; l < 3; l++) begin
      if (exp_job[l].size() != 0 || exp_hdr[l].size() != 0 || pred_list[l].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic start_phase();
    build_expectations();
    link_index  = 0;
    cur_id      = -1;
    cur_left    = 0;
    cur_beat    = 0;
    luma_ptr    = 0;
    chroma_ptr  = 0;
    last_index  = -1;
    last_seen   = last_header;
    group_next.delete();
    residual_q.delete();
    for (int l = 0; l < 3; l++) begin
      pred_list[l].clear();
      pred_got_residual[l] = 1'b0;
      pred_wait[l]         = 0;
      model_count[l]       = 0;
      popped_count[l]      = 0;
      push_sample[l]       = 1'b0;
      head_valid_sample[l] = 1'b0;
    end
    model_group   = 1'b0;
    sampled       = 1'b0;
    latency_min   = 1 << 30;
    latency_max   = 0;
    latency_beats = 0;
    idle_cycles   = 0;
    running       = 1'b1;
  endtask

  task automatic clear_stream();
    tbs.delete();
    beats.delete();
    beat_id.delete();
  endtask

  // runs until everything is drained; a long stretch without any movement is a deadlock
  task automatic run_phase(string name, int reset_at);
    int start;
    start = cycle;
    start_phase();
    while (!phase_done()) begin
      @(posedge clk);
      #1;
      if (reset_at >= 0 && cycle - start == reset_at) begin
        running = 1'b0;
        check_reset();
        return;
      end
      if (progress) begin
        idle_cycles = 0;
        progress    = 1'b0;
      end else begin
        idle_cycles++;
        if (idle_cycles > 4000) begin
          fail($sformatf("%s: deadlock, nothing moved for 4000 cycles (link %0d of %0d beats, jobs left %0d %0d %0d)",
                         name, link_index, beats.size(), exp_job[0].size(), exp_job[1].size(),
                         exp_job[2].size()));
          $fatal(1, "deadlock");
        end
      end
    end
    @(posedge clk);
    running = 1'b0;
    repeat (4) @(posedge clk);
    if (last_header !== tbs[tbs.size() - 1].expect_header) begin
      fail($sformatf("%s: last_header %h after the stream, expected %h", name, last_header,
                     tbs[tbs.size() - 1].expect_header));
    end
    if (job_valid || cb_hdr_valid || cr_hdr_valid || stall != 3'b000) begin
      fail($sformatf("%s: outputs busy after the stream", name));
    end
    $display("%s: %0d TBs, %0d beats, %0d cycles, latency %0d to %0d over %0d beats",
             name, tbs.size(), beats.size(), cycle - start, latency_min, latency_max,
             latency_beats);
  endtask

  // reset in mid traffic: every valid and ready output falls and stays low
  // until the cycle after release
  task automatic check_reset();
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      #1;
      if (coef_ready !== 1'b0) begin
        fail("coef_ready high in reset");
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    #1;
    if (coef_ready !== 1'b0) begin
      fail("coef_ready high before the first edge after reset release");
    end
    if (job_valid !== 1'b0 || cb_hdr_valid !== 1'b0 || cr_hdr_valid !== 1'b0) begin
      fail("valid output high after reset");
    end
    if (stall !== 3'b000 || last_header !== '0) begin
      fail("stall or last_header not cleared by reset");
    end
    @(posedge clk);
    #1;
    if (coef_ready !== 1'b1) begin
      fail("coef_ready low in the first cycle after reset");
    end
    $display("reset in mid traffic: checked");
  endtask

  task automatic random_knobs();
    link_gap_pct     = (rnd(4) == 0) ? 0 : int'(rnd(60));
    job_ready_pct    = (rnd(4) == 0) ? 100 : 20 + int'(rnd(81));
    hdr_ready_pct    = (rnd(4) == 0) ? 100 : 20 + int'(rnd(81));
    luma_drain_pct   = 30 + int'(rnd(71));
    chroma_drain_pct = 30 + int'(rnd(71));
    luma_recon_delay = int'(rnd(9));
    pred_delay_max   = int'(rnd(20));
    residual_slots   = 1 + int'(rnd(3));
    pred_slots       = 1 + int'(rnd(2));
    shared_core      = chance(75);
  endtask

  task automatic idle_knobs();
    link_gap_pct     = 0;
    job_ready_pct    = 100;
    hdr_ready_pct    = 100;
    luma_drain_pct   = 100;
    chroma_drain_pct = 100;
    luma_recon_delay = 0;
    pred_delay_max   = 0;
    residual_slots   = 1000;
    pred_slots       = 1000;
    shared_core      = 1'b1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    int tb_count;
    int rounds;

    seed     = 1;
    tb_count = 1500;
    rounds   = 3;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tbs=%d", tb_count));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("order_checks=%d", order_checks));
    rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int l = 0; l < 3; l++) begin
      exp_job[l]   = new();
      exp_hdr[l]   = new();
      pred_list[l] = new();
      job_order[l] = new();
    end
    $display("coef_rx_tb: seed %0d, FIFO depths %0d/%0d/%0d", seed, COEF_DEPTH, JOB_DEPTH,
             STREAM_DEPTH);

    repeat (8) @(negedge clk);
    if (coef_ready !== 1'b0) begin
      fail("coef_ready high in reset");
    end
    rst_n = 1'b1;
    @(posedge clk);

    // idle consumer: every beat takes exactly two cycles from link to job stream
    clear_stream();
    gen_latency_stream();
    idle_knobs();
    measure_latency = 1'b1;
    run_phase("latency", -1);
    measure_latency = 1'b0;

    clear_stream();
    gen_counterexample_stream();
    idle_knobs();
    job_ready_pct  = 10;
    residual_slots = 1;
    run_phase("counterexamples", -1);

    for (int r = 0; r < rounds; r++) begin
      clear_stream();
      gen_random_stream(tb_count);
      random_knobs();
      $display("round %0d: gap %0d%%, job ready %0d%%, header ready %0d%%, slots %0d, pred slots %0d, shared core %0d",
               r, link_gap_pct, job_ready_pct, hdr_ready_pct, residual_slots, pred_slots, shared_core);
      run_phase($sformatf("round %0d", r), -1);
    end

    clear_stream();
    gen_random_stream(tb_count);
    random_knobs();
    run_phase("reset", 200 + int'(rnd(2000)));
    @(posedge clk);

    clear_stream();
    gen_random_stream(tb_count / 2);
    random_knobs();
    run_phase("after reset", -1);

    $display("stall flags seen: luma %0d, Cb %0d, Cr %0d cycles", stall_seen[0], stall_seen[1],
             stall_seen[2]);
    if (stall_seen[0] == 0 || stall_seen[1] == 0 || stall_seen[2] == 0) begin
      fail("a stall flag never rose");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

endmodule
