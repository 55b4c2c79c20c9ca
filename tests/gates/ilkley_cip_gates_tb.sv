// ============================================================================
// ilkley_cip_gates_tb.sv : clock gate activity around the top-level bench
// ============================================================================

module ilkley_cip_gates_tb;

  import gate_check_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ports quiet and the stream drained for this many cycles before a gate
  // must stay shut
  localparam int CORE_SETTLE   = 64;
  localparam int FABRIC_SETTLE = 16;

  ilkley_cip_tb u_bench ();

  bind ICGx1_ASAP7_75t_R gate_probe u_probe (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

  // ==========================================================================
  // Reset terms
  // ==========================================================================

  logic    sync_first;
  logic    sync_second;
  bit      sync_known      = 1'b0;
  realtime core_rst_change = -1.0;
  realtime fabric_rst_change = -1.0;
  realtime test_mode_change  = -1.0;

  // model of the core reset synchronizer
  always @(posedge u_bench.core_clk or negedge u_bench.core_rst_n) begin
    if (!u_bench.core_rst_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  always @(u_bench.core_rst_n) begin
    core_rst_change = $realtime;
  end

  always @(u_bench.fabric_rst_n) begin
    fabric_rst_change = $realtime;
  end

  always @(u_bench.test_mode) begin
    test_mode_change = $realtime;
  end

  function automatic bit core_term();
    return u_bench.test_mode ? !u_bench.core_rst_n : !sync_second;
  endfunction

  // ==========================================================================
  // Open in reset
  // ==========================================================================

  // Every gate of the domain passes an edge that ends a cycle with the reset
  // term high. An edge on which a reset input or test_mode moves is skipped.
  realtime core_open_edge   = -1.0;
  realtime fabric_open_edge = -1.0;
  realtime last_core_edge   = -1.0;
  bit      edge_in_reset    = 1'b1;

  always @(posedge u_bench.core_clk) begin
    last_core_edge = $realtime;
    edge_in_reset  = core_term() || core_rst_change == $realtime || test_mode_change == $realtime;
    if (sync_known && core_rst_change != $realtime && test_mode_change != $realtime && core_term()) begin
      core_open_edge = $realtime;
    end
    if (u_bench.core_rst_n === 1'b0) begin
      sync_known = 1'b1;
    end
    if (core_shut) begin
      shut_edges++;
    end
  end

  always @(posedge u_bench.fabric_clk) begin
    if (fabric_rst_change != $realtime && u_bench.fabric_rst_n === 1'b0 && $realtime > 1.0) begin
      fabric_open_edge = $realtime;
    end
  end

  always @(negedge u_bench.core_clk) begin
    if (core_open_edge >= 0.0) begin
      foreach (gate_rise[i]) begin
        if (gate_domain[i] == DOMAIN_CORE && gate_rise[i] != core_open_edge) begin
          report($sformatf("%s did not pass the core edge at %0t in the core reset", gate_name[i], core_open_edge));
        end
      end
      open_edges++;
      core_open_edge = -1.0;
    end
  end

  always @(negedge u_bench.fabric_clk) begin
    if (fabric_open_edge >= 0.0) begin
      foreach (gate_rise[i]) begin
        if (gate_domain[i] == DOMAIN_FABRIC && gate_rise[i] != fabric_open_edge) begin
          report($sformatf("%s did not pass the fabric edge at %0t in the fabric reset", gate_name[i],
                           fabric_open_edge));
        end
      end
      fabric_open++;
      fabric_open_edge = -1.0;
    end
  end

  // ==========================================================================
  // Shut while idle
  // ==========================================================================

  int core_quiet   = 0;
  int fabric_quiet = 0;
  bit bus_active = 1'b1;

  always @(negedge u_bench.fabric_clk) begin
    bus_active = u_bench.u_ahb.pending.size() != 0 || (u_bench.hsel && u_bench.htrans[1]) || !u_bench.hreadyout;
    if (u_bench.fabric_rst_n !== 1'b1 || bus_active) begin
      fabric_quiet = 0;
    end else begin
      fabric_quiet++;
    end
    fabric_shut = (fabric_quiet >= FABRIC_SETTLE);
    if (fabric_shut) begin
      fabric_shut_edges++;
    end
  end

  always @(negedge u_bench.core_clk) begin
    bit quiet;
    quiet = u_bench.core_rst_n === 1'b1 && !core_term() && !bus_active && u_bench.traffic_done()
            && !u_bench.coef_valid && !u_bench.luma_rec_valid && !u_bench.luma_req_valid
            && !u_bench.luma_res_valid && !u_bench.chroma_cb_valid && !u_bench.chroma_cr_valid;
    core_quiet = quiet ? core_quiet + 1 : 0;
    core_shut  = (core_quiet >= CORE_SETTLE);
  end

  // ==========================================================================
  // Luma sequencer
  // ==========================================================================

  // The luma sequencer's clock runs off the prediction unit's clock, so the
  // idle rule cannot see it open for too long. In a picture without CCLM TBs
  // its only work is each unit's bottom luma row, so every edge of it must lie
  // near a request or a beat on the luma ports.
  localparam int LUMA_BEFORE = 48;
  localparam int LUMA_AFTER  = 32;

  int                    sequencer       = -1;
  longint                core_cycle      = 0;
  longint                luma_activity[$];
  longint                sequencer_edges[$];
  ilkley_tb_pkg::tb_segment checked_segment = null;
  bit                    without_cclm    = 1'b0;

  always @(negedge u_bench.core_clk) begin
    core_cycle++;
    if (sequencer < 0) begin
      foreach (gate_name[i]) begin
        if (gate_name[i] == "ilkley_cip_gates_tb.u_bench.dut.u_pred.u_seq_luma.u_gate.u_icg") begin
          sequencer = i;
        end
      end
    end

    if (ilkley_tb_pkg::seg != checked_segment) begin
      checked_segment = ilkley_tb_pkg::seg;
      without_cclm    = (checked_segment != null);
      if (checked_segment != null) begin
        foreach (checked_segment.blocks[i]) begin
          if (checked_segment.blocks[i].comp != 0 && checked_segment.blocks[i].mode >= 81) begin
            without_cclm = 1'b0;
          end
        end
      end
    end

    if (u_bench.luma_req_valid || u_bench.luma_rec_valid) begin
      luma_activity.push_back(core_cycle);
    end
    while (luma_activity.size() > 0 && luma_activity[0] < core_cycle - 4 * (LUMA_BEFORE + LUMA_AFTER)) begin
      void'(luma_activity.pop_front());
    end

    if (sequencer >= 0 && without_cclm && !edge_in_reset && u_bench.core_rst_n === 1'b1
        && gate_rise[sequencer] == last_core_edge) begin
      sequencer_edges.push_back(core_cycle);
      sequencer_checked++;
    end

    // each edge is judged once the luma activity after it is known
    while (sequencer_edges.size() > 0 && sequencer_edges[0] < core_cycle - LUMA_BEFORE) begin
      bit near;
      near = 1'b0;
      foreach (luma_activity[i]) begin
        if (luma_activity[i] >= sequencer_edges[0] - LUMA_AFTER && luma_activity[i] <= sequencer_edges[0] + LUMA_BEFORE) begin
          near = 1'b1;
        end
      end
      if (!near) begin
        report($sformatf("the luma sequencer's clock ran at core cycle %0d in a picture without CCLM, away from any luma request",
                         sequencer_edges[0]));
      end
      void'(sequencer_edges.pop_front());
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    int core_gates;
    int fabric_gates;
    core_gates   = 0;
    fabric_gates = 0;
    foreach (gate_domain[i]) begin
      if (gate_domain[i] == DOMAIN_CORE) begin
        core_gates++;
      end else begin
        fabric_gates++;
      end
    end
    $display("gate check: %0d core and %0d fabric gates; idle edges %0d core, %0d fabric; reset edges %0d core, %0d fabric; luma sequencer edges %0d",
             core_gates, fabric_gates, shut_edges, fabric_shut_edges, open_edges, fabric_open, sequencer_checked);
    if (core_gates == 0 || fabric_gates == 0 || open_edges == 0 || fabric_open == 0) begin
      report("a gate check had nothing to judge");
    end

    // Only the gates test holds the block idle, and sends a picture without
    // CCLM, in every case.
    if ($test$plusargs("test=gates") && (shut_edges == 0 || fabric_shut_edges == 0 || sequencer_checked == 0)) begin
      report("no idle stretch or luma sequencer edge was judged");
    end
    if (errors != 0) begin
      $display("%0d gate errors", errors);
      $display("GATES FAIL");
    end else begin
      $display("GATES PASS");
    end
  end

endmodule
