// ============================================================================
// ilkley_cip_xcheck_tb.sv : known control outputs from an unknown start
// ============================================================================

module ilkley_cip_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF    = 0.5;
  localparam real FABRIC_HALF  = 1.25;
  localparam int  RESET_CYCLES = 8;

  // fabric clock, the slower one, sets the reset length
  localparam real RESET_NS = 2.0 * FABRIC_HALF * RESET_CYCLES;

  // release and input changes follow a rising edge by this much
  localparam real HOLD_NS = 0.1;

  localparam int REPORT_LIMIT = 20;

  int core_cycles   = 500;
  int fabric_cycles = 200;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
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
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  ilkley_cip dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks rise first one period after time zero, so that the reset
  // spans exactly eight fabric periods and both clocks rise at its end.
  initial begin
    #(CORE_HALF);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_HALF);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // The design state is left unknown: no register or memory is preset.
  initial begin
    core_rst_n      = 1'b0;
    fabric_rst_n    = 1'b0;
    coef_valid      = 1'b0;
    coef_header     = 1'b0;
    coef_data       = '0;
    luma_req_ready  = 1'b1;
    luma_rec_valid  = 1'b0;
    luma_rec_data   = '0;
    luma_res_ready  = 1'b1;
    chroma_cb_ready = 1'b1;
    chroma_cr_ready = 1'b1;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = 2'b00;
    hwrite          = 1'b0;
    hsize           = 3'b010;
    hburst          = 3'b000;
    hprot           = 4'b0011;
    hmastlock       = 1'b0;
    hwdata          = '0;
    hready          = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_FIRST,
    PHASE_RESET,
    PHASE_RUN
  } phase_t;

  phase_t core_phase   = PHASE_FIRST;
  phase_t fabric_phase = PHASE_FIRST;

  int core_samples   = 0;
  int fabric_samples = 0;
  int unknowns       = 0;
  int wrong_values   = 0;
  int core_run       = 0;
  int fabric_run     = 0;

  function automatic void report(string kind, string name, logic value, string phase);
    if (unknowns + wrong_values <= REPORT_LIMIT) begin
      $error("%s: %s = %b at %t (%s)", kind, name, value, $realtime, phase);
    end
  endfunction

  int      unknown_count [string];
  realtime last_unknown  [string];

  function automatic void expect_known(string name, logic value, string phase);
    if ($isunknown(value)) begin
      unknowns++;
      unknown_count[name]++;
      last_unknown[name] = $realtime;
      report("unknown", name, value, phase);
    end
  endfunction

  function automatic void expect_value(string name, logic value, logic expected, string phase);
    if (!$isunknown(value) && value !== expected) begin
      wrong_values++;
      report("wrong in reset", name, value, phase);
    end
  endfunction

  // Samples are taken mid-cycle on the falling edge, where a netlist without
  // delays has settled.
  always @(negedge core_clk) begin
    if (core_phase != PHASE_FIRST) begin
      string phase;
      phase = (core_phase == PHASE_RESET) ? "core reset" : "after release";
      core_samples++;
      expect_known("coef_ready",      coef_ready,      phase);
      expect_known("luma_req_valid",  luma_req_valid,  phase);
      expect_known("luma_rec_ready",  luma_rec_ready,  phase);
      expect_known("luma_res_valid",  luma_res_valid,  phase);
      expect_known("luma_res_last",   luma_res_last,   phase);
      expect_known("chroma_cb_valid", chroma_cb_valid, phase);
      expect_known("chroma_cb_last",  chroma_cb_last,  phase);
      expect_known("chroma_cr_valid", chroma_cr_valid, phase);
      expect_known("chroma_cr_last",  chroma_cr_last,  phase);
      if (core_phase == PHASE_RESET) begin
        expect_value("coef_ready",      coef_ready,      1'b0, phase);
        expect_value("luma_req_valid",  luma_req_valid,  1'b0, phase);
        expect_value("luma_rec_ready",  luma_rec_ready,  1'b0, phase);
        expect_value("luma_res_valid",  luma_res_valid,  1'b0, phase);
        expect_value("chroma_cb_valid", chroma_cb_valid, 1'b0, phase);
        expect_value("chroma_cr_valid", chroma_cr_valid, 1'b0, phase);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_phase != PHASE_FIRST) begin
      string phase;
      phase = (fabric_phase == PHASE_RESET) ? "fabric reset" : "after release";
      fabric_samples++;
      expect_known("hreadyout", hreadyout, phase);
      expect_known("hresp",     hresp,     phase);
      if (fabric_phase == PHASE_RESET) begin
        expect_value("hreadyout", hreadyout, 1'b1, phase);
      end
    end
  end

  // Checks start after the first rising edge in reset, since the
  // synchronous resets act only there.
  always @(posedge core_clk) begin
    if (core_phase == PHASE_FIRST) begin
      core_phase <= PHASE_RESET;
    end
    if (core_phase == PHASE_RUN) begin
      core_run++;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_phase == PHASE_FIRST) begin
      fabric_phase <= PHASE_RESET;
    end
    if (fabric_phase == PHASE_RUN) begin
      fabric_run++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("fabric_cycles=%d", fabric_cycles));

    #(RESET_NS + HOLD_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    core_phase   = PHASE_RUN;
    fabric_phase = PHASE_RUN;

    wait (core_run >= core_cycles && fabric_run >= fabric_cycles);
    @(negedge core_clk);
    #0.01;

    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown in %0d samples, the last at %t", name, unknown_count[name],
               last_unknown[name]);
    end
    $display("xcheck: %0d core and %0d fabric samples, %0d unknown, %0d wrong in reset",
             core_samples, fabric_samples, unknowns, wrong_values);
    if (unknowns == 0 && wrong_values == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
