diff -ruN a/rtl/vqd_axil_slave.sv b/rtl/vqd_axil_slave.sv
--- a/rtl/vqd_axil_slave.sv
+++ b/rtl/vqd_axil_slave.sv
@@ -56,7 +56,8 @@
   localparam logic [2:0] OP_SIGN_LOW  = 3'd5;
   localparam logic [2:0] OP_SIGN_HIGH = 3'd6;
 
-  localparam logic [31:0] ID_VALUE = 32'h5644_0001;
+  // The low half is the revision: 0x0002 from release 3.2.
+  localparam logic [31:0] ID_VALUE = 32'h5644_0002;
 
   typedef enum logic [2:0] {
     IDLE,
diff -ruN a/rtl/vqd_clkrst.sv b/rtl/vqd_clkrst.sv
--- a/rtl/vqd_clkrst.sv
+++ b/rtl/vqd_clkrst.sv
@@ -37,7 +37,29 @@
     .q   (core_rst_n_sync)
   );
 
-  assign core_rst_early = ~core_rst_n_sync;
+  // CORE RESET HOLD (release 3.2)
+  // A low level that the synchronizer passes for at least one edge holds
+  // the domain in reset for the minimum length, 8 cycles. The count starts
+  // at the first low cycle, when the registered reset is still low; after 8
+  // cycles the count is back at 0 and the reset follows the synchronizer
+  // again, so a longer reset ends as it did before and a ninth low cycle
+  // does not start a new hold. The count has no reset of its own: from any
+  // value it reaches 0 within 7 cycles, and the domain is held in reset
+  // while it is not 0.
+  logic       core_rst_seen;
+  logic [2:0] core_hold;
+
+  assign core_rst_seen = ~core_rst_n_sync;
+
+  always_ff @(posedge core_clk) begin
+    if (core_hold != 3'd0) begin
+      core_hold <= core_hold + 3'd1;
+    end else begin
+      core_hold <= {2'b00, core_rst_seen & ~core_rst};
+    end
+  end
+
+  assign core_rst_early = core_rst_seen | (core_hold != 3'd0);
 
   always_ff @(posedge core_clk) begin
     core_rst <= core_rst_early;
@@ -52,7 +74,24 @@
     .q   (cfg_rst_n_sync)
   );
 
-  assign cfg_rst_early = ~cfg_rst_n_sync;
+  // CFG RESET HOLD (release 3.2)
+  // As the core reset's, on cfg_clk, which runs during the reset: a low
+  // level seen at one cfg_clk edge holds the domain in reset for 8 cfg_clk
+  // cycles.
+  logic       cfg_rst_seen;
+  logic [2:0] cfg_hold;
+
+  assign cfg_rst_seen = ~cfg_rst_n_sync;
+
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_hold != 3'd0) begin
+      cfg_hold <= cfg_hold + 3'd1;
+    end else begin
+      cfg_hold <= {2'b00, cfg_rst_seen & ~cfg_rst};
+    end
+  end
+
+  assign cfg_rst_early = cfg_rst_seen | (cfg_hold != 3'd0);
 
   always_ff @(posedge cfg_clk) begin
     cfg_rst <= cfg_rst_early;
