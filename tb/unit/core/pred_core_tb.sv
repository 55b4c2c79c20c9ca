// ============================================================================
// pred_core_tb.sv : self-checking testbench of the prediction core
// ============================================================================

module pred_core_tb;

  import pred_core_model_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  // ==========================================================================
  // Settings
  // ==========================================================================
  string       test_name;
  int          seed;
  int          ready_percent;
  int          job_gap;
  int          cclm_delay;
  int          colum_percent;
  int          job_count;
  bit          x_fill;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sweep";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("gap=%d", job_gap)) job_gap = 0;
    if (!$value$plusargs("cclm_delay=%d", cclm_delay)) cclm_delay = 0;
    if (!$value$plusargs("colum=%d", colum_percent)) colum_percent = 100;
    if (!$value$plusargs("jobs=%d", job_count)) job_count = 400;
    x_fill = $test$plusargs("xfill");
  end

  // --------------------------------------------------------------- random numbers
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n;
  logic        job_valid;
  logic        job_ready;
  logic [2:0]  job_log2w_m2;
  logic [2:0]  job_log2h_m2;
  logic [6:0]  job_mode;
  logic [9:0]  job_ref_top  [129];
  logic [9:0]  job_ref_left [129];
  logic        job_avail_top;
  logic        job_avail_left;
  logic [7:0]  job_num_top_right;
  logic [7:0]  job_num_left_below;
  logic        pred_valid;
  logic        pred_ready;
  logic [39:0] pred_data;
  logic        pred_last;
  logic        cclm_valid;
  logic        cclm_ready;
  logic [9:0]  cclm_luma_top  [128];
  logic [9:0]  cclm_luma_left [128];
  logic        colum_valid;
  logic        colum_ready;
  logic [39:0] colum_data;

  always #0.5 clk = ~clk;

  pred_core u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_plane          (1'b0),
    .job_log2w_m2       (job_log2w_m2),
    .job_log2h_m2       (job_log2h_m2),
    .job_mode           (job_mode),
    .job_ref_top        (job_ref_top),
    .job_ref_left       (job_ref_left),
    .job_avail_top      (job_avail_top),
    .job_avail_left     (job_avail_left),
    .job_num_top_right  (job_num_top_right),
    .job_num_left_below (job_num_left_below),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_data          (pred_data),
    .pred_last          (pred_last),
    .cclm_valid         (cclm_valid),
    .cclm_ready         (cclm_ready),
    .cclm_luma_top      (cclm_luma_top),
    .cclm_luma_left     (cclm_luma_left),
    .colum_valid        (colum_valid),
    .colum_ready        (colum_ready),
    .colum_data         (colum_data)
  );

  // ==========================================================================
  // Jobs
  // ==========================================================================
  class core_job;
    int          index;
    int          mode;
    int          w;
    int          h;
    sample_row_t top;
    sample_row_t left;
    bit          avail_top;
    bit          avail_left;
    int          num_top_right;
    int          num_left_below;
    int          luma_top [128];
    int          luma_left [128];
    block_t      colocated;
    block_t      expected;
    int          count_top;
    int          count_left;
    longint      accept_cycle;
    longint      cclm_cycle;
    bit          isolated;
  endclass

  // One of several value styles, so that clipping and equal values occur.
  function automatic int sample_value(input int style, input int base);
    case (style)
      0:       return pick(0, 1023);
      1:       return chance(50) ? pick(0, 7) : pick(1016, 1023);
      2:       return base;
      3:       return (base + pick(-12, 12)) & 1023;
      default: return pick(0, 1023);
    endcase
  endfunction

  function automatic core_job make_job(input int index, input int mode, input int w, input int h,
                                       input int availability);
    core_job job;
    int      style;
    int      base;
    block_t  result;
    job       = new();
    job.index = index;
    job.mode  = mode;
    job.w     = w;
    job.h     = h;
    style     = pick(0, 4);
    base      = pick(0, 1023);
    for (int i = 0; i < 129; i++) begin
      job.top[i]  = sample_value(style, base);
      job.left[i] = sample_value(style, base);
    end
    job.left[0] = job.top[0];

    job.avail_top      = availability[1];
    job.avail_left     = availability[0];
    job.num_top_right  = job.avail_top ? 4 * pick(0, w / 4) : 0;
    job.num_left_below = job.avail_left ? 4 * pick(0, h / 4) : 0;
    for (int i = 0; i < 128; i++) begin
      job.luma_top[i]  = sample_value(style, base);
      job.luma_left[i] = sample_value(style, base);
    end
    for (int i = 0; i < w * h; i++) begin
      job.colocated[i] = sample_value(style, base);
    end

    job.count_top  = 2 * w;
    job.count_left = 2 * h;
    if (mode >= 81) begin
      job.count_top  = (mode == 81) ? (job.avail_top ? w : 0)
                     : (mode == 83) ? (job.avail_top ? w + ((job.num_top_right < h) ? job.num_top_right : h) : 0) : 0;
      job.count_left = (mode == 81) ? (job.avail_left ? h : 0)
                     : (mode == 82) ? (job.avail_left ? h + ((job.num_left_below < w) ? job.num_left_below : w) : 0) : 0;
      cclm(mode, w, h, job.top, job.left, job.luma_top, job.luma_left, job.colocated, job.avail_top,
           job.avail_left, job.num_top_right, job.num_left_below, result);
    end else begin
      intra(mode, w, h, job.top, job.left, result);
    end
    job.expected = result;
    return job;
  endfunction

  // --------------------------------------------------------------- job list
  core_job job_list [$];
  core_job cclm_queue [$];
  int      modes [$];

  initial begin
    int index;
    random_state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    for (int m = 0; m <= 66; m++) modes.push_back(m);
    for (int m = 81; m <= 83; m++) modes.push_back(m);

    index = 0;
    if (test_name == "sweep") begin
      foreach (modes[i]) begin
        for (int lw = 2; lw <= 6; lw++) begin
          for (int lh = 2; lh <= 6; lh++) begin
            job_list.push_back(make_job(index, modes[i], 1 << lw, 1 << lh, index % 4));
            index++;
          end
        end
      end
    end else if (test_name == "one") begin
      int mode;
      int w;
      int h;
      if (!$value$plusargs("mode=%d", mode)) mode = 0;
      if (!$value$plusargs("w=%d", w)) w = 4;
      if (!$value$plusargs("h=%d", h)) h = 4;
      for (int a = 0; a < 4; a++) begin
        job_list.push_back(make_job(index, mode, w, h, a));
        index++;
      end
    end else if (test_name == "cclm") begin
      for (int m = 81; m <= 83; m++) begin
        for (int lw = 2; lw <= 6; lw++) begin
          for (int lh = 2; lh <= 6; lh++) begin
            for (int a = 0; a < 4; a++) begin
              for (int r = 0; r < 3; r++) begin
                job_list.push_back(make_job(index, m, 1 << lw, 1 << lh, a));
                index++;
              end
            end
          end
        end
      end
    end else begin
      for (int j = 0; j < job_count; j++) begin
        int lw;
        int lh;
        lw = pick(2, 6);
        lh = pick(2, 6);
        if (test_name == "small") begin
          lw = pick(2, 3);
          lh = pick(2, 3);
        end
        job_list.push_back(make_job(index, modes[pick(0, modes.size() - 1)], 1 << lw, 1 << lh, pick(0, 3)));
        index++;
      end
    end
    // Luma neighbours may arrive ahead of their jobs.
    foreach (job_list[i]) begin
      if (job_list[i].mode >= 81) begin
        cclm_queue.push_back(job_list[i]);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  longint   cycle;
  core_job  out_queue [$];
  core_job  colum_queue [$];
  int       beats_outstanding;
  int       jobs_sent;
  bit       sending_done;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic drive_idle_job();
    job_valid <= 1'b0;
    if (x_fill) begin
      job_log2w_m2       <= 'x;
      job_log2h_m2       <= 'x;
      job_mode           <= 'x;
      job_avail_top      <= 'x;
      job_avail_left     <= 'x;
      job_num_top_right  <= 'x;
      job_num_left_below <= 'x;
      for (int i = 0; i < 129; i++) begin
        job_ref_top[i]  <= 'x;
        job_ref_left[i] <= 'x;
      end
    end
  endtask

  task automatic drive_job(input core_job job);
    job_valid          <= 1'b1;
    job_log2w_m2       <= 3'(log2_of(job.w) - 2);
    job_log2h_m2       <= 3'(log2_of(job.h) - 2);
    job_mode           <= 7'(job.mode);
    job_avail_top      <= job.avail_top;
    job_avail_left     <= job.avail_left;
    job_num_top_right  <= 8'(job.num_top_right);
    job_num_left_below <= 8'(job.num_left_below);
    for (int i = 0; i < 129; i++) begin
      job_ref_top[i]  <= (x_fill && i > 2 * job.w) ? 'x : 10'(job.top[i]);
      job_ref_left[i] <= (x_fill && i > 2 * job.h) ? 'x : 10'(job.left[i]);
    end
  endtask

  // --------------------------------------------------------------- job port
  int gap_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      drive_idle_job();
      gap_left     <= 0;
      jobs_sent    <= 0;
      sending_done <= 1'b0;
    end else begin
      bit free;
      free = !job_valid;
      if (job_valid && job_ready) begin
        core_job job;
        job = job_list[jobs_sent];
        job.accept_cycle = cycle;
        job.isolated     = (beats_outstanding == 0) && (out_queue.size() == 0);
        out_queue.push_back(job);
        jobs_sent <= jobs_sent + 1;
        free = 1'b1;
        gap_left <= pick(0, job_gap);
        drive_idle_job();
      end
      if (free && !(job_valid && job_ready) && gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (free && !(job_valid && job_ready)) begin
        if (jobs_sent < job_list.size()) begin
          drive_job(job_list[jobs_sent]);
        end else begin
          sending_done <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------- luma neighbours
  int      cclm_wait;
  core_job cclm_job;

  always @(posedge clk) begin
    if (!rst_n) begin
      cclm_valid <= 1'b0;
      cclm_wait  <= -1;
      cclm_job   = null;
    end else begin
      if (cclm_valid && cclm_ready) begin
        cclm_valid <= 1'b0;
        cclm_job   = null;
      end
      if (cclm_job == null && cclm_queue.size() > 0 && !(cclm_valid && !cclm_ready)) begin
        cclm_job  = cclm_queue.pop_front();
        cclm_wait <= pick(0, cclm_delay);
      end else if (cclm_job != null && !cclm_valid && cclm_wait > 0) begin
        cclm_wait <= cclm_wait - 1;
      end else if (cclm_job != null && !cclm_valid && cclm_wait == 0) begin
        cclm_valid          <= 1'b1;
        cclm_job.cclm_cycle = cycle + 1;
        for (int i = 0; i < 128; i++) begin
          cclm_luma_top[i]  <= (x_fill && i >= cclm_job.count_top) ? 'x : 10'(cclm_job.luma_top[i]);
          cclm_luma_left[i] <= (x_fill && i >= cclm_job.count_left) ? 'x : 10'(cclm_job.luma_left[i]);
        end
      end
      if (x_fill && !(cclm_valid && !cclm_ready) && !(cclm_job != null && !cclm_valid && cclm_wait == 0)) begin
        for (int i = 0; i < 128; i++) begin
          cclm_luma_top[i]  <= 'x;
          cclm_luma_left[i] <= 'x;
        end
      end
    end
  end

  // --------------------------------------------------------------- co-located luma
  int colum_job_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      colum_valid    <= 1'b0;
      colum_job_beat <= 0;
      colum_data     <= x_fill ? 'x : '0;
    end else begin
      int beat;
      // the co-located luma of a CCLM job is there from the cycle after its
      // acceptance, as from the luma sequencer, which fetches it ahead
      if (job_valid && job_ready) begin
        if (job_list[jobs_sent].mode >= 81) begin
          colum_queue.push_back(job_list[jobs_sent]);
        end
      end
      beat = colum_job_beat;
      if (colum_valid && colum_ready) begin
        beat++;
        if (beat == colum_queue[0].w * colum_queue[0].h / 4) begin
          void'(colum_queue.pop_front());
          beat = 0;
        end
      end
      colum_job_beat <= beat;
      if (colum_queue.size() > 0 && (chance(colum_percent) || (colum_valid && !colum_ready))) begin
        colum_valid <= 1'b1;
        for (int i = 0; i < 4; i++) begin
          colum_data[10 * i +: 10] <= 10'(colum_queue[0].colocated[4 * beat + i]);
        end
      end else begin
        colum_valid <= 1'b0;
        colum_data  <= x_fill ? 'x : '0;
      end
    end
  end

  // --------------------------------------------------------------- output ready
  always @(posedge clk) begin
    if (!rst_n) begin
      pred_ready <= 1'b0;
    end else begin
      pred_ready <= chance(ready_percent);
    end
  end

  // ==========================================================================
  // Checking
  // ==========================================================================
  int     out_beat;
  int     errors;
  int     jobs_checked;
  int     latency_max [4];
  int     latency_count [4];
  longint idle_cycles;

  function automatic int kind_of(input int mode);
    if (mode == 0) return 1;
    if (mode == 1) return 2;
    if (mode >= 81) return 3;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      out_beat          <= 0;
      beats_outstanding <= 0;
    end else begin
      int outstanding;
      outstanding = beats_outstanding;
      if (job_valid && job_ready) begin
        outstanding += job_list[jobs_sent].w * job_list[jobs_sent].h / 4;
      end
      if (pred_valid && $isunknown(pred_data)) begin
        $error("pred_data unknown while valid at cycle %0d", cycle);
        errors++;
      end
      if (pred_valid && pred_ready) begin
        core_job job;
        int      beats;
        outstanding--;
        if (out_queue.size() == 0) begin
          $error("beat with no job at cycle %0d", cycle);
          errors++;
        end else begin
          job   = out_queue[0];
          beats = job.w * job.h / 4;
          if (out_beat == 0) begin
            longint start;
            int     latency;
            int     kind;
            start = job.accept_cycle;
            if (job.mode >= 81 && job.cclm_cycle > start) begin
              start = job.cclm_cycle;
            end
            latency = int'(cycle - start);
            kind    = kind_of(job.mode);
            if (job.isolated && ready_percent == 100 && colum_percent == 100) begin
              latency_count[kind]++;
              if (latency > latency_max[kind]) begin
                latency_max[kind] = latency;
              end
              if (latency > 8) begin
                $error("job %0d mode %0d: first beat %0d cycles after start", job.index, job.mode, latency);
                errors++;
              end
            end
          end
          for (int i = 0; i < 4; i++) begin
            int got;
            int want;
            got  = int'(pred_data[10 * i +: 10]);
            want = job.expected[4 * out_beat + i];
            if (got !== want) begin
              if (errors < 100000) begin
                $error("job %0d mode %0d %0dx%0d sample (%0d,%0d): got %0d want %0d", job.index, job.mode,
                       job.w, job.h, (4 * out_beat + i) % job.w, (4 * out_beat + i) / job.w, got, want);
              end
              errors++;
            end
          end
          if (pred_last !== (out_beat == beats - 1)) begin
            $error("job %0d: pred_last %0b on beat %0d of %0d", job.index, pred_last, out_beat, beats);
            errors++;
          end
          if (out_beat == beats - 1) begin
            void'(out_queue.pop_front());
            out_beat <= 0;
            jobs_checked++;
          end else begin
            out_beat <= out_beat + 1;
          end
        end
      end
      beats_outstanding <= outstanding;
    end
  end

  // --------------------------------------------------------------- control outputs
  always @(posedge clk) begin
    if (rst_n && $isunknown({job_ready, pred_valid, cclm_ready, colum_ready})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && pred_valid && $isunknown(pred_last)) begin
      $error("pred_last unknown at cycle %0d", cycle);
      errors++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    longint limit;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    limit = 64'd20_000_000;
    while (!(sending_done && out_queue.size() == 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycle >= limit) begin
      $error("timeout with %0d jobs checked", jobs_checked);
      errors++;
    end
    if (jobs_checked != job_list.size()) begin
      $error("%0d of %0d jobs checked", jobs_checked, job_list.size());
      errors++;
    end
    $display("LATENCY angular %0d (%0d jobs), planar %0d (%0d), dc %0d (%0d), cclm %0d (%0d)",
             latency_max[0], latency_count[0], latency_max[1], latency_count[1], latency_max[2],
             latency_count[2], latency_max[3], latency_count[3]);
    $display("MODEL wide reads %0d, capped extension differences %0d", wide_reads_seen, cap_differences_seen);
    $display("%s: %0d jobs, %0d cycles, %0d errors", test_name, jobs_checked, cycle, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
