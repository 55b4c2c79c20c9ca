// ============================================================================
// ilkley_cip_scan_tb.sv : shift test through every scan chain
// ============================================================================

module ilkley_cip_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 9;
  localparam int CORE_CHAINS = 8;

  // Shift clocks of different periods, so that a flop on the wrong clock
  // breaks its chain's pattern.
  localparam real CORE_HALF   = 5.0;
  localparam real FABRIC_HALF = 12.5;

  // bits compared after the chain has filled, at least
  localparam int MIN_COMPARED = 64;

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
  // Clocks and static inputs
  // ==========================================================================

  initial begin
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // Test mode bypasses the reset synchronizers and opens every clock gate
  // with scan_en. Both resets stay released, and the functional inputs idle.
  initial begin
    test_mode       = 1'b1;
    scan_en         = 1'b1;
    core_rst_n      = 1'b1;
    fabric_rst_n    = 1'b1;
    coef_valid      = 1'b0;
    coef_header     = 1'b0;
    coef_data       = '0;
    luma_req_ready  = 1'b0;
    luma_rec_valid  = 1'b0;
    luma_rec_data   = '0;
    luma_res_ready  = 1'b0;
    chroma_cb_ready = 1'b0;
    chroma_cr_ready = 1'b0;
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
  end

  // ==========================================================================
  // Chain settings
  // ==========================================================================

  // Lengths and output polarity come from the netlist: every QN-only scan
  // flop and every inverter on the chain inverts the shifted bit.
  int length   [CHAINS];
  bit inverted [CHAINS];
  int seed = 1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      inverted[chain] = value[0];
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // ==========================================================================
  // Shift and compare, one process per chain on its own clock
  // ==========================================================================

  int  compared   [CHAINS];
  int  mismatches [CHAINS];
  int  first_bad  [CHAINS];
  bit  finished   [CHAINS];

  task automatic shift_chain(int chain);
    bit   pattern [];
    logic seen    [];
    int   total;
    int   state;

    // Each chain draws its own stream from its own seed, so that no two
    // chains carry the same pattern.
    state = seed * 7919 + chain * 104729 + 1;
    total = length[chain] + ((length[chain] > MIN_COMPARED) ? length[chain] : MIN_COMPARED);
    pattern = new[total];
    seen = new[total];
    foreach (pattern[bit_index]) begin
      state = state * 1103515245 + 12345;
      pattern[bit_index] = state[16];
    end
    first_bad[chain] = -1;

    // Bit n is set up before rising edge n. After edge m the chain's output
    // shows bit m - length + 1, inverted as the netlist says.
    wait_falling(chain);
    scan_in[chain] = pattern[0];
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      wait_falling(chain);
      seen[edge_index] = scan_out[chain];
      if (edge_index >= length[chain] - 1) begin
        int bit_index;
        logic expected;
        bit_index = edge_index - length[chain] + 1;
        expected = pattern[bit_index] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = bit_index;
          end
        end
      end
      if (edge_index + 1 < total) begin
        scan_in[chain] = pattern[edge_index + 1];
      end
    end

    if (mismatches[chain] != 0) begin
      diagnose(chain, pattern, seen);
    end
    finished[chain] = 1'b1;
  endtask

  task automatic wait_falling(int chain);
    if (chain < CORE_CHAINS) begin
      @(negedge core_clk);
    end else begin
      @(negedge fabric_clk);
    end
  endtask

  // Looks for the delay and polarity at which the output does follow the
  // input, which tells a chain of another length from a broken one.
  function automatic void diagnose(int chain, bit pattern [], logic seen []);
    int total;
    total = pattern.size();
    for (int delay = 1; delay <= total - 16; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit follows;
        follows = 1'b1;
        for (int edge_index = delay - 1; edge_index < total; edge_index++) begin
          if (seen[edge_index] !== (pattern[edge_index - delay + 1] ^ polarity[0])) begin
            follows = 1'b0;
            break;
          end
        end
        if (follows) begin
          $display("scan: chain %0d behaves as %0d flops%s", chain, delay,
                   polarity[0] ? " inverting" : " not inverting");
          return;
        end
      end
    end
    $display("scan: chain %0d output follows its input at no length", chain);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int failures;
    int longest;
    scan_in = '0;
    #0.001;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end

    wait (finished.and() == 1'b1);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, length %0d, %0d bits compared, %0d mismatches",
               chain, (chain < CORE_CHAINS) ? "core_clk" : "fabric_clk", length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        $error("scan: chain %0d differs first at bit %0d of its pattern", chain, first_bad[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
