--- a/rtl/vqd_codebook_ram.sv
+++ b/rtl/vqd_codebook_ram.sv
@@ -1,6 +1,7 @@
 // Codebook bank of 256 words of 32 bits, shared with the memory test.
 module vqd_codebook_ram (
   input  logic        clk,
+  input  logic        scan_en,
 
   // FUNCTIONAL PORT
   input  logic        ce,
@@ -39,7 +40,9 @@
   logic [7:0]  macro_addr;
   logic [31:0] macro_wd;
 
-  assign macro_ce   = test_sel ? test_ce : ce;
+  // Scan shift holds every enable low, so that a scan test leaves the
+  // contents as they were.
+  assign macro_ce   = (test_sel ? test_ce : ce) & ~scan_en;
   assign macro_we   = test_sel ? test_we : we;
   assign macro_addr = test_sel ? test_addr : addr;
   assign macro_wd   = test_sel ? {32{test_bit}} : wd;
--- a/rtl/vqd_fifo_ram.sv
+++ b/rtl/vqd_fifo_ram.sv
@@ -1,6 +1,7 @@
 // Half of the intake FIFO, 128 words of 64 bits, shared with the memory test.
 module vqd_fifo_ram (
   input  logic        clk,
+  input  logic        scan_en,
 
   // FUNCTIONAL PORT
   input  logic        wen,
@@ -41,10 +42,12 @@
   logic        macro_ren;
   logic [6:0]  macro_raddr;
 
-  assign macro_wen   = test_sel ? test_wen : wen;
+  // Scan shift holds every enable low, so that a scan test leaves the
+  // contents as they were.
+  assign macro_wen   = (test_sel ? test_wen : wen) & ~scan_en;
   assign macro_waddr = test_sel ? test_addr : waddr;
   assign macro_wdata = test_sel ? {64{test_bit}} : wdata;
-  assign macro_ren   = test_sel ? test_ren : ren;
+  assign macro_ren   = (test_sel ? test_ren : ren) & ~scan_en;
   assign macro_raddr = test_sel ? test_addr : raddr;
 
   fakeregfile_128x64 u_macro (
--- a/rtl/vqd_gather.sv
+++ b/rtl/vqd_gather.sv
@@ -179,6 +179,7 @@
 
       vqd_codebook_ram u_ram (
         .clk       (clk),
+        .scan_en   (scan_en),
         .ce        (port_read | write_done[Port]),
         .we        (port_write),
         .addr      (port_row),
--- a/rtl/vqd_intake.sv
+++ b/rtl/vqd_intake.sv
@@ -251,6 +251,7 @@
   // FIFO MACROS
   vqd_fifo_ram u_fifo_low (
     .clk      (clk),
+    .scan_en  (scan_en),
     .wen      (fifo_write),
     .waddr    (write_ptr),
     .wdata    (ir_data[63:0]),
@@ -267,6 +268,7 @@
 
   vqd_fifo_ram u_fifo_high (
     .clk      (clk),
+    .scan_en  (scan_en),
     .wen      (fifo_write),
     .waddr    (write_ptr),
     .wdata    (ir_data[127:64]),
--- a/rtl/vqd_sign_ram.sv
+++ b/rtl/vqd_sign_ram.sv
@@ -1,6 +1,7 @@
 // Sign memory of 128 words of 64 bits, shared with the memory test.
 module vqd_sign_ram (
   input  logic        clk,
+  input  logic        scan_en,
 
   // FUNCTIONAL PORT
   input  logic        ce,
@@ -41,7 +42,9 @@
   logic [6:0]  macro_addr;
   logic [63:0] macro_wd;
 
-  assign macro_ce   = test_sel ? test_ce : ce;
+  // Scan shift holds every enable low, so that a scan test leaves the
+  // contents as they were.
+  assign macro_ce   = (test_sel ? test_ce : ce) & ~scan_en;
   assign macro_we   = test_sel ? test_we : we;
   assign macro_addr = test_sel ? test_addr : addr;
   assign macro_wd   = test_sel ? {64{test_bit}} : wd;
--- a/rtl/vqd_signflip.sv
+++ b/rtl/vqd_signflip.sv
@@ -105,6 +105,7 @@
 
   vqd_sign_ram u_sign0 (
     .clk       (clk),
+    .scan_en   (scan_en),
     .ce        (read_set[0] | write_set[0]),
     .we        (write_set[0]),
     .addr      (write_set[0] ? sl_addr : block),
@@ -120,6 +121,7 @@
 
   vqd_sign_ram u_sign1 (
     .clk       (clk),
+    .scan_en   (scan_en),
     .ce        (read_set[1] | write_set[1]),
     .we        (write_set[1]),
     .addr      (write_set[1] ? sl_addr : block),
