// ============================================================================
// ilkley_cip_tb.sv : self-checking top-level testbench of ilkley_cip
// ============================================================================

module ilkley_cip_tb;

  import ilkley_pkg::*;
  import ilkley_model_pkg::*;
  import ilkley_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_PIC_SIZE = 12'h004;
  localparam logic [11:0] REG_CONFIG   = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_STALL_Y  = 12'h010;
  localparam logic [11:0] REG_STALL_CB = 12'h014;
  localparam logic [11:0] REG_STALL_CR = 12'h018;
  localparam logic [11:0] REG_UNITS    = 12'h01C;
  localparam logic [11:0] REG_LAST_TB  = 12'h020;

  localparam logic [31:0] ID_VALUE         = 32'h494C_4B01;
  localparam logic [31:0] PIC_SIZE_DEFAULT = {3'b0, 13'd2160, 3'b0, 13'd4096};
  localparam logic [31:0] PIC_SIZE_MASK    = 32'h1FFF_1FFF;

  // Each reset lasts 8 cycles of both clocks at least.
  localparam real RESET_MIN_NS = 20.0;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real    core_half     = 0.5;
  real    fabric_half   = 1.25;
  int     fabric_jitter = 0;
  string  test_name     = "workload";
  int     seed          = 1;
  longint unsigned watchdog_ns = 400_000;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n;

  logic        coef_valid;
  logic        coef_ready;
  logic        coef_header;
  logic [63:0] coef_data;
  logic        luma_req_valid;
  logic        luma_req_ready;
  logic [11:0] luma_req_x;
  logic [11:0] luma_req_y;
  logic [7:0]  luma_req_width;
  logic [7:0]  luma_req_height;
  logic        luma_rec_valid;
  logic        luma_rec_ready;
  logic [39:0] luma_rec_data;
  logic        luma_res_valid;
  logic        luma_res_ready;
  logic [63:0] luma_res_data;
  logic        luma_res_last;
  logic        chroma_cb_valid;
  logic        chroma_cb_ready;
  logic [39:0] chroma_cb_data;
  logic [11:0] chroma_cb_x;
  logic [11:0] chroma_cb_y;
  logic        chroma_cb_last;
  logic        chroma_cr_valid;
  logic        chroma_cr_ready;
  logic [39:0] chroma_cr_data;
  logic [11:0] chroma_cr_x;
  logic [11:0] chroma_cr_y;
  logic        chroma_cr_last;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [8:0]  scan_in = '0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_out;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    tb_init(longint'(seed));

    // Deliberately wrong expectations, to see the scoreboards fail.
    corrupt_expectation = $test$plusargs("corrupt");
    verbose             = $test$plusargs("verbose");
  end

  initial begin
    #0.1;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  // The fabric clock drifts against the core clock in the reset runs.
  initial begin
    #0.37;
    forever begin
      #(fabric_half + 0.001 * fabric_jitter);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(negedge core_clk) begin
    cycle++;
  end

  // A time unit or precision other than 1ns/1ps would round the half periods.
  initial begin
    realtime first_edge;
    @(posedge core_clk);
    first_edge = $realtime;
    repeat (10) @(posedge core_clk);
    if ($realtime - first_edge < 19.8 * core_half || $realtime - first_edge > 20.2 * core_half) begin
      tb_error($sformatf("core clock period %0.3f ns instead of %0.3f ns; the testbench needs a 1ns/1ps timescale",
                         ($realtime - first_edge) / 10.0, 2.0 * core_half));
    end
  end

  // Scan inputs carry noise, which functional mode ignores.
  always @(posedge core_clk) begin
    scan_in <= 9'(link_random.next());
  end

  // ==========================================================================
  // Design and testbench units
  // ==========================================================================

  ilkley_cip dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_header     (coef_header),
    .coef_data       (coef_data),
    .luma_req_valid  (luma_req_valid),
    .luma_req_ready  (luma_req_ready),
    .luma_req_x      (luma_req_x),
    .luma_req_y      (luma_req_y),
    .luma_req_width  (luma_req_width),
    .luma_req_height (luma_req_height),
    .luma_rec_valid  (luma_rec_valid),
    .luma_rec_ready  (luma_rec_ready),
    .luma_rec_data   (luma_rec_data),
    .luma_res_valid  (luma_res_valid),
    .luma_res_ready  (luma_res_ready),
    .luma_res_data   (luma_res_data),
    .luma_res_last   (luma_res_last),
    .chroma_cb_valid (chroma_cb_valid),
    .chroma_cb_ready (chroma_cb_ready),
    .chroma_cb_data  (chroma_cb_data),
    .chroma_cb_x     (chroma_cb_x),
    .chroma_cb_y     (chroma_cb_y),
    .chroma_cb_last  (chroma_cb_last),
    .chroma_cr_valid (chroma_cr_valid),
    .chroma_cr_ready (chroma_cr_ready),
    .chroma_cr_data  (chroma_cr_data),
    .chroma_cr_x     (chroma_cr_x),
    .chroma_cr_y     (chroma_cr_y),
    .chroma_cr_last  (chroma_cr_last),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tb_coef_driver u_coef (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_header (coef_header),
    .coef_data   (coef_data)
  );

  tb_luma_partition u_luma (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .luma_req_valid  (luma_req_valid),
    .luma_req_ready  (luma_req_ready),
    .luma_req_x      (luma_req_x),
    .luma_req_y      (luma_req_y),
    .luma_req_width  (luma_req_width),
    .luma_req_height (luma_req_height),
    .luma_rec_valid  (luma_rec_valid),
    .luma_rec_ready  (luma_rec_ready),
    .luma_rec_data   (luma_rec_data),
    .luma_res_valid  (luma_res_valid),
    .luma_res_ready  (luma_res_ready),
    .luma_res_data   (luma_res_data),
    .luma_res_last   (luma_res_last)
  );

  tb_chroma_sink #(.PLANE(1)) u_cb (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (chroma_cb_valid),
    .ready (chroma_cb_ready),
    .data  (chroma_cb_data),
    .x     (chroma_cb_x),
    .y     (chroma_cb_y),
    .last  (chroma_cb_last)
  );

  tb_chroma_sink #(.PLANE(2)) u_cr (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (chroma_cr_valid),
    .ready (chroma_cr_ready),
    .data  (chroma_cr_data),
    .x     (chroma_cr_x),
    .y     (chroma_cr_y),
    .last  (chroma_cr_last)
  );

  tb_ahb_master u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  tb_port_checks u_checks (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_header       (coef_header),
    .coef_data         (coef_data),
    .luma_req_valid    (luma_req_valid),
    .luma_req_ready    (luma_req_ready),
    .luma_req_payload  ({luma_req_x, luma_req_y, luma_req_width, luma_req_height}),
    .luma_rec_valid    (luma_rec_valid),
    .luma_rec_ready    (luma_rec_ready),
    .luma_rec_data     (luma_rec_data),
    .luma_res_valid    (luma_res_valid),
    .luma_res_ready    (luma_res_ready),
    .luma_res_payload  ({luma_res_last, luma_res_data}),
    .chroma_cb_valid   (chroma_cb_valid),
    .chroma_cb_ready   (chroma_cb_ready),
    .chroma_cb_payload ({chroma_cb_last, chroma_cb_x, chroma_cb_y, chroma_cb_data}),
    .chroma_cr_valid   (chroma_cr_valid),
    .chroma_cr_ready   (chroma_cr_ready),
    .chroma_cr_payload ({chroma_cr_last, chroma_cr_x, chroma_cr_y, chroma_cr_data})
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, output tb_ahb_request request,
                            input logic [2:0] size = 3'd2, input bit select = 1'b1);
    request            = new();
    request.write      = write;
    request.address    = address;
    request.write_data = data;
    request.size       = size;
    request.select     = select;
    u_ahb.transfer(request);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    tb_ahb_request request;
    ahb_access(1'b1, address, data, request);
    if (request.response != AHB_OKAY) begin
      tb_error($sformatf("write of %h to %h ended with %s", data, address, request.response.name()));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    tb_ahb_request request;
    ahb_access(1'b0, address, '0, request);
    if (request.response != AHB_OKAY) begin
      tb_error($sformatf("read of %h ended with %s", address, request.response.name()));
    end
    data = request.read_data;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      tb_error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // A core register answers ERROR until the core's reset release reaches the fabric side.
  task automatic reg_read_after_reset(logic [11:0] address, output logic [31:0] data);
    tb_ahb_request request;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ahb_access(1'b0, address, '0, request);
      if (request.response == AHB_OKAY) begin
        data = request.read_data;
        return;
      end
    end
    tb_error($sformatf("register %h still answers ERROR long after the core reset", address));
    data = '0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void flush_traffic();
    u_coef.flush();
    u_luma.flush();
    u_cb.flush();
    u_cr.flush();
    seg            = null;
    model          = null;
    outstanding    = 0;
    last_unit_sent = -1;
    units_done     = 0;
  endfunction

  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    flush_traffic();
  endfunction

  task automatic reset_both(real length_ns = RESET_MIN_NS);
    assert_core_reset();
    u_ahb.assert_reset();
    #(length_ns);
    fork
      u_ahb.release_reset();
      core_rst_n = 1'b1;
    join
    check_after_core_reset();
  endtask

  task automatic core_reset(real length_ns = RESET_MIN_NS);
    assert_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // A core register read in the first fabric cycle after a core reset, then the
  // register defaults.
  task automatic check_after_core_reset();
    tb_ahb_request request;
    logic [31:0]   data;
    ahb_access(1'b0, REG_PIC_SIZE, '0, request);
    if (request.response == AHB_OKAY && (request.read_data & PIC_SIZE_MASK) !== PIC_SIZE_DEFAULT) begin
      tb_error($sformatf("first read after the core reset gives PIC_SIZE %h", request.read_data));
    end
    reg_read_after_reset(REG_PIC_SIZE, data);
    if ((data & PIC_SIZE_MASK) !== PIC_SIZE_DEFAULT) begin
      tb_error($sformatf("PIC_SIZE %h after the core reset", data));
    end
  endtask

  task automatic check_defaults();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_PIC_SIZE, PIC_SIZE_DEFAULT, PIC_SIZE_MASK);
    reg_expect(REG_CONFIG, 32'd0, 32'd1);
    reg_expect(REG_STATUS, 32'd0);
    reg_expect(REG_STALL_Y, 32'd0);
    reg_expect(REG_STALL_CB, 32'd0);
    reg_expect(REG_STALL_CR, 32'd0);
    reg_expect(REG_UNITS, 32'd0);
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  task automatic configure(tb_segment segment);
    logic [31:0] pic_size;
    pic_size = {3'b0, 13'(segment.pic_h), 3'b0, 13'(segment.pic_w)};
    reg_write(REG_PIC_SIZE, pic_size);
    reg_write(REG_CONFIG, 32'(segment.ctu128));
    reg_expect(REG_PIC_SIZE, pic_size, PIC_SIZE_MASK);
    reg_expect(REG_CONFIG, 32'(segment.ctu128), 32'd1);
  endtask

  function automatic void load_model(tb_segment segment);
    int res_beats;
    int cb_beats;
    int cr_beats;
    model = new(segment.pic_w, segment.pic_h, segment.ctu128);
    for (int y = 0; y < segment.pic_h; y++) begin
      for (int x = 0; x < segment.pic_w; x++) begin
        model.set_luma(x, y, segment.luma[y * segment.pic_w + x]);
      end
    end
    foreach (segment.blocks[i]) begin
      model.push_tb(segment.blocks[i].header(), segment.blocks[i].coef);
    end
    res_beats = 0;
    cb_beats  = 0;
    cr_beats  = 0;
    foreach (segment.res_blocks[i]) begin
      res_beats += segment.res_blocks[i].owed_beats();
    end
    foreach (segment.cb_blocks[i]) begin
      cb_beats += segment.cb_blocks[i].owed_beats();
    end
    foreach (segment.cr_blocks[i]) begin
      cr_beats += segment.cr_blocks[i].owed_beats();
    end
    if (model.errors != 0 || model.pending() != 0) begin
      tb_error($sformatf("reference model reports %0d stream errors, %0d TBs pending on %s",
                         model.errors, model.pending(), segment.name));
    end
    if (model.luma_res_q.size() != res_beats || model.cb_q.size() != cb_beats || model.cr_q.size() != cr_beats) begin
      tb_error($sformatf("model expects %0d/%0d/%0d beats, the stream owes %0d/%0d/%0d",
                         model.luma_res_q.size(), model.cb_q.size(), model.cr_q.size(),
                         res_beats, cb_beats, cr_beats));
    end
  endfunction

  // Hands a segment to the link, which starts at the next edge out of reset.
  function automatic void start_segment(tb_segment segment);
    load_model(segment);
    seg            = segment;
    last_unit_sent = -1;
    u_luma.flush();
    u_cb.flush();
    u_cr.flush();
    u_coef.load(segment);
  endfunction

  function automatic bit traffic_done();
    if (seg == null || model == null) begin
      return 1;
    end
    return u_coef.empty() && outstanding == 0 && model.luma_res_q.size() == 0
           && model.cb_q.size() == 0 && model.cr_q.size() == 0 && u_luma.empty();
  endfunction

  // A stream fails when nothing moves on any port for STALL_LIMIT cycles, or when
  // it overruns its budget.
  localparam int STALL_LIMIT = 3000;

  task automatic wait_segment(int budget_cycles);
    longint start;
    start         = cycle;
    last_progress = cycle;
    while (!traffic_done()) begin
      @(posedge core_clk);
      if (cycle - start > budget_cycles || cycle - last_progress > STALL_LIMIT) begin
        tb_error($sformatf("%s stopped after %0d cycles, %0d of them without a beat: %0d beats owed, %0d/%0d/%0d expected beats left, %0d link beats left",
                           seg.name, cycle - start, cycle - last_progress, outstanding, model.luma_res_q.size(),
                           model.cb_q.size(), model.cr_q.size(), u_coef.beats.size()));
        if (!u_luma.empty()) begin
          tb_error($sformatf("oldest luma request %0dx%0d at (%0d,%0d), %0d beats answered, valid %0d ready %0d, luma reconstructed up to TB %0d of %0d",
                             u_luma.requests[0].w, u_luma.requests[0].h, u_luma.requests[0].x,
                             u_luma.requests[0].y, u_luma.served_beats, luma_rec_valid, luma_rec_ready,
                             seg.luma_reconstructed, seg.luma_blocks.size()));
        end
        if (u_cb.block_index < seg.cb_blocks.size()) begin
          tb_error($sformatf("Cb waits for %s", seg.cb_blocks[u_cb.block_index].describe()));
        end
        if (u_cr.block_index < seg.cr_blocks.size()) begin
          tb_error($sformatf("Cr waits for %s", seg.cr_blocks[u_cr.block_index].describe()));
        end
        if (u_luma.res_block < seg.res_blocks.size()) begin
          tb_error($sformatf("luma residual waits for %s", seg.res_blocks[u_luma.res_block].describe()));
        end
        finish();
      end
    end

    // late requests, such as a unit's bottom row, are still answered
    repeat (64) @(posedge core_clk);
    if (!u_luma.empty()) begin
      tb_error("luma requests left unanswered at the end of the stream");
    end
    foreach (seg.units[i]) begin
      if (seg.units[i].end_cycle < 0) begin
        tb_error($sformatf("unit (%0d,%0d) never completed", seg.units[i].x, seg.units[i].y));
      end
    end
  endtask

  // A hang is reported after eight cycles per beat the segment moves.
  function automatic int segment_budget(tb_segment segment);
    int beats;
    beats = 0;
    foreach (segment.blocks[i]) begin
      beats += 1 + segment.blocks[i].coef_beats() + segment.blocks[i].owed_beats();
    end
    return 5000 + 8 * beats;
  endfunction

  task automatic run_segment(tb_segment segment);
    configure(segment);
    start_segment(segment);
    wait_segment(segment_budget(segment));
    report_segment(segment);
  endtask

  function automatic void report_segment(tb_segment segment);
    int cclm;
    int joint;
    int act;
    int dual;
    int coded;
    int wide;
    cclm  = 0;
    joint = 0;
    act   = 0;
    dual  = 0;
    coded = 0;
    wide  = 0;
    foreach (segment.blocks[i]) begin
      tb_block block;
      block = segment.blocks[i];
      cclm  += (block.mode >= 81);
      joint += (block.joint_mode != 0);
      act   += block.act;
      dual  += (block.tree != 0);
      coded += block.coded;
      wide  += (block.comp != 0 && block.w != block.h && block.mode >= 2 && block.mode <= 66);
    end
    $display("segment %s: %0d TBs (%0d coded, %0d CCLM, %0d joint, %0d ACT, %0d dual tree, %0d angular non-square), %0d units, done at cycle %0d",
             segment.name, segment.blocks.size(), coded, cclm, joint, act, dual, wide, segment.units.size(), cycle);
  endfunction

  function automatic tb_segment random_segment(tb_generator generator, string name, int width, int height,
                                               int ctu128);
    recipe_e recipes[$];
    recipes.push_back(RECIPE_RANDOM);
    return generator.build(name, width, height, ctu128, recipes);
  endfunction

  function automatic void back_pressure(int percent);
    coef_gap_percent     = percent;
    chroma_ready_percent = 100 - percent;
    res_ready_percent    = 100 - percent;
    req_ready_percent    = 100 - percent;
    rec_gap_percent      = percent;
    ahb_gap_percent      = percent;
    luma_latency         = (percent > 0) ? 0 : 8;
    recon_delay          = (percent > 0) ? luma_random.range(0, 8) : 8;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ------------------------------------------------------------ workload
  task automatic test_workload();
    tb_generator generator;
    tb_segment   segment;
    recipe_e     recipes[$];
    longint      worst;
    longint      interval;
    logic [31:0] data;

    generator = new(seed);
    recipes   = '{RECIPE_ZERO64, RECIPE_ZERO64, RECIPE_SINGLE4, RECIPE_DUAL4, RECIPE_ACT32, RECIPE_CCLM_JOINT};
    segment   = generator.build("workload", 192, 128, 0, recipes);
    back_pressure(0);
    run_segment(segment);

    worst = 0;
    for (int i = 1; i < segment.units.size(); i++) begin
      interval = segment.units[i].end_cycle - segment.units[i - 1].end_cycle;
      $display("unit %0d at (%0d,%0d), %s: %0d cycles", i, segment.units[i].x, segment.units[i].y,
               recipes[i % recipes.size()].name(), interval);
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE ctu_cycles %0d", worst);

    reg_expect(REG_UNITS, 32'(segment.units.size()));
    for (int i = 0; i < 3; i++) begin
      reg_read(REG_STALL_Y + 12'(4 * i), data);
      $display("stall counter %0d: %0d cycles", i, data);
      if (data == 0 || data > cycle) begin
        tb_error($sformatf("stall counter %0d reads %0d after a workload with transform contention", i, data));
      end
    end
  endtask

  // ------------------------------------------------------------ random streams
  task automatic test_random();
    tb_generator generator;
    int          width;
    int          height;
    int          ctu128;

    generator            = new(seed);
    generator.p_reserved = 30;
    for (int picture = 0; picture < 2; picture++) begin
      ctu128 = generator.rng.range(0, 1);
      width  = 8 * generator.rng.range(8, 16);
      height = 8 * generator.rng.range(6, 10);
      if (picture == 1) begin
        width  = 8 * generator.rng.range(3, 8);
        height = 8 * generator.rng.range(3, 6);
      end
      if (picture == 1) begin
        generator.p_dual = 60;
        generator.p_cclm = 40;
      end
      back_pressure(generator.rng.range(10, 50));
      run_segment(random_segment(generator, $sformatf("random picture %0d", picture), width, height, ctu128));
    end
  endtask

  // ------------------------------------------------------------ ACT coded flags
  task automatic test_act();
    tb_generator generator;
    recipe_e     recipes[$];
    generator = new(seed);
    recipes   = '{RECIPE_ACT_FLAGS};
    back_pressure(0);
    run_segment(generator.build("ACT flags", 64, 64, 0, recipes));
    back_pressure(40);
    run_segment(generator.build("ACT flags, back-pressure", 96, 64, 1, recipes));
  endtask

  // ------------------------------------------------------------ design review cases
  task automatic test_cases();
    tb_generator generator;
    generator = new(seed);
    back_pressure(0);
    run_segment(generator.load_cases("tests/cases/design_review.txt"));
    run_segment(generator.load_cases("tests/cases/wide_angles.txt"));
    run_segment(generator.load_cases("tests/cases/tall_and_bottom.txt"));
    run_segment(generator.load_cases("tests/cases/sequencing.txt"));
    test_transform_order(generator);

    // Kept last, so that the random draws of the segments above stay as they were.
    run_segment(generator.load_cases("tests/cases/long_side_extension.txt"));
    run_segment(generator.load_cases("tests/cases/far_top_references.txt"));
  endtask

  // The Cb port is held until chroma headers back up on the link, so that the
  // coded Cb TB's header waits there before it is taken. The luma residual
  // port is held until that TB waits beside luma TBs that came before it. The
  // last grant went to luma, and the Cb TB is not cross-component, so the
  // round robin must grant it first, and the transform returns residuals in
  // grant order. The luma TBs therefore leave only after the Cb residual has
  // drained into its loop, which has started the Cb output by then.
  task automatic test_transform_order(tb_generator generator);
    tb_segment segment;
    tb_block   first_chroma;
    tb_block   chroma;
    tb_block   luma;

    segment      = generator.load_cases("tests/cases/transform_order.txt");
    first_chroma = null;
    chroma       = null;
    luma         = null;
    foreach (segment.blocks[i]) begin
      if (first_chroma == null && segment.blocks[i].comp != 0) begin
        first_chroma = segment.blocks[i];
      end
      if (chroma == null && segment.blocks[i].comp == 0) begin
        luma = segment.blocks[i];
      end
      if (chroma == null && segment.blocks[i].comp == 1 && segment.blocks[i].coded) begin
        chroma = segment.blocks[i];
      end
    end

    configure(segment);
    res_hold = 1;
    cb_hold  = 1;
    start_segment(segment);
    wait_link(first_chroma, segment);
    repeat (200) @(posedge core_clk);
    cb_hold = 0;
    wait_link(chroma, segment);
    repeat (300) @(posedge core_clk);
    res_hold = 0;
    wait_segment(segment_budget(segment));
    report_segment(segment);

    $display("transform order: %s first beat at cycle %0d, %s last residual at cycle %0d",
             chroma.describe(), chroma.out_first, luma.describe(), luma.out_last);
    if (luma.out_last < chroma.out_first) begin
      tb_error($sformatf("%s left before %s started, so the round robin granted luma twice in a row",
                         luma.describe(), chroma.describe()));
    end
  endtask

  task automatic wait_link(tb_block block, tb_segment segment);
    longint start;
    start = cycle;
    while (block.link_first < 0 && cycle - start < 3000) begin
      @(posedge core_clk);
    end
    if (block.link_first < 0) begin
      tb_error($sformatf("%s: the link did not take %s while ports were held", segment.name, block.describe()));
    end
  endtask

  // ------------------------------------------------------------ lane groups
  // One group's ready is held low from the middle of its third TB. The other
  // group must still send every TB ahead of the held TB in the merged order
  // (Cb k, Cr k, Cb k+1), as the interface specification states.
  localparam int LANE_HOLD_CYCLES = 600;

  task automatic test_lane_groups(tb_generator generator);
    string kinds [3] = '{"plain", "joint", "act"};
    for (int kind = 0; kind < 3; kind++) begin
      for (int held = 1; held <= 2; held++) begin
        hold_lane_group(generator, kinds[kind], held);
      end
    end
    hold_until_sent(generator, "lane_hold_cr");
    hold_until_sent(generator, "lane_hold_cb");
    hold_until_sent(generator, "lane_hold_act");
  endtask

  task automatic hold_lane_group(tb_generator generator, string kind, int held);
    tb_segment segment;
    longint    start;
    longint    other_beats;
    longint    last_move;
    int        held_block;
    int        held_beat;
    int        other_block;
    int        other_beat;
    int        other_total;

    segment = generator.load_cases($sformatf("tests/cases/lane_groups_%s.txt", kind));
    configure(segment);
    start_segment(segment);
    start = cycle;
    while (((held == 1) ? (u_cb.block_index < 2 || u_cb.beat_index < 4)
                        : (u_cr.block_index < 2 || u_cr.beat_index < 4)) && cycle - start < 20_000) begin
      @(posedge core_clk);
    end
    if (held == 1) begin
      cb_hold = 1;
    end else begin
      cr_hold = 1;
    end
    repeat (2) @(posedge core_clk);
    held_block  = (held == 1) ? u_cb.block_index : u_cr.block_index;
    held_beat   = (held == 1) ? u_cb.beat_index : u_cr.beat_index;
    other_beats = (held == 1) ? u_cr.beats_taken : u_cb.beats_taken;
    start       = cycle;
    last_move   = cycle;
    repeat (LANE_HOLD_CYCLES) begin
      @(posedge core_clk);
      if (((held == 1) ? u_cr.beats_taken : u_cb.beats_taken) != other_beats) begin
        other_beats = (held == 1) ? u_cr.beats_taken : u_cb.beats_taken;
        last_move   = cycle;
      end
    end
    other_block = (held == 1) ? u_cr.block_index : u_cb.block_index;
    other_beat  = (held == 1) ? u_cr.beat_index : u_cb.beat_index;
    other_total = (held == 1) ? segment.cr_blocks.size() : segment.cb_blocks.size();
    $display("lane groups, %s units, %s held at beat %0d of TB %0d: the other group reached beat %0d of TB %0d of %0d, last beat %0d cycles into the hold",
             kind, (held == 1) ? "Cb" : "Cr", held_beat, held_block, other_beat, other_block, other_total,
             last_move - start);
    if (other_block < held_block + held - 1) begin
      tb_error($sformatf("lane groups, %s units: the other group stopped before TB %0d while %s was held in TB %0d",
                         kind, held_block + held - 1, (held == 1) ? "Cb" : "Cr", held_block));
    end
    cb_hold       = 0;
    cr_hold       = 0;
    last_progress = cycle;
    wait_segment(segment_budget(segment));
    report_segment(segment);
  endtask

  // A case file names the beat after which one group's ready falls. The ready
  // stays low until the other group's TBs ahead of the held TB in the merged
  // order have left, as a filter partition that waits for them may do, and
  // they must leave within LANE_ORDER_BOUND cycles of the held beat.
  localparam int LANE_ORDER_BOUND = 320;

  task automatic hold_until_sent(tb_generator generator, string name);
    tb_segment segment;
    tb_block   owed;
    string     held_name;
    string     owed_name;
    longint    start;
    longint    held_at;

    segment = generator.load_cases({"tests/cases/", name, ".txt"});

    // last TB of the other group ahead of the held TB
    if (segment.hold_plane == 1) begin
      owed      = segment.cr_blocks[segment.hold_block - 1];
      held_name = $sformatf("Cb TB %0d", segment.hold_block);
      owed_name = $sformatf("Cr TB %0d", segment.hold_block - 1);
    end else begin
      owed      = segment.cb_blocks[segment.hold_block];
      held_name = $sformatf("Cr TB %0d", segment.hold_block);
      owed_name = $sformatf("Cb TB %0d", segment.hold_block);
    end
    if (owed == null) begin
      $fatal(1, "%s: the hold line names a TB that the file does not hold", name);
    end

    configure(segment);
    start_segment(segment);
    if (segment.hold_plane == 1) begin
      u_cb.hold_block = segment.hold_block;
      u_cb.hold_beats = segment.hold_beats;
    end else begin
      u_cr.hold_block = segment.hold_block;
      u_cr.hold_beats = segment.hold_beats;
    end

    start   = cycle;
    held_at = -1;
    while (held_at < 0 && cycle - start < segment_budget(segment)) begin
      @(posedge core_clk);
      held_at = (segment.hold_plane == 1) ? u_cb.held_at : u_cr.held_at;
    end
    while (held_at >= 0 && owed.out_last < 0 && cycle - held_at <= LANE_ORDER_BOUND) begin
      @(posedge core_clk);
    end

    if (held_at < 0) begin
      tb_error($sformatf("%s: %s never sent %0d beats", name, held_name, segment.hold_beats));
    end else if (owed.out_last < 0 || owed.out_last - held_at > LANE_ORDER_BOUND) begin
      tb_error($sformatf("%s: %s (%s) had not left %0d cycles after the ready of %s fell at beat %0d",
                         name, owed_name, owed.describe(), LANE_ORDER_BOUND, held_name, segment.hold_beats));
    end else begin
      $display("%s: ready of %s low from cycle %0d after beat %0d, last beat of %s at cycle %0d",
               name, held_name, held_at, segment.hold_beats, owed_name, owed.out_last);
    end

    u_cb.hold_block = NONE;
    u_cr.hold_block = NONE;
    last_progress   = cycle;
    wait_segment(segment_budget(segment));
    report_segment(segment);
  endtask

  // ------------------------------------------------------------ CCLM everywhere
  task automatic test_cclm();
    tb_generator generator;
    generator        = new(seed);
    generator.p_act  = 0;
    generator.p_cclm = 100;
    generator.p_dual = 50;
    back_pressure(0);
    run_segment(random_segment(generator, "CCLM, 128x128 CTUs", 128, 96, 1));
    back_pressure(30);
    run_segment(random_segment(generator, "CCLM, back-pressure", 64, 64, 0));
  endtask

  // ------------------------------------------------------------ loop bounds
  task automatic test_latency();
    tb_generator generator;
    recipe_e     recipes[$];
    generator = new(seed);
    back_pressure(0);
    recipes = '{RECIPE_CHAIN};
    run_segment(generator.build("chroma chain, single tree", 64, 32, 0, recipes));
    recipes = '{RECIPE_CHAIN_DUAL};
    run_segment(generator.build("chroma chain, dual tree", 32, 32, 0, recipes));
    recipes = '{RECIPE_ISOLATED};
    run_segment(generator.build("isolated 4x4 TBs", 32, 32, 0, recipes));
    if (bound_16_checked == 0 || bound_15_checked == 0) begin
      tb_error($sformatf("loop bounds checked %0d and %0d times", bound_16_checked, bound_15_checked));
    end
    test_large_then_dependent(generator);
    test_lane_groups(generator);
  endtask

  // Large TBs, each followed by a TB that reads it, in both planes. Under
  // +l2_every_tb every kind of dependent TB must have been checked.
  task automatic test_large_then_dependent(tb_generator generator);
    int checked_before [5];
    checked_before = bound_15_kind;
    run_segment(generator.load_cases("tests/cases/large_then_dependent.txt"));
    for (int kind = KIND_PLAIN; kind <= KIND_ACT; kind++) begin
      $display("15-cycle bound behind large TBs: %0d %s TBs checked", bound_15_kind[kind] - checked_before[kind],
               KIND_NAME[kind]);
      if (l2_every_tb && kind != KIND_PLAIN && bound_15_kind[kind] == checked_before[kind]) begin
        tb_error($sformatf("no %s TB was checked behind a large TB", KIND_NAME[kind]));
      end
    end
  endtask

  // ------------------------------------------------------------ core reset in traffic
  task automatic test_reset_core();
    tb_generator   generator;
    tb_segment     segment;
    tb_ahb_request request;

    generator = new(seed);
    for (int round = 0; round < 2; round++) begin
      back_pressure(round * 30);
      segment = random_segment(generator, $sformatf("before core reset %0d", round), 128, 64, round % 2);
      configure(segment);
      start_segment(segment);
      repeat (generator.rng.range(300, 2000)) @(posedge core_clk);
      #0.3;

      // a transfer is pending when the reset comes
      request = new();
      request.address = REG_STALL_CB;
      u_ahb.post(request);
      #(generator.rng.range(0, 8) * 1.0);
      assert_core_reset();
      wait (request.done);
      if (request.response == AHB_ABORTED) begin
        tb_error("transfer aborted by a core reset");
      end

      // in reset
      ahb_access(1'b0, REG_PIC_SIZE, '0, request);
      if (request.response != AHB_ERROR) begin
        tb_error("core register access during the core reset did not end with ERROR");
      end
      reg_expect(REG_ID, ID_VALUE);

      // The next stream's first header waits on the link as the reset ends.
      segment = first_ctus(generator, round);
      start_segment(segment);
      #(RESET_MIN_NS);
      core_rst_n = 1'b1;
      check_after_core_reset();
      wait_segment(segment_budget(segment));
      reg_expect(REG_UNITS, 32'(segment.units.size()));
      reg_expect(REG_CONFIG, 32'd0, 32'd1);
      core_reset();
      check_after_core_reset();
    end
    test_mode_reset(generator);
  endtask

  // Test mode takes the core reset past its two-stage synchronizer, so
  // coef_ready rises two cycles sooner after the release. With scan shift off
  // the block must still predict and reconstruct as in functional operation.
  task automatic test_mode_reset(tb_generator generator);
    int functional_cycles;
    int bypass_cycles;

    release_to_ready(functional_cycles);
    check_after_core_reset();
    test_mode = 1'b1;
    release_to_ready(bypass_cycles);
    $display("coef_ready rises %0d cycles after the core reset's release, %0d in test mode",
             functional_cycles, bypass_cycles);
    if (functional_cycles - bypass_cycles != 2) begin
      tb_error($sformatf("coef_ready rises %0d cycles after the release in test mode and %0d in functional mode",
                         bypass_cycles, functional_cycles));
    end
    check_after_core_reset();
    back_pressure(20);
    run_segment(random_segment(generator, "test mode, scan shift off", 64, 64, 0));
    test_mode = 1'b0;
    back_pressure(0);
  endtask

  // Core cycles from a core reset's release to the first cycle with coef_ready high.
  task automatic release_to_ready(output int cycles);
    @(posedge core_clk);
    #0.3;
    core_reset();
    cycles = 0;
    while (coef_ready !== 1'b1 && cycles < 20) begin
      @(negedge core_clk);
      cycles++;
    end
  endtask

  // The first two CTUs of the default 4096x2160 picture, which is all a stream can
  // use before PIC_SIZE can be written.
  function automatic tb_segment first_ctus(tb_generator generator, int round);
    return random_segment(generator, $sformatf("default picture after core reset %0d", round), 64, 64, 0);
  endfunction

  // ------------------------------------------------------------ fabric reset in traffic
  task automatic test_reset_fabric();
    tb_generator   generator;
    tb_segment     segment;
    tb_ahb_request request;
    tb_ahb_request first;
    logic [31:0]   data;
    int            reads;

    generator = new(seed);
    back_pressure(20);
    segment = random_segment(generator, "under fabric resets", 128, 64, 1);
    configure(segment);
    reg_write(REG_STALL_Y, 32'h0000_1000);
    start_segment(segment);

    for (int round = 0; round < 4; round++) begin
      // register traffic, caught by the reset
      reads = generator.rng.range(1, 12);
      for (int i = 0; i < reads; i++) begin
        request = new();
        request.address    = (i % 2) ? REG_STALL_Y : REG_STATUS;
        request.write      = generator.rng.chance(30);
        request.write_data = (request.address == REG_STATUS) ? 32'hFFFF_FFFF : 32'h0000_1000;
        u_ahb.post(request);
      end
      repeat (generator.rng.range(3, 30)) @(posedge fabric_clk);
      #(generator.rng.range(0, 24) * 0.1);
      u_ahb.assert_reset();
      #(RESET_MIN_NS);

      // A core register read waits to start in the first cycle after the release.
      first = new();
      first.address = REG_LAST_TB;
      u_ahb.pending.delete();
      u_ahb.post(first);
      u_ahb.release_reset();
      wait (first.done);
      if (first.response != AHB_OKAY) begin
        tb_error($sformatf("first transfer after the fabric reset ended with %s", first.response.name()));
      end else if (first.read_data[31:16] !== 16'd0) begin
        tb_error($sformatf("LAST_TB reads %h after the fabric reset", first.read_data));
      end
      reg_expect(REG_ID, ID_VALUE);
      reg_read(REG_UNITS, data);
      if (data > units_done) begin
        tb_error($sformatf("UNITS reads %0d with %0d units completed", data, units_done));
      end
      repeat (generator.rng.range(200, 1000)) @(posedge core_clk);
    end
    wait_segment(segment_budget(segment) + 20_000);
    reg_expect(REG_UNITS, 32'(segment.units.size()));
  endtask

  // ------------------------------------------------------------ minimum resets
  // Both resets at their minimum length from a random start, then each reset
  // kind swept over every cycle of a crossing transfer.
  task automatic test_reset_sweep();
    tb_generator   generator;
    tb_ahb_request request;
    tb_ahb_request first;
    logic [31:0]   data;
    logic [31:0]   old_value;
    logic [31:0]   value;
    bit            core_hit;
    bit            fabric_hit;
    realtime       start_time;
    int            steps;

    generator = new(seed);
    fabric_jitter = 3;
    check_defaults();
    back_pressure(0);
    run_segment(random_segment(generator, "after the start reset", 64, 64, 0));
    reg_write(REG_STALL_CB, 32'd0);

    // The sweep covers a whole transfer to a core register, in 1 ns steps.
    @(posedge fabric_clk);
    start_time = $realtime;
    reg_read(REG_STALL_CB, data);
    steps = int'($realtime - start_time) + 4;
    $display("a core register read takes %0.1f ns, swept over %0d steps", $realtime - start_time, steps);

    for (int kind = 0; kind < 3; kind++) begin
      core_hit   = (kind != 1);
      fabric_hit = (kind != 0);
      for (int step = 0; step < steps; step++) begin
        old_value = {3'b0, 13'(8 * generator.rng.range(1, 512)), 3'b0, 13'(8 * generator.rng.range(1, 512))};
        reg_write(REG_PIC_SIZE, old_value);
        value = {3'b0, 13'(8 * generator.rng.range(1, 512)), 3'b0, 13'(8 * generator.rng.range(1, 512))};

        // the swept transfer
        request = new();
        request.write      = (step % 2 == 0);
        request.address    = request.write ? REG_PIC_SIZE : REG_STALL_CB;
        request.write_data = value;
        @(posedge fabric_clk);
        u_ahb.post(request);
        @(posedge fabric_clk);
        #(0.2 + 1.0 * step);
        if (core_hit) begin
          assert_core_reset();
        end
        if (fabric_hit) begin
          u_ahb.assert_reset();
        end
        #(RESET_MIN_NS);

        // first transfer in the first cycle after the release
        first = new();
        first.address = REG_PIC_SIZE;
        if (fabric_hit) begin
          u_ahb.post(first);
          fork
            u_ahb.release_reset();
            if (core_hit) begin
              core_rst_n = 1'b1;
            end
          join
        end else begin
          core_rst_n = 1'b1;
          u_ahb.post(first);
        end
        wait (request.done);
        wait (first.done);

        // outcomes the specification allows
        if (!fabric_hit && request.response == AHB_ABORTED) begin
          tb_error("transfer aborted without a fabric reset");
        end
        if (!core_hit && request.response == AHB_ERROR) begin
          tb_error($sformatf("transfer ended with ERROR under a fabric reset alone, step %0d", step));
        end
        if (!request.write && request.response == AHB_OKAY && request.read_data !== 32'd0) begin
          tb_error($sformatf("STALL_CB read %h while idle", request.read_data));
        end
        if (first.response == AHB_ABORTED || (!core_hit && first.response != AHB_OKAY)) begin
          tb_error($sformatf("first transfer after the reset ended with %s, kind %0d step %0d",
                             first.response.name(), kind, step));
        end

        // The held write data is never corrupted: PIC_SIZE is the old, the new or the default value.
        reg_read_after_reset(REG_PIC_SIZE, data);
        data = data & PIC_SIZE_MASK;
        if (core_hit) begin
          if (data !== PIC_SIZE_DEFAULT) begin
            tb_error($sformatf("PIC_SIZE %h after a core reset, kind %0d step %0d", data, kind, step));
          end
        end else if (data !== old_value && !(request.write && data === value)) begin
          tb_error($sformatf("PIC_SIZE %h after a fabric reset, written %h over %h, step %0d",
                             data, value, old_value, step));
        end
        if (first.response == AHB_OKAY && (first.read_data & PIC_SIZE_MASK) !== data) begin
          tb_error($sformatf("first read after the reset gives %h, later reads %h", first.read_data, data));
        end
        reg_write(REG_PIC_SIZE, value);
        reg_expect(REG_PIC_SIZE, value, PIC_SIZE_MASK);
      end
    end

    // traffic after all of it
    reg_write(REG_PIC_SIZE, PIC_SIZE_DEFAULT);
    back_pressure(20);
    run_segment(random_segment(generator, "after the reset sweep", 128, 64, 0));
  endtask

  // ------------------------------------------------------------ idle stretches
  // Each reset alone and both together, from an idle block and in mid-traffic,
  // each followed by an idle stretch with every port quiet. The clock gate
  // check runs this test with a probe in every gate.
  localparam int IDLE_CYCLES = 300;

  task automatic idle_stretch();
    repeat (IDLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic fabric_reset_alone();
    @(posedge fabric_clk);
    #0.2;
    u_ahb.assert_reset();
    #(RESET_MIN_NS);
    u_ahb.release_reset();
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic test_gates();
    tb_generator generator;
    tb_segment   segment;

    generator = new(seed);
    back_pressure(0);
    run_segment(random_segment(generator, "before the idle stretches", 64, 64, 0));
    idle_stretch();

    // from an idle block
    core_reset();
    check_after_core_reset();
    idle_stretch();
    fabric_reset_alone();
    idle_stretch();
    reset_both();
    idle_stretch();

    // in mid-traffic
    for (int kind = 0; kind < 3; kind++) begin
      back_pressure(20);
      segment = random_segment(generator, $sformatf("gates, reset kind %0d", kind), 64, 64, kind % 2);
      configure(segment);
      start_segment(segment);
      repeat (generator.rng.range(300, 1500)) @(posedge core_clk);
      #0.3;
      case (kind)
        0: begin
          core_reset();
          check_after_core_reset();
        end
        1: begin
          fabric_reset_alone();
          wait_segment(segment_budget(segment));
        end
        default: reset_both();
      endcase
      idle_stretch();
    end

    // test mode takes the synchronizer out of the reset term
    test_mode = 1'b1;
    @(posedge core_clk);
    #0.3;
    core_reset();
    check_after_core_reset();
    idle_stretch();
    test_mode = 1'b0;
    core_reset();
    check_after_core_reset();

    // The luma sequencer has no work in this picture but the units' bottom rows.
    generator.p_cclm = 0;
    back_pressure(0);
    run_segment(random_segment(generator, "after the resets, without CCLM", 128, 128, 0));
    idle_stretch();
  endtask

  // ------------------------------------------------------------ registers
  task automatic test_regs();
    tb_generator   generator;
    tb_segment     segment;
    tb_ahb_request request;
    tb_ahb_request burst[$];
    recipe_e       recipes[$];
    logic [31:0]   data;
    logic [31:0]   value;
    logic [31:0]   previous;
    logic [11:0]   address;
    logic [31:0]   pic_value;
    logic [11:0]   sized_targets[3] = '{REG_ID, REG_PIC_SIZE, REG_UNITS};
    logic [11:0]   unmapped[6]      = '{12'h024, 12'h028, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
    tb_header_t    last_header;

    generator = new(seed);
    check_defaults();

    // ID with no wait state
    ahb_access(1'b0, REG_ID, '0, request);
    if (request.waits != 0) begin
      tb_error($sformatf("ID read took %0d wait states", request.waits));
    end

    // read and write
    for (int i = 0; i < 4; i++) begin
      value     = generator.rng.next();
      pic_value = value;
      reg_write(REG_PIC_SIZE, value);
      reg_expect(REG_PIC_SIZE, value, PIC_SIZE_MASK);
      reg_write(REG_CONFIG, value);
      reg_expect(REG_CONFIG, value, 32'd1);
      reg_write(REG_STATUS, value);
      reg_expect(REG_STATUS, 32'd0);
      for (int counter = 0; counter < 3; counter++) begin
        address = REG_STALL_Y + 12'(4 * counter);
        value   = generator.rng.next();
        reg_write(address, value);
        reg_expect(address, value);
      end
    end
    for (int counter = 0; counter < 3; counter++) begin
      reg_write(REG_STALL_Y + 12'(4 * counter), 32'd0);
    end

    // read-only registers keep their value
    ahb_access(1'b1, REG_ID, 32'h1234_5678, request);
    reg_expect(REG_ID, ID_VALUE);
    ahb_access(1'b1, REG_UNITS, 32'h1234_5678, request);
    reg_expect(REG_UNITS, 32'd0);

    // ERROR responses: sizes other than a word, addresses outside the map
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        foreach (sized_targets[i]) begin
          ahb_access(generator.rng.chance(50), sized_targets[i], 32'hFFFF_FFFF, request, 3'(size));
          if (request.response != AHB_ERROR) begin
            tb_error($sformatf("size %0d transfer to %h did not end with ERROR", size, sized_targets[i]));
          end
        end
      end
    end
    foreach (unmapped[i]) begin
      ahb_access(generator.rng.chance(50), unmapped[i], 32'hFFFF_FFFF, request);
      if (request.response != AHB_ERROR) begin
        tb_error($sformatf("transfer to unmapped %h did not end with ERROR", unmapped[i]));
      end
    end
    reg_expect(REG_PIC_SIZE, pic_value, PIC_SIZE_MASK);

    // transfers to another slave change nothing here
    reg_write(REG_PIC_SIZE, PIC_SIZE_DEFAULT);
    for (int i = 0; i < 6; i++) begin
      ahb_access(1'b1, REG_PIC_SIZE, 32'h0010_0010, request, 3'd2, 1'b0);
    end
    reg_expect(REG_PIC_SIZE, PIC_SIZE_DEFAULT, PIC_SIZE_MASK);

    // back-to-back transfers
    burst.delete();
    for (int i = 0; i < 8; i++) begin
      request            = new();
      request.pipelined  = 1'b1;
      request.write      = (i % 2 == 0);
      request.address    = REG_STALL_Y + 12'(4 * (i / 2 % 3));
      request.write_data = 32'(1000 + i);
      burst.push_back(request);
      u_ahb.post(request);
    end
    foreach (burst[i]) begin
      wait (burst[i].done);
      if (burst[i].response != AHB_OKAY) begin
        tb_error($sformatf("back-to-back transfer %0d ended with %s", i, burst[i].response.name()));
      end else if (!burst[i].write && burst[i].read_data !== 32'(1000 + i - 1)) begin
        tb_error($sformatf("back-to-back read %0d gives %0d, expected %0d", i, burst[i].read_data, 1000 + i - 1));
      end
    end
    for (int counter = 0; counter < 3; counter++) begin
      reg_write(REG_STALL_Y + 12'(4 * counter), 32'd0);
    end

    // ERROR while the core is in reset
    assert_core_reset();
    ahb_access(1'b0, REG_STALL_Y, '0, request);
    if (request.response != AHB_ERROR) begin
      tb_error("STALL_Y read during the core reset did not end with ERROR");
    end
    ahb_access(1'b1, REG_CONFIG, 32'd1, request);
    if (request.response != AHB_ERROR) begin
      tb_error("CONFIG write during the core reset did not end with ERROR");
    end
    reg_expect(REG_ID, ID_VALUE);
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    check_after_core_reset();
    reg_expect(REG_CONFIG, 32'd0, 32'd1);

    // Chroma that needs no residual never waits for the transform.
    back_pressure(0);
    recipes = '{RECIPE_CHAIN};
    run_segment(generator.build("no chroma residual", 32, 32, 0, recipes));
    reg_expect(REG_STALL_CB, 32'd0);
    reg_expect(REG_STALL_CR, 32'd0);
    reg_expect(REG_UNITS, 32'd1);

    // Contention for the transform: saturation, a write against increments, UNITS
    // under traffic.
    reg_write(REG_STALL_CR, 32'hFFFF_FFF0);
    recipes = '{RECIPE_ZERO64};
    segment = generator.build("transform contention", 64, 64, 0, recipes);
    configure(segment);
    start_segment(segment);
    repeat (600) @(posedge core_clk);
    reg_write(REG_STALL_CB, 32'h0100_0000);
    reg_read(REG_STALL_CB, data);
    if (data < 32'h0100_0000 || data > 32'h0100_0000 + 200) begin
      tb_error($sformatf("STALL_CB reads %h after a write of 01000000 under traffic", data));
    end
    previous = data;
    while (!traffic_done()) begin
      longint start_cycle;
      int     done_before;
      start_cycle = cycle;
      done_before = 1 + completed_before(segment, start_cycle - 4);
      reg_read(REG_UNITS, data);
      if (data < done_before || data > 1 + units_done_in(segment)) begin
        tb_error($sformatf("UNITS reads %0d between %0d and %0d completed units", data, done_before,
                           1 + units_done_in(segment)));
      end
      reg_read(REG_STALL_CB, data);
      if (data < previous) begin
        tb_error($sformatf("STALL_CB went down from %0d to %0d", previous, data));
      end
      previous = data;
      repeat (200) @(posedge core_clk);
    end
    wait_segment(segment_budget(segment));
    reg_expect(REG_STALL_CR, 32'hFFFF_FFFF);
    reg_read(REG_STALL_CB, data);
    if (data < 32'h0100_0000) begin
      tb_error($sformatf("STALL_CB reads %h after a write of 01000000 and more traffic", data));
    end
    reg_expect(REG_UNITS, 32'd2);

    // LAST_TB holds the last header
    last_header = segment.blocks[segment.blocks.size() - 1].header();
    value       = {16'd0, last_header.tree, last_header.cu_log2h_m2, last_header.cu_log2w_m2,
                   last_header.log2h_m2, last_header.log2w_m2, last_header.comp};
    reg_expect(REG_LAST_TB, value);
    ahb_access(1'b1, REG_LAST_TB, 32'hFFFF_FFFF, request);
    reg_expect(REG_LAST_TB, value);
  endtask

  function automatic int completed_before(tb_segment segment, longint limit);
    int count;
    count = 0;
    foreach (segment.units[i]) begin
      if (segment.units[i].end_cycle >= 0 && segment.units[i].end_cycle <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int units_done_in(tb_segment segment);
    return completed_before(segment, cycle);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic finish();
    $display("loop bounds: 16-cycle residual bound checked %0d times (worst %0d), 15-cycle chroma bound %0d times (worst %0d)",
             bound_16_checked, bound_16_worst, bound_15_checked, bound_15_worst);
    if (l2_every_tb) begin
      $display("15-cycle chroma bound by kind: %0d without residual, %0d coded, %0d CCLM, %0d joint Cb-Cr, %0d ACT",
               bound_15_kind[KIND_PLAIN], bound_15_kind[KIND_CODED], bound_15_kind[KIND_CCLM],
               bound_15_kind[KIND_JOINT], bound_15_kind[KIND_ACT]);
    end
    $display("luma requests answered: %0d", requests_total);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #0.05;
    if (test_name != "workload") begin
      fabric_jitter = 2;
    end
    if (test_name == "reset_sweep") begin
      // minimum length from whatever state the design powered up in
      reset_both(RESET_MIN_NS);
    end else begin
      reset_both(40.0);
    end

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "act":          test_act();
      "cases":        test_cases();
      "cclm":         test_cclm();
      "latency":      test_latency();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_sweep":  test_reset_sweep();
      "regs":         test_regs();
      "gates":        test_gates();
      default:        tb_error($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    finish();
  end

  initial begin
    #(watchdog_ns * 1.0);
    tb_error($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    finish();
  end

endmodule
