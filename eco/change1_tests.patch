diff --git a/tb/ilkley_cip_tb.sv b/tb/ilkley_cip_tb.sv
index a72dd23..7f9fe72 100644
--- a/tb/ilkley_cip_tb.sv
+++ b/tb/ilkley_cip_tb.sv
@@ -677,6 +677,9 @@ module ilkley_cip_tb;
     // Kept last, so that the random draws of the segments above stay as they were.
     run_segment(generator.load_cases("tests/cases/long_side_extension.txt"));
     run_segment(generator.load_cases("tests/cases/far_top_references.txt"));
+    test_luma_favour(generator, "luma_favour_cclm.txt");
+    test_luma_favour(generator, "luma_favour_joint.txt");
+    test_luma_favour(generator, "luma_favour_order.txt");
   endtask
 
   // The Cb port is held until chroma headers back up on the link, so that the
@@ -728,6 +731,76 @@ module ilkley_cip_tb;
     end
   endtask
 
+  // The luma residual port is held while a case fills the transform. A
+  // coded chroma TB that is eligible then waits beside a coded TB of the
+  // other plane, later in the merged order, that waits for luma grants (CCLM
+  // or joint), and a luma TB after that one is on the link. Once the port is
+  // released the stalled chroma loop favours luma, so every luma TB ahead of
+  // the waiting TB leaves before the eligible TB's first beat. Luma TBs after
+  // it are not waited for and keep the round robin order, behind the
+  // eligible TB.
+  task automatic test_luma_favour(tb_generator generator, string name);
+    string     folder;
+    tb_segment segment;
+    tb_block   eligible;
+    tb_block   waiting;
+    tb_block   next_luma;
+    int        ahead;
+
+    // These case files come with the change, in the patched copy of the
+    // tests, whose folder the design description passes as +cases.
+    folder = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    segment   = generator.load_cases({folder, "/", name});
+    eligible  = null;
+    waiting   = null;
+    next_luma = null;
+    foreach (segment.blocks[i]) begin
+      tb_block block;
+      block = segment.blocks[i];
+      if (waiting == null && block.comp != 0 && block.coded) begin
+        if (block.mode >= 81 || block.joint_mode != 0) begin
+          waiting = block;
+        end
+      end
+      if (next_luma == null && waiting != null && block.comp == 0) begin
+        next_luma = block;
+      end
+    end
+    foreach (segment.blocks[i]) begin
+      if (segment.blocks[i].index < waiting.index && segment.blocks[i].coded
+          && segment.blocks[i].comp == 3 - waiting.comp) begin
+        eligible = segment.blocks[i];
+      end
+    end
+
+    configure(segment);
+    res_hold = 1;
+    start_segment(segment);
+    wait_link(next_luma, segment);
+    repeat (100) @(posedge core_clk);
+    res_hold = 0;
+    wait_segment(segment_budget(segment));
+    report_segment(segment);
+
+    ahead = 0;
+    foreach (segment.res_blocks[i]) begin
+      tb_block luma;
+      luma = segment.res_blocks[i];
+      if (luma.index < waiting.index && luma.out_last > eligible.out_first) begin
+        tb_error($sformatf("%s left after the first beat of %s, so luma was not favoured while %s waited for it",
+                           luma.describe(), eligible.describe(), waiting.describe()));
+      end
+      if (luma.index > waiting.index && luma.out_last < eligible.out_first) begin
+        tb_error($sformatf("%s left before the first beat of %s, so luma was favoured although %s did not wait for it",
+                           luma.describe(), eligible.describe(), waiting.describe()));
+      end
+      ahead += (luma.out_last < eligible.out_first);
+    end
+    $display("luma favour: %0d luma TBs left before the first beat of %s at cycle %0d",
+             ahead, eligible.describe(), eligible.out_first);
+  endtask
+
   task automatic wait_link(tb_block block, tb_segment segment);
     longint start;
     start = cycle;
diff --git a/tb/plan.rst b/tb/plan.rst
index 9265661..7da5e98 100644
--- a/tb/plan.rst
+++ b/tb/plan.rst
@@ -112,6 +112,11 @@ transform order                in the transform order case, the last luma TB
                                TB's first beat, because the round robin
                                grants Cb after luma and residuals return in
                                grant order
+luma favour                    in the luma favour cases, every luma TB ahead
+                               of the chroma TB that waits for luma grants
+                               leaves before the first beat of the other
+                               plane's eligible TB, and every luma TB after
+                               it leaves later
 stream progress                a beat moves on some port at least every 3,000
                                cycles while a picture is owed
 clock period                   10 core cycles take 10 periods (a wrong
@@ -149,9 +154,10 @@ Plusargs                               Content
 ``+test=cases +seed=4``                the design review case file, the wide       R-1, R-4,
                                        angle and long side extension case files,   R-5
                                        the tall TB and picture bottom case file,
                                        the sequencing case file, the transform
-                                       order case and the far top reference
-                                       case file
+                                       order case, the far top reference case
+                                       file and the three luma favour cases of
+                                       revision B0
 ``+test=act +seed=5``                  ACT CUs in every combination of coded       R-4
                                        flags and joint modes, without and with
                                        back-pressure
@@ -261,6 +267,38 @@ request or a hold on ``luma_rec_ready`` counts against the block. Under
 back-pressure the luma partition model may itself be slower, and only the
 first cycle counts.
 
+The three luma favour case files check the transform grant of revision B0.
+Each fills the transform with coded 32x32 luma TBs while ``luma_res_ready``
+is held low. Two coded chroma TBs of 8x8 or 4x4 then wait, whose
+coefficients fit in the loops' coefficient FIFOs: an eligible one, and a
+later one of the other plane that waits for luma grants. The port is
+released once a luma TB that follows the waiting TB is on the link. The
+waiting loop is then stalled and depends on luma, so the luma TBs ahead of
+the waiting TB must be granted before the eligible TB, and the luma TB
+behind it after. The case files come with the change, so the bench reads
+them from the folder that ``+cases`` names (``tests/cases`` by default), and
+B0's design description points it at the patched copy of the tests. The
+cases are listed below.
+
+==========================  ================================================
+Case file                   Waiting TB and grant order
+==========================  ================================================
+``luma_favour_cclm.txt``    dual tree, a CCLM Cr TB waits and a Cb TB is
+                            eligible, last grant luma
+``luma_favour_joint.txt``   dual tree, a joint Cb TB (mode 1) waits and a Cr
+                            TB is eligible, last grant luma
+``luma_favour_order.txt``   single tree, a CCLM Cr TB waits and a Cb TB is
+                            eligible, last grant Cr, so the round robin
+                            grants one luma TB and favour the next, and
+                            the eligible Cb TB must follow that favoured
+                            grant
+==========================  ================================================
+
+In the third case the eligible Cb TB's first beat also waits for the Cb TBs
+ahead of it in the stream, so the luma TB behind the waiting TB is the
+decisive one there. The throughput and loop bounds of revision B0 are those
+of the workload and latency runs, which run unchanged.
+
 In the reset sweep a PIC_SIZE write or a STALL_CB read is started, and the
 reset is asserted at each nanosecond from the start of its address phase until
 4 ns after such a transfer would end. The transfer must end with OKAY, with
@@ -336,6 +374,10 @@ stream progress            design revisions that stop on ACT and joint TUs
 clock period               a run with a 1ns/1ns timescale
 transform order            a design variant whose link register marks every
                            header that waits there as CCLM
+luma favour                the arbiter of revision A0, which has no favour
+                           (first two cases), and design variants that
+                           favour luma whatever the luma wait count, or that
+                           do not count a favoured grant as the last grant
 wide angle case file       design variants that drop one side reference or
                            one group of the extended main reference
 tall TB case file          design variants that average the top references
diff --git a/tests/cases/luma_favour_cclm.txt b/tests/cases/luma_favour_cclm.txt
new file mode 100644
index 0000000..51fc42e
--- /dev/null
+++ b/tests/cases/luma_favour_cclm.txt
@@ -0,0 +1,57 @@
+# ============================================================================
+# luma_favour_cclm.txt : stalled CCLM Cr TB favours the luma loop
+# ============================================================================
+
+# Same fields as the design review case file.
+# picture WIDTH HEIGHT CTU128
+# cu TREE X Y W H LUMA_MODE CHROMA_MODE ACT CODED_Y CODED_CB CODED_CR JOINT_MODE JOINT_SIGN WAIT_IDLE
+#
+# Unit (0,0) is a dual tree. Its luma tree starts with three coded 32x32
+# TBs, which fill the transform while the testbench holds the luma residual
+# port, and goes on with three coded 4x4 TBs, of which the last two wait in
+# the luma job FIFO. Its chroma tree starts with a planar CU whose Cb TB
+# alone is coded, then a CCLM CU whose Cr TB alone is coded. Both are 8x8,
+# so that their coefficients fit in the loops' coefficient FIFOs and the
+# link moves on to unit (64,0). The planar Cb TB is then eligible, the CCLM
+# Cr TB waits for the 4x4 luma TBs, and the last grant went to luma. Unit
+# (64,0), 8 columns of which are inside the picture, is a single tree with a
+# coded 8x8 luma TB, which the Cr TB does not wait for.
+
+picture 72 64 0
+
+# unit (0,0), luma tree
+cu 1   0   0 32 32 18  0 0 1 0 0 0 0 0
+cu 1  32   0 32 32 50  0 0 1 0 0 0 0 0
+cu 1   0  32 32 32  2  0 0 1 0 0 0 0 0
+cu 1  32  32  4  4 34  0 0 1 0 0 0 0 0
+cu 1  36  32  4  4 66  0 0 1 0 0 0 0 0
+cu 1  32  36  4  4 10  0 0 1 0 0 0 0 0
+cu 1  36  36  4  4 26  0 0 0 0 0 0 0 0
+cu 1  40  32  8  8  1  0 0 0 0 0 0 0 0
+cu 1  32  40  8  8  0  0 0 0 0 0 0 0 0
+cu 1  40  40  8  8 18  0 0 0 0 0 0 0 0
+cu 1  48  32 16 16 50  0 0 0 0 0 0 0 0
+cu 1  32  48 16 16 34  0 0 0 0 0 0 0 0
+cu 1  48  48 16 16  2  0 0 0 0 0 0 0 0
+
+# unit (0,0), chroma tree
+cu 2   0   0  8  8  0  0 0 0 1 0 0 0 0
+cu 2   8   0  8  8  0 81 0 0 0 1 0 0 0
+cu 2   0   8  8  8  0  1 0 0 0 0 0 0 0
+cu 2   8   8  8  8  0 50 0 0 0 0 0 0 0
+cu 2  16   0 16 16  0 18 0 0 0 0 0 0 0
+cu 2   0  16 16 16  0 34 0 0 0 0 0 0 0
+cu 2  16  16 16 16  0  0 0 0 0 0 0 0 0
+cu 2  32   0 32 32  0  1 0 0 0 0 0 0 0
+cu 2   0  32 32 32  0  2 0 0 0 0 0 0 0
+cu 2  32  32 32 32  0 66 0 0 0 0 0 0 0
+
+# unit (64,0), single tree, 8 columns inside the picture
+cu 0  64   0  8  8  2  1 0 1 0 0 0 0 0
+cu 0  64   8  8  8 18 50 0 0 0 0 0 0 0
+cu 0  64  16  8  8 34 18 0 0 0 0 0 0 0
+cu 0  64  24  8  8 50  1 0 0 0 0 0 0 0
+cu 0  64  32  8  8 66  0 0 0 0 0 0 0 0
+cu 0  64  40  8  8  1  1 0 0 0 0 0 0 0
+cu 0  64  48  8  8  0 34 0 0 0 0 0 0 0
+cu 0  64  56  8  8  2 66 0 0 0 0 0 0 0
diff --git a/tests/cases/luma_favour_joint.txt b/tests/cases/luma_favour_joint.txt
new file mode 100644
index 0000000..32e454f
--- /dev/null
+++ b/tests/cases/luma_favour_joint.txt
@@ -0,0 +1,52 @@
+# ============================================================================
+# luma_favour_joint.txt : stalled joint Cb TB favours the luma loop
+# ============================================================================
+
+# Same fields as the design review case file.
+# picture WIDTH HEIGHT CTU128
+# cu TREE X Y W H LUMA_MODE CHROMA_MODE ACT CODED_Y CODED_CB CODED_CR JOINT_MODE JOINT_SIGN WAIT_IDLE
+#
+# The luma trees and unit (64,0) are those of the CCLM case. The chroma
+# tree of unit (0,0) starts with a planar CU whose Cr TB alone is coded,
+# then a DC CU in joint mode 1, whose coded Cb TB carries the joint
+# residual. The planar Cr TB is eligible and the round robin would grant it
+# after luma, but the joint Cb TB waits for every luma TB of unit (0,0).
+
+picture 72 64 0
+
+# unit (0,0), luma tree
+cu 1   0   0 32 32 18  0 0 1 0 0 0 0 0
+cu 1  32   0 32 32 50  0 0 1 0 0 0 0 0
+cu 1   0  32 32 32  2  0 0 1 0 0 0 0 0
+cu 1  32  32  4  4 34  0 0 1 0 0 0 0 0
+cu 1  36  32  4  4 66  0 0 1 0 0 0 0 0
+cu 1  32  36  4  4 10  0 0 1 0 0 0 0 0
+cu 1  36  36  4  4 26  0 0 0 0 0 0 0 0
+cu 1  40  32  8  8  1  0 0 0 0 0 0 0 0
+cu 1  32  40  8  8  0  0 0 0 0 0 0 0 0
+cu 1  40  40  8  8 18  0 0 0 0 0 0 0 0
+cu 1  48  32 16 16 50  0 0 0 0 0 0 0 0
+cu 1  32  48 16 16 34  0 0 0 0 0 0 0 0
+cu 1  48  48 16 16  2  0 0 0 0 0 0 0 0
+
+# unit (0,0), chroma tree
+cu 2   0   0  8  8  0  0 0 0 0 1 0 0 0
+cu 2   8   0  8  8  0  1 0 0 1 0 1 0 0
+cu 2   0   8  8  8  0  1 0 0 0 0 0 0 0
+cu 2   8   8  8  8  0 50 0 0 0 0 0 0 0
+cu 2  16   0 16 16  0 18 0 0 0 0 0 0 0
+cu 2   0  16 16 16  0 34 0 0 0 0 0 0 0
+cu 2  16  16 16 16  0  0 0 0 0 0 0 0 0
+cu 2  32   0 32 32  0  1 0 0 0 0 0 0 0
+cu 2   0  32 32 32  0  2 0 0 0 0 0 0 0
+cu 2  32  32 32 32  0 66 0 0 0 0 0 0 0
+
+# unit (64,0), single tree, 8 columns inside the picture
+cu 0  64   0  8  8  2  1 0 1 0 0 0 0 0
+cu 0  64   8  8  8 18 50 0 0 0 0 0 0 0
+cu 0  64  16  8  8 34 18 0 0 0 0 0 0 0
+cu 0  64  24  8  8 50  1 0 0 0 0 0 0 0
+cu 0  64  32  8  8 66  0 0 0 0 0 0 0 0
+cu 0  64  40  8  8  1  1 0 0 0 0 0 0 0
+cu 0  64  48  8  8  0 34 0 0 0 0 0 0 0
+cu 0  64  56  8  8  2 66 0 0 0 0 0 0 0
diff --git a/tests/cases/luma_favour_order.txt b/tests/cases/luma_favour_order.txt
new file mode 100644
index 0000000..54a2313
--- /dev/null
+++ b/tests/cases/luma_favour_order.txt
@@ -0,0 +1,32 @@
+# ============================================================================
+# luma_favour_order.txt : round robin resumes after a favoured grant
+# ============================================================================
+
+# Same fields as the design review case file.
+# picture WIDTH HEIGHT CTU128
+# cu TREE X Y W H LUMA_MODE CHROMA_MODE ACT CODED_Y CODED_CB CODED_CR JOINT_MODE JOINT_SIGN WAIT_IDLE
+#
+# A single tree unit. Three CUs with coded 32x32 luma TBs fill the transform
+# while the testbench holds the luma residual port, and the coded Cr TB of
+# the 8x8 CU after them is granted last. Of the 4x4 CUs that follow, the
+# first has a coded planar Cb TB, which is eligible, and the second a coded
+# CCLM Cr TB, which waits for the luma TBs of both. The round robin after Cr
+# grants the first luma TB, favour then grants the second, and the round
+# robin after that favoured grant takes the Cb TB before the luma TB of the
+# third 4x4 CU.
+
+picture 64 64 0
+
+cu 0   0   0 32 32 18  1 0 1 0 0 0 0 0
+cu 0  32   0 32 32 50  1 0 1 0 0 0 0 0
+cu 0   0  32 32 32  2  1 0 1 0 0 0 0 0
+cu 0  32  32  8  8 34  0 0 0 0 1 0 0 0
+cu 0  40  32  4  4 10  0 0 1 1 0 0 0 0
+cu 0  44  32  4  4 26 81 0 1 0 1 0 0 0
+cu 0  40  36  4  4 42 82 0 1 0 0 0 0 0
+cu 0  44  36  4  4 58 83 0 0 0 0 0 0 0
+cu 0  32  40  8  8  1  1 0 0 0 0 0 0 0
+cu 0  40  40  8  8  0 18 0 0 0 0 0 0 0
+cu 0  48  32 16 16 66 50 0 0 0 0 0 0 0
+cu 0  32  48 16 16 18  1 0 0 0 0 0 0 0
+cu 0  48  48 16 16  2  0 0 0 0 0 0 0 0
