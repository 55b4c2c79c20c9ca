diff --git a/model/ilkley_model_pkg.sv b/model/ilkley_model_pkg.sv
index 77fa30c..f4e9285 100644
--- a/model/ilkley_model_pkg.sv
+++ b/model/ilkley_model_pkg.sv
@@ -630,6 +630,9 @@ package ilkley_model_pkg;
 
     protected int         last_ctu;
 
+    // STATUS bit 0 of revision B0
+    protected bit         tree_size;
+
     function new(int picture_width, int picture_height, bit ctu_128);
       width       = picture_width;
       height      = picture_height;
@@ -638,6 +641,7 @@ package ilkley_model_pkg;
       have_luma   = 0;
       have_cb     = 0;
       last_ctu    = 0;
+      tree_size   = 0;
       luma        = new[width * height];
       cb_plane    = new[width * height];
       cr_plane    = new[width * height];
@@ -674,6 +678,17 @@ package ilkley_model_pkg;
       return int'(have_luma) + int'(have_cb);
     endfunction
 
+    function int read_status();
+      return int'(tree_size);
+    endfunction
+
+    // a write to STATUS clears the bits written as 1
+    function void write_status(int value);
+      if (value[0]) begin
+        tree_size = 0;
+      end
+    endfunction
+
     protected function void fail(string message);
       errors++;
       $display("ilkley_model: stream error: %s", message);
@@ -693,6 +708,11 @@ package ilkley_model_pkg;
       int   tb_height = 4 << header.log2h_m2;
       int_q residual;
 
+      // a dual tree starts below the 64x64 split
+      if (header.tree != TREE_SINGLE && (header.cu_log2w_m2 >= 5 || header.cu_log2h_m2 >= 5)) begin
+        tree_size = 1;
+      end
+
       if (!header_ok(header, coefs.size())) begin
         return;
       end
diff --git a/model/ilkley_model_test.sv b/model/ilkley_model_test.sv
index 7fea97a..7d91213 100644
--- a/model/ilkley_model_test.sv
+++ b/model/ilkley_model_test.sv
@@ -40,6 +40,34 @@ module ilkley_model_test;
     return header;
   endfunction
 
+  // STATUS bit 0: dual-tree CU of width or height 128
+  function automatic void status_cases();
+    ilkley_model model = new(256, 256, 1);
+    tb_header_t  header;
+    short_q      none;
+
+    header = make_header(1, 0, 0, 4, 4, 1, 0);
+    header.cu_log2w_m2 = 3'd5;
+    model.push_tb(header, none);
+    check("single tree CU of 128", model.read_status(), 0);
+
+    header = make_header(1, 64, 0, 4, 4, 1, 0);
+    header.tree = TREE_DUAL_CHROMA;
+    model.push_tb(header, none);
+    check("dual tree CU of 64", model.read_status(), 0);
+
+    header = make_header(1, 128, 0, 4, 4, 1, 0);
+    header.tree        = TREE_DUAL_CHROMA;
+    header.cu_log2h_m2 = broken ? 3'd4 : 3'd5;
+    model.push_tb(header, none);
+    check("dual tree CU of 128 sets", model.read_status(), 1);
+
+    model.write_status(32'hFFFF_FFFE);
+    check("write of 0 keeps", model.read_status(), 1);
+    model.write_status(32'h0000_0001);
+    check("write of 1 clears", model.read_status(), 0);
+  endfunction
+
   // one nonzero coefficient at a link index
   function automatic short_q single_coef(int count, int index, int value);
     short_q coefs;
@@ -476,6 +504,7 @@ module ilkley_model_test;
     cclm_cases();
     stream_case();
     stream_error_case();
+    status_cases();
     if (failures != 0) begin
       $fatal(1, "model self-test: %0d of %0d checks failed", failures, checks);
     end
diff --git a/rtl/coef_rx/coef_rx.sv b/rtl/coef_rx/coef_rx.sv
index a74be62..93d6690 100644
--- a/rtl/coef_rx/coef_rx.sv
+++ b/rtl/coef_rx/coef_rx.sv
@@ -27,7 +27,8 @@ module coef_rx
   input  logic        cr_hdr_ready,
   output tb_header_t  cr_hdr,
   output logic [2:0]  stall,
-  output tb_header_t  last_header
+  output tb_header_t  last_header,
+  output logic        header_load
 );
 
   localparam int FIELD_BITS     = $bits(tb_header_t) - 12;
@@ -104,6 +105,8 @@ module coef_rx
     .last_header (last_header)
   );
 
+  assign header_load = header_pop;
+
   // --------------------------------------------------------------- loop FIFOs
   logic [2:0]                     job_head_valid;
   tb_header_t [2:0]               job_head;
diff --git a/rtl/ilkley_cip.sv b/rtl/ilkley_cip.sv
index 50249b0..2e23ebc 100644
--- a/rtl/ilkley_cip.sv
+++ b/rtl/ilkley_cip.sv
@@ -107,6 +107,7 @@ module ilkley_cip
   logic [2:0]  stall;
   logic        unit_done;
   tb_header_t  last_header;
+  logic        header_load;
 
   // --------------------------------------------------------------- core reset
   reset_sync u_core_reset (
@@ -136,7 +137,8 @@ module ilkley_cip
     .cr_hdr_ready (cr_hdr_ready),
     .cr_hdr       (cr_hdr),
     .stall        (stall),
-    .last_header  (last_header)
+    .last_header  (last_header),
+    .header_load  (header_load)
   );
 
   // --------------------------------------------------------------- transform
@@ -238,7 +240,8 @@ module ilkley_cip
     .ctu_128      (ctu_128),
     .stall        (stall),
     .unit_done    (unit_done),
-    .last_header  (last_header)
+    .last_header  (last_header),
+    .header_load  (header_load)
   );
 
   // --------------------------------------------------------------- scan
diff --git a/rtl/regs/regs.sv b/rtl/regs/regs.sv
index ea3c036..a19f048 100644
--- a/rtl/regs/regs.sv
+++ b/rtl/regs/regs.sv
@@ -35,7 +35,8 @@ module regs
   // events
   input  logic [2:0]  stall,
   input  logic        unit_done,
-  input  tb_header_t  last_header
+  input  tb_header_t  last_header,
+  input  logic        header_load
 );
 
   logic        request;
@@ -101,7 +102,8 @@ module regs
     .ctu_128     (ctu_128),
     .stall       (stall),
     .unit_done   (unit_done),
-    .last_header (last_header)
+    .last_header (last_header),
+    .header_load (header_load)
   );
 
 endmodule
diff --git a/rtl/regs/regs_file.sv b/rtl/regs/regs_file.sv
index c32567a..607167a 100644
--- a/rtl/regs/regs_file.sv
+++ b/rtl/regs/regs_file.sv
@@ -24,7 +24,8 @@ module regs_file
   // events
   input  logic [2:0]  stall,
   input  logic        unit_done,
-  input  tb_header_t  last_header
+  input  tb_header_t  last_header,
+  input  logic        header_load
 );
 
   localparam logic [3:0]  INDEX_PIC_SIZE = 4'd1;
@@ -36,6 +37,8 @@ module regs_file
   localparam logic [3:0]  INDEX_UNITS    = 4'd7;
   localparam logic [3:0]  INDEX_LAST_TB  = 4'd8;
 
+  localparam int STATUS_TREE_SIZE = 0;
+
   localparam logic [12:0] RESET_WIDTH    = 13'd4096;
   localparam logic [12:0] RESET_HEIGHT   = 13'd2160;
 
@@ -91,13 +94,37 @@ module regs_file
   end
 
   // --------------------------------------------------------------- STATUS
-  // Every bit is reserved and reads zero, but the flops, their clear logic
-  // and the read path stay so that a metal fix can give a bit a set source.
+  // Bits 31:1 are reserved and read zero, but their flops, clear logic and
+  // read path stay so that a metal fix can give a bit a set source.
+  // The load strobe is registered beside the file, because the receiver is
+  // across the die. LAST_TB then holds the header that it loaded.
+  logic header_loaded;
+  logic tree_size;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      header_loaded <= 1'b0;
+    end else begin
+      header_loaded <= header_load;
+    end
+  end
+
+  // dual-tree CU of width or height 128
+  assign tree_size = header_loaded
+                  && (last_header.tree != 2'd0)
+                  && ((last_header.cu_log2w_m2 >= 3'd5) || (last_header.cu_log2h_m2 >= 3'd5));
+
+  // A set wins over a clearing write in the same cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status <= 32'd0;
-    end else if (write_status) begin
-      status <= status & ~wdata;
+    end else begin
+      if (write_status) begin
+        status <= status & ~wdata;
+      end
+      if (tree_size) begin
+        status[STATUS_TREE_SIZE] <= 1'b1;
+      end
     end
   end
 
