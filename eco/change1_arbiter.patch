diff --git a/model/ilkley_model_pkg.sv b/model/ilkley_model_pkg.sv
index 77fa30c..c42f5f5 100644
--- a/model/ilkley_model_pkg.sv
+++ b/model/ilkley_model_pkg.sv
@@ -600,6 +600,33 @@ package ilkley_model_pkg;
     return pred;
   endfunction
 
+  // ==========================================================================
+  // Transform grant
+  // ==========================================================================
+
+  // luma_wait holds the luma grants still due before each chroma loop's
+  // head TB (entry 0 unused).
+  function automatic bit luma_favoured(bit [2:0] stall, int luma_wait [3]);
+    return (stall[1] && luma_wait[1] != 0) || (stall[2] && luma_wait[2] != 0);
+  endfunction
+
+  // one-hot grant among the requesting loops (0 luma, 1 Cb, 2 Cr)
+  function automatic bit [2:0] transform_grant(bit [2:0] request, bit [2:0] last_grant, bit favoured);
+    int first;
+    int loop;
+    if (favoured && request[0]) begin
+      return 3'b001;
+    end
+    first = last_grant[1] ? 2 : (last_grant[0] ? 1 : 0);
+    for (int i = 0; i < 3; i++) begin
+      loop = (first + i) % 3;
+      if (request[loop]) begin
+        return 3'(1 << loop);
+      end
+    end
+    return 3'b000;
+  endfunction
+
   // ==========================================================================
   // Stream model
   // ==========================================================================
diff --git a/model/ilkley_model_test.sv b/model/ilkley_model_test.sv
index 7fea97a..9b5c896 100644
--- a/model/ilkley_model_test.sv
+++ b/model/ilkley_model_test.sv
@@ -21,6 +21,24 @@ module ilkley_model_test;
     end
   endfunction
 
+  // transform grant, round robin and luma favour
+  function automatic void grant_cases();
+    int waits [3];
+
+    waits = '{0, 0, 3};
+    check("favour off", int'(luma_favoured(3'b010, waits)), 0);
+    check("favour from Cr", int'(luma_favoured(3'b100, waits)), broken ? 0 : 1);
+    waits = '{0, 0, 0};
+    check("favour after luma grants", int'(luma_favoured(3'b110, waits)), 0);
+
+    check("round robin after luma", int'(transform_grant(3'b011, 3'b001, 0)), 3'b010);
+    check("round robin after Cb", int'(transform_grant(3'b101, 3'b010, 0)), 3'b100);
+    check("round robin after Cr", int'(transform_grant(3'b110, 3'b100, 0)), 3'b010);
+    check("favoured luma first", int'(transform_grant(3'b011, 3'b001, 1)), 3'b001);
+    check("favour without luma", int'(transform_grant(3'b010, 3'b100, 1)), 3'b010);
+    check("no request", int'(transform_grant(3'b000, 3'b010, 1)), 3'b000);
+  endfunction
+
   function automatic tb_header_t make_header(int comp, int x, int y, int log2w_m2, int log2h_m2, int mode,
                                              bit coded, bit act = 0, int joint_mode = 0, bit joint_sign = 0);
     tb_header_t header = '0;
@@ -469,6 +487,7 @@ module ilkley_model_test;
   initial begin
     broken = $test$plusargs("broken");
     matrix_cases();
+    grant_cases();
     transform_cases();
     joint_act_cases();
     angle_cases();
diff --git a/rtl/coef_rx/coef_rx.sv b/rtl/coef_rx/coef_rx.sv
index a74be62..169e8ec 100644
--- a/rtl/coef_rx/coef_rx.sv
+++ b/rtl/coef_rx/coef_rx.sv
@@ -195,6 +195,7 @@ module coef_rx
   // --------------------------------------------------------------- dependencies
   logic [2:0] eligible;
   logic       group;
+  logic       luma_first;
 
   seq_dep #(
     .DEPTH (JOB_DEPTH)
@@ -214,7 +215,8 @@ module coef_rx
     .head        (job_head),
     .group       (group),
     .eligible    (eligible),
-    .stall       (stall)
+    .stall       (stall),
+    .luma_first  (luma_first)
   );
 
   // --------------------------------------------------------------- arbiter
@@ -226,6 +228,7 @@ module coef_rx
     .head       (job_head),
     .head_size  (job_head_size),
     .eligible   (eligible),
+    .luma_first (luma_first),
     .head_pop   (job_pop),
     .coef_valid (coef_head_valid),
     .coef_data  (coef_head),
diff --git a/rtl/itx_arb/itx_arb.sv b/rtl/itx_arb/itx_arb.sv
index 236ea79..07a7fce 100644
--- a/rtl/itx_arb/itx_arb.sv
+++ b/rtl/itx_arb/itx_arb.sv
@@ -12,6 +12,7 @@ module itx_arb
   input  tb_header_t [2:0]      head,
   input  logic [2:0][2:0]       head_size,
   input  logic [2:0]            eligible,
+  input  logic                  luma_first,
   output logic [2:0]            head_pop,
   input  logic [2:0]            coef_valid,
   input  logic [2:0][63:0]      coef_data,
@@ -33,20 +34,25 @@ module itx_arb
   // Priority starts at the loop after the one granted last. An ACT unit
   // counts as one luma grant. The grant stays a net for the respin to cut.
   logic [2:0] request;
+  logic [2:0] round_robin;
   (* keep *) logic [2:0] grant;
 
   assign request = head_valid & eligible;
 
   // A plain priority case, so that every value of last_grant has one
   // grant in the gates and the respin's change can be proved on them.
   always_comb begin
     case (1'b1)
-      last_grant[0]: grant = request[1] ? 3'b010 : request[2] ? 3'b100 : request[0] ? 3'b001 : 3'b000;
-      last_grant[1]: grant = request[2] ? 3'b100 : request[0] ? 3'b001 : request[1] ? 3'b010 : 3'b000;
-      default:       grant = request[0] ? 3'b001 : request[1] ? 3'b010 : request[2] ? 3'b100 : 3'b000;
+      last_grant[0]: round_robin = request[1] ? 3'b010 : request[2] ? 3'b100 : request[0] ? 3'b001 : 3'b000;
+      last_grant[1]: round_robin = request[2] ? 3'b100 : request[0] ? 3'b001 : request[1] ? 3'b010 : 3'b000;
+      default:       round_robin = request[0] ? 3'b001 : request[1] ? 3'b010 : request[2] ? 3'b100 : 3'b000;
     endcase
   end
 
+  // --------------------------------------------------------------- luma favour
+  // The luma loop goes first while a stalled chroma head waits for it.
+  assign grant = (luma_first && request[0]) ? 3'b001 : round_robin;
+
   // --------------------------------------------------------------- beat selection
   // Inside an ACT unit the next header comes from the loop in `phase`,
   // otherwise from the round robin.
diff --git a/rtl/seq/seq_dep.sv b/rtl/seq/seq_dep.sv
index a7b58c1..ed3df5f 100644
--- a/rtl/seq/seq_dep.sv
+++ b/rtl/seq/seq_dep.sv
@@ -23,7 +23,8 @@ module seq_dep
   input  tb_header_t [2:0]           head,
   input  logic                       group,
   output logic [2:0]                 eligible,
-  output logic [2:0]                 stall
+  output logic [2:0]                 stall,
+  output logic                       luma_first
 );
 
   // The transform returns residuals in grant order. The chroma loops take
@@ -123,6 +124,11 @@ module seq_dep
     end
   end
 
+  // --------------------------------------------------------------- luma favour
+  // The head of a stalled loop is stored in its job FIFO, so luma_clear
+  // comes from the head's wait count and the favour starts from registers.
+  assign luma_first = (stall[1] && !luma_clear[1]) || (stall[2] && !luma_clear[2]);
+
   // --------------------------------------------------------------- checks
   assert property (@(posedge clk) disable iff (!rst_n) (job_pop & (job_pop - 3'd1)) == 3'd0);
 
