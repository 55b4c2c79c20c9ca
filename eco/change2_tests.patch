diff --git a/tb/ilkley_cip_tb.sv b/tb/ilkley_cip_tb.sv
index 554487a..f8ba292 100644
--- a/tb/ilkley_cip_tb.sv
+++ b/tb/ilkley_cip_tb.sv
@@ -812,6 +812,7 @@ module ilkley_cip_tb;
       check_after_core_reset();
     end
     test_mode_reset(generator);
+    test_tree_size_core_reset(generator);
   endtask
 
   // Test mode takes the core reset past its two-stage synchronizer, so
@@ -908,6 +909,7 @@ module ilkley_cip_tb;
     end
     wait_segment(segment_budget(segment) + 20_000);
     reg_expect(REG_UNITS, 32'(segment.units.size()));
+    test_tree_size_fabric_reset(generator);
   endtask
 
   // ------------------------------------------------------------ minimum resets
@@ -1193,6 +1195,9 @@ module ilkley_cip_tb;
     reg_expect(REG_LAST_TB, value);
     ahb_access(1'b1, REG_LAST_TB, 32'hFFFF_FFFF, request);
     reg_expect(REG_LAST_TB, value);
+
+    test_tree_size(generator);
+    test_tree_size_meet(generator);
   endtask
 
   function automatic int completed_before(tb_segment segment, longint limit);
@@ -1210,6 +1215,362 @@ module ilkley_cip_tb;
     return completed_before(segment, cycle);
   endfunction
 
+  // ==========================================================================
+  // STATUS bit 0 (TREE_SIZE)
+  // ==========================================================================
+
+  localparam int MEET_STEPS = 12;
+
+  realtime core_rise;
+
+  always @(posedge core_clk) begin
+    core_rise = $realtime;
+  end
+
+  // A header's tree and CU size fields reach only LAST_TB and STATUS, so a
+  // TB of a conformant stream can carry any of them.
+  function automatic void set_tree_size(tb_block block, int tree, int cu_w, int cu_h);
+    block.tree = tree;
+    block.cu_w = cu_w;
+    block.cu_h = cu_h;
+  endfunction
+
+  // The first TB of a plane from a given place in the stream on, else the last one before it.
+  function automatic tb_block pick_block(tb_segment segment, int comp, int start);
+    tb_block found;
+    found = null;
+    foreach (segment.blocks[i]) begin
+      if (segment.blocks[i].comp == comp && (found == null || found.index < start)) begin
+        found = segment.blocks[i];
+      end
+    end
+    return found;
+  endfunction
+
+  // One single tree 8x8 CU with uncoded chroma, whose Cb header has a dual
+  // tree CU 128 high.
+  function automatic tb_segment tree_size_segment(tb_generator generator);
+    int fields[14] = '{0, 0, 0, 8, 8, 0, 1, 0, 0, 0, 0, 0, 0, 0};
+    generator.seg      = new(8, 8, 0);
+    generator.seg.name = "dual tree CU of 128";
+    generator.recipe   = RECIPE_RANDOM;
+    generator.fill_luma();
+    generator.case_unit(fields);
+    generator.finish();
+    set_tree_size(generator.seg.blocks[0], TREE_DUAL_CHROMA, 8, 128);
+    return generator.seg;
+  endfunction
+
+  function automatic void check_status_reserved(logic [31:0] data);
+    if (data[31:1] !== 31'd0) begin
+      tb_error($sformatf("STATUS reads %h, bits 31:1 are reserved", data));
+    end
+  endfunction
+
+  // ------------------------------------------------------------ each kind in traffic
+  // Each kind of mismatch goes into its own random stream a third of the way
+  // in, after TBs whose fields come close without a mismatch. STATUS is polled
+  // while the stream runs: the bit may not rise before the header is on the
+  // link, must be set once the TB has left, and holds until a write of 1.
+  task automatic test_tree_size(tb_generator generator);
+    tb_segment   segment;
+    tb_block     target;
+    tb_block     near;
+    logic [31:0] data;
+    bit          finished;
+    bit          seen;
+    bit          cleared;
+    int          start;
+    int          kinds[5][4] = '{'{0, TREE_DUAL_LUMA,   128,  64},
+                                 '{1, TREE_DUAL_CHROMA,  32, 128},
+                                 '{2, TREE_DUAL_CHROMA, 128, 128},
+                                 '{0, TREE_DUAL_LUMA,   256,   4},
+                                 '{1, 3,                  8, 512}};
+
+    back_pressure(0);
+    reg_expect(REG_STATUS, 32'd0);
+    foreach (kinds[k]) begin
+      segment = random_segment(generator, $sformatf("tree size kind %0d", k), 32, 24, 0);
+      start   = segment.blocks.size() / 3;
+      target  = pick_block(segment, kinds[k][0], start);
+      set_tree_size(target, kinds[k][1], kinds[k][2], kinds[k][3]);
+
+      // near misses ahead of it
+      near = pick_block(segment, 1, 0);
+      if (near != target) begin
+        set_tree_size(near, TREE_SINGLE, 128, 128);
+      end
+      near = pick_block(segment, 2, 0);
+      if (near != target) begin
+        set_tree_size(near, TREE_DUAL_CHROMA, 64, 64);
+      end
+      near = pick_block(segment, 0, 0);
+      if (near != null && near != target) begin
+        set_tree_size(near, TREE_SINGLE, 512, 4);
+      end
+
+      configure(segment);
+      start_segment(segment);
+      if (model.read_status() != 1) begin
+        tb_error($sformatf("the model does not flag %s", target.describe()));
+      end
+
+      seen    = 0;
+      cleared = 0;
+      while (!traffic_done()) begin
+        finished = (target.out_last >= 0);
+        reg_read(REG_STATUS, data);
+        check_status_reserved(data);
+        if (data[0] && target.link_first < 0) begin
+          tb_error($sformatf("STATUS bit 0 set before %s was on the link", target.describe()));
+        end
+        if (!data[0] && finished && !cleared) begin
+          tb_error($sformatf("STATUS bit 0 clear after %s has left", target.describe()));
+        end
+        if (!data[0] && seen && !cleared) begin
+          tb_error("STATUS bit 0 fell without a write");
+        end
+        if (data[0] && cleared) begin
+          tb_error("STATUS bit 0 set again by conformant headers");
+        end
+        seen = seen || data[0];
+
+        // clearing in traffic
+        if (finished && !cleared && !traffic_done()) begin
+          reg_write(REG_STATUS, 32'hFFFF_FFFE);
+          reg_expect(REG_STATUS, 32'd1);
+          reg_write(REG_STATUS, 32'd1);
+          reg_expect(REG_STATUS, 32'd0);
+          cleared = 1;
+        end
+        repeat (generator.rng.range(0, 40)) @(posedge core_clk);
+      end
+      wait_segment(segment_budget(segment));
+      report_segment(segment);
+      if (!cleared) begin
+        tb_error($sformatf("%s left too late to clear STATUS in traffic", target.describe()));
+        reg_write(REG_STATUS, 32'd1);
+      end
+      reg_expect(REG_STATUS, 32'd0);
+    end
+  endtask
+
+  // ------------------------------------------------------------ set against clear
+  // The header of a one-CU stream is sent a number of core cycles after a
+  // read of STATUS starts, then after a write of 1 starts, from the same
+  // fabric clock phase. The crossing performs reads and writes alike, so at
+  // each step the header is either seen by the read or kept by the clear,
+  // never both and never neither. A clear that won over a set in the same
+  // cycle would leave a step at which neither holds.
+  task automatic test_tree_size_meet(tb_generator generator);
+    tb_segment     segment;
+    tb_ahb_request request;
+    logic [31:0]   data;
+    bit            seen[MEET_STEPS];
+    bit            kept[MEET_STEPS];
+    realtime       phase;
+    int            seen_count;
+
+    back_pressure(0);
+    fabric_jitter = 0;
+    configure(tree_size_segment(generator));
+    do begin
+      @(posedge fabric_clk);
+      phase = $realtime - core_rise;
+    end while (phase < 0.25 || phase > 0.75);
+
+    for (int step = 0; step < MEET_STEPS; step++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        segment            = tree_size_segment(generator);
+        request            = new();
+        request.write      = (pass == 1);
+        request.address    = REG_STATUS;
+        request.write_data = 32'd1;
+        do begin
+          @(posedge fabric_clk);
+        end while ($realtime - core_rise < phase - 0.05 || $realtime - core_rise > phase + 0.05);
+        #0.1;
+        u_ahb.post(request);
+        repeat (step) @(posedge core_clk);
+        #0.1;
+        start_segment(segment);
+        wait (request.done);
+        wait_segment(segment_budget(segment));
+        reg_read(REG_STATUS, data);
+        if (pass == 0) begin
+          seen[step] = request.read_data[0];
+          if (data !== 32'd1) begin
+            tb_error($sformatf("STATUS reads %h after a dual tree CU of 128, step %0d", data, step));
+          end
+        end else begin
+          kept[step] = data[0];
+        end
+        reg_write(REG_STATUS, 32'd1);
+      end
+    end
+    fabric_jitter = 2;
+
+    seen_count = 0;
+    for (int step = 0; step < MEET_STEPS; step++) begin
+      seen_count += seen[step];
+      if (seen[step] == kept[step]) begin
+        tb_error($sformatf("header %0d cycles after the transfer: seen by the read %0d, kept by the clear %0d",
+                           step, seen[step], kept[step]));
+      end
+    end
+    $display("STATUS set against clear: the read saw the header at %0d of %0d steps", seen_count, MEET_STEPS);
+    if (seen_count == 0 || seen_count == MEET_STEPS) begin
+      tb_error("the header steps do not span the core access of the transfer");
+    end
+  endtask
+
+  // ------------------------------------------------------------ core reset
+  // The bit is set in traffic and a core reset in the same traffic clears
+  // it. The reset is then swept in core cycles over a header's acceptance,
+  // from before the header is on the link to after the bit is set, and
+  // STATUS must read 0 after each.
+  task automatic test_tree_size_core_reset(tb_generator generator);
+    tb_segment   segment;
+    tb_block     target;
+    logic [31:0] data;
+    longint      start;
+
+    back_pressure(20);
+    segment = random_segment(generator, "tree size before core reset", 64, 32, 0);
+    target  = pick_block(segment, 2, segment.blocks.size() / 4);
+    set_tree_size(target, TREE_DUAL_CHROMA, 128, 16);
+    configure(segment);
+    start_segment(segment);
+    start = cycle;
+    while (target.out_last < 0 && cycle - start < 20_000) begin
+      @(posedge core_clk);
+    end
+    reg_expect(REG_STATUS, 32'd1);
+    if (traffic_done()) begin
+      tb_error("the stream ended before the core reset");
+    end
+    #0.3;
+    core_reset();
+    reg_read_after_reset(REG_STATUS, data);
+    if (data !== 32'd0) begin
+      tb_error($sformatf("STATUS reads %h after a core reset in traffic", data));
+    end
+
+    back_pressure(0);
+    for (int step = 0; step < 12; step++) begin
+      segment = tree_size_segment(generator);
+      configure(segment);
+      @(posedge core_clk);
+      #0.1;
+      start_segment(segment);
+      repeat (step) @(posedge core_clk);
+      #0.3;
+      core_reset();
+      reg_read_after_reset(REG_STATUS, data);
+      if (data !== 32'd0) begin
+        tb_error($sformatf("STATUS reads %h after a core reset %0d cycles after the header was sent", data, step));
+      end
+    end
+  endtask
+
+  // ------------------------------------------------------------ fabric reset
+  // A fabric reset leaves the bit as it is: while the bus is idle, with a
+  // read pending and with a write of 0 pending, each in traffic and each
+  // followed by a read in the first cycle after the release. A write of 1
+  // caught by the reset may or may not be performed, but one that ended
+  // OKAY has cleared the bit.
+  task automatic test_tree_size_fabric_reset(tb_generator generator);
+    tb_segment     segment;
+    tb_block       target;
+    tb_ahb_request request;
+    tb_ahb_request first;
+    logic [31:0]   data;
+    longint        start;
+    int            performed;
+    int            kept;
+
+    back_pressure(20);
+    segment = random_segment(generator, "tree size under fabric resets", 64, 32, 0);
+    target  = pick_block(segment, 1, segment.blocks.size() / 4);
+    set_tree_size(target, TREE_DUAL_CHROMA, 64, 128);
+    configure(segment);
+    start_segment(segment);
+    start = cycle;
+    while (target.out_last < 0 && cycle - start < 20_000) begin
+      @(posedge core_clk);
+    end
+    reg_expect(REG_STATUS, 32'd1);
+
+    for (int round = 0; round < 3; round++) begin
+      if (traffic_done()) begin
+        tb_error($sformatf("the stream ended before fabric reset %0d", round));
+      end
+      if (round > 0) begin
+        request            = new();
+        request.address    = REG_STATUS;
+        request.write      = (round == 2);
+        request.write_data = 32'hFFFF_FFFE;
+        u_ahb.post(request);
+        repeat (generator.rng.range(1, 6)) @(posedge fabric_clk);
+      end
+      #(generator.rng.range(0, 24) * 0.1);
+      u_ahb.assert_reset();
+      #(RESET_MIN_NS);
+      first = new();
+      first.address = REG_STATUS;
+      u_ahb.pending.delete();
+      u_ahb.post(first);
+      u_ahb.release_reset();
+      wait (first.done);
+      if (first.response != AHB_OKAY || first.read_data !== 32'd1) begin
+        tb_error($sformatf("STATUS read in the first cycle after fabric reset %0d ends %s with %h",
+                           round, first.response.name(), first.read_data));
+      end
+      repeat (generator.rng.range(20, 100)) @(posedge core_clk);
+    end
+    wait_segment(segment_budget(segment));
+
+    // a clearing write caught by the reset
+    back_pressure(0);
+    performed = 0;
+    kept      = 0;
+    for (int step = 0; step < 10; step++) begin
+      reg_read(REG_STATUS, data);
+      if (data !== 32'd1) begin
+        segment = tree_size_segment(generator);
+        configure(segment);
+        start_segment(segment);
+        wait_segment(segment_budget(segment));
+        reg_expect(REG_STATUS, 32'd1);
+      end
+      request            = new();
+      request.address    = REG_STATUS;
+      request.write      = 1'b1;
+      request.write_data = 32'd1;
+      @(posedge fabric_clk);
+      #0.2;
+      u_ahb.post(request);
+      #(2.0 * step);
+      u_ahb.assert_reset();
+      #(RESET_MIN_NS);
+      u_ahb.release_reset();
+      wait (request.done);
+      reg_read(REG_STATUS, data);
+      check_status_reserved(data);
+      if (request.response == AHB_OKAY && data[0]) begin
+        tb_error($sformatf("STATUS bit 0 still set after a write of 1 ended OKAY, step %0d", step));
+      end
+      performed += !data[0];
+      kept      += data[0];
+    end
+    $display("clearing write caught by a fabric reset: performed %0d times, not performed %0d times", performed, kept);
+    if (performed == 0 || kept == 0) begin
+      tb_error("the fabric reset sweep did not reach both outcomes of a clearing write");
+    end
+    reg_write(REG_STATUS, 32'd1);
+    reg_expect(REG_STATUS, 32'd0);
+  endtask
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
diff --git a/tb/plan.rst b/tb/plan.rst
index d50205c..317b2d2 100644
--- a/tb/plan.rst
+++ b/tb/plan.rst
@@ -76,6 +76,10 @@ test mode                      ``coef_ready`` rises exactly two cycles sooner
 AHB                            ``hreadyout`` high in the fabric reset, ERROR
                                exactly two cycles, IDLE answered OKAY with no
                                wait state
+``STATUS`` bit 0               set by a dual tree header of a CU 128 or more
+                               wide or high and by no other, held until a
+                               write of 1, kept by a write of 0, cleared by a
+                               core reset and kept by a fabric reset
 residual bound                 a 4x4 TB's last residual within 16 cycles of
                                its last coefficient (of the CU's last beat for
                                ACT), when all earlier outputs had left at
@@ -144,11 +148,16 @@ Plusargs                               Content
                                        header and an AHB transfer in the first
                                        cycle after it, register defaults, then a
                                        core reset and a picture in test mode
-                                       with scan shift off
+                                       with scan shift off; in revision B0 a
+                                       core reset in traffic with ``STATUS``
+                                       bit 0 set, and one swept over a
+                                       header's acceptance
 ``+test=reset_fabric +seed=9``         fabric resets during register traffic       R-8, R-9
                                        while a picture streams, a core
                                        register read in the first cycle after
-                                       each
+                                       each; in revision B0 fabric resets with
+                                       ``STATUS`` bit 0 set, and one swept
+                                       over a clearing write
 ``+test=reset_sweep +seed=10``         both resets at their minimum length from    R-7, R-9
 ``+verilator+rand+reset+2``            a random start state, then core, fabric
                                        and both resets swept in 1 ns steps
@@ -157,7 +166,10 @@ Plusargs                               Content
                                        slave, back-to-back transfers, stall
                                        counters (zero without contention,
                                        saturation, write against increment),
-                                       ``UNITS`` under traffic, ``LAST_TB``
+                                       ``UNITS`` under traffic, ``LAST_TB``; in
+                                       revision B0 ``STATUS`` bit 0 against each
+                                       kind of header in traffic, and a set
+                                       against a clear
 =====================================  ==========================================  ==========
 
 The case file ``tests/cases/design_review.txt`` lists directed coding units:
@@ -211,6 +223,47 @@ ERROR only if the core reset was involved, or be dropped by the fabric reset.
 Afterwards PIC_SIZE must hold its old value, the written value, or the default
 after a core reset, and a new write must read back.
 
+In revision B0 ``STATUS`` bit 0 (``TREE_SIZE``) flags a dual tree header of a
+CU 128 samples or more wide or high. The header fields ``tree``,
+``cu_log2w_m2`` and ``cu_log2h_m2`` reach only ``LAST_TB`` and ``STATUS``, so
+the tests set them on TBs of conformant streams. The reference model flags
+each stream that holds such a header. The kinds of header are listed below,
+each in a random stream of its own a third of the way in.
+
+===========  ==========  ================  ================
+Plane        ``tree``    CU width          CU height
+===========  ==========  ================  ================
+Y            1           128               64
+Cb           2           32                128
+Cr           2           128               128
+Y            1           256               4
+Cb           3           8                 512
+===========  ==========  ================  ================
+
+Ahead of each, a Cb header has a single tree CU of 128x128, a Cr header a
+dual tree CU of 64x64 and a Y header a single tree CU 512 wide, and none of
+them may set the bit. ``STATUS`` is polled while the stream runs. The bit
+may not read 1 before the header is on the link, must read 1 once its TB
+has left, and then stays 1 through a write of FFFFFFFE and reads 0 after a
+write of 1, both in traffic.
+
+A set and a clear in one core cycle are tested with a one-CU stream whose Cb
+header has a dual tree CU of 8x128. Its first beat is sent 0 to 11 core
+cycles after a STATUS read starts, and again after a write of 1 starts, from
+the same fabric clock phase with the fabric clock's drift off. The crossing
+performs reads and writes alike, so at each step the header must be seen by
+the read or kept by the clear, and never both. A clear that won over a set
+leaves a step at which neither holds. In the seed 11 run the read sees the
+header at 6 of the 12 steps.
+
+The core reset clears the bit in traffic, and a core reset is swept in core
+cycles from before such a header is sent to after the bit is set, with
+STATUS reading 0 after each. Three fabric resets in traffic (bus idle, a
+STATUS read pending, a write of FFFFFFFE pending) leave the bit set for a
+read in the first cycle after the release. A write of 1 caught by a fabric
+reset, swept in 2 ns steps, may or may not clear the bit, but one that ends
+OKAY must have cleared it, and the sweep must see both outcomes.
+
 Clock gate check
 ================
 
@@ -226,7 +279,11 @@ scoreboards                ``+corrupt`` on the design
 chroma bound, every TB     the present design, whose prediction core lets a
                            TB wait behind the other plane's large TB
 core reset outputs         a stand-in whose Cb valid ignores the reset
 ``hreadyout`` in reset     a stand-in with a synchronously reset ``hreadyout``
+``STATUS`` bit 0           the register file of revision A0, whose bit never
+                           sets, and design variants in which a clear wins
+                           over a set in the same cycle, or whose ``STATUS``
+                           flop has no reset
 luma request window        a stand-in that requests luma after the unit's end
 ``UNITS`` and counters     an early design revision whose stall counter
                            stopped at FFFFFFFE
