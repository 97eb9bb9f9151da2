--- a/rtl/vqd_codebook_ram.sv
+++ b/rtl/vqd_codebook_ram.sv
@@ -35,6 +35,8 @@
   end
 
   // MACRO
+  logic        macro_access;
+  logic        macro_clk;
   logic        macro_ce;
   logic        macro_we;
   logic [7:0]  macro_addr;
@@ -42,13 +44,23 @@
 
   // Scan shift holds every enable low, so that a scan test leaves the
   // contents as they were.
-  assign macro_ce   = (test_sel ? test_ce : ce) & ~scan_en;
+  assign macro_access = test_sel ? test_ce : ce;
+  assign macro_ce     = macro_access & ~scan_en;
   assign macro_we   = test_sel ? test_we : we;
   assign macro_addr = test_sel ? test_addr : addr;
   assign macro_wd   = test_sel ? {32{test_bit}} : wd;
 
+  // The macro is clocked only in cycles that read or write it. In scan shift
+  // the test enable passes the clock while the enable above stays low.
+  vqd_icg u_macro_gate (
+    .clk  (clk),
+    .en   (macro_access),
+    .se   (scan_en),
+    .gclk (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
--- a/rtl/vqd_fifo_ram.sv
+++ b/rtl/vqd_fifo_ram.sv
@@ -36,6 +36,10 @@
   end
 
   // MACRO
+  logic        macro_write;
+  logic        macro_read;
+  logic        macro_wclk;
+  logic        macro_rclk;
   logic        macro_wen;
   logic [6:0]  macro_waddr;
   logic [63:0] macro_wdata;
@@ -44,15 +48,33 @@
 
   // Scan shift holds every enable low, so that a scan test leaves the
   // contents as they were.
-  assign macro_wen   = (test_sel ? test_wen : wen) & ~scan_en;
+  assign macro_write = test_sel ? test_wen : wen;
+  assign macro_read  = test_sel ? test_ren : ren;
+  assign macro_wen   = macro_write & ~scan_en;
   assign macro_waddr = test_sel ? test_addr : waddr;
   assign macro_wdata = test_sel ? {64{test_bit}} : wdata;
-  assign macro_ren   = (test_sel ? test_ren : ren) & ~scan_en;
+  assign macro_ren   = macro_read & ~scan_en;
   assign macro_raddr = test_sel ? test_addr : raddr;
 
+  // Each port is clocked only in cycles that use it. In scan shift the test
+  // enables pass the clocks while the enables above stay low.
+  vqd_icg u_write_gate (
+    .clk  (clk),
+    .en   (macro_write),
+    .se   (scan_en),
+    .gclk (macro_wclk)
+  );
+
+  vqd_icg u_read_gate (
+    .clk  (clk),
+    .en   (macro_read),
+    .se   (scan_en),
+    .gclk (macro_rclk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
-    .rclk      (clk),
+    .wclk      (macro_wclk),
+    .rclk      (macro_rclk),
     .wen_in    (macro_wen),
     .waddr_in  (macro_waddr),
     .wdata_in  (macro_wdata),
--- a/rtl/vqd_sign_ram.sv
+++ b/rtl/vqd_sign_ram.sv
@@ -37,6 +37,8 @@
   end
 
   // MACRO
+  logic        macro_access;
+  logic        macro_clk;
   logic        macro_ce;
   logic        macro_we;
   logic [6:0]  macro_addr;
@@ -44,13 +46,23 @@
 
   // Scan shift holds every enable low, so that a scan test leaves the
   // contents as they were.
-  assign macro_ce   = (test_sel ? test_ce : ce) & ~scan_en;
+  assign macro_access = test_sel ? test_ce : ce;
+  assign macro_ce     = macro_access & ~scan_en;
   assign macro_we   = test_sel ? test_we : we;
   assign macro_addr = test_sel ? test_addr : addr;
   assign macro_wd   = test_sel ? {64{test_bit}} : wd;
 
+  // The macro is clocked only in cycles that read or write it. In scan shift
+  // the test enable passes the clock while the enable above stays low.
+  vqd_icg u_macro_gate (
+    .clk  (clk),
+    .en   (macro_access),
+    .se   (scan_en),
+    .gclk (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
