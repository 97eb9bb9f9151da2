diff -ruN a/tb/gurkha_vqd_tb.sv b/tb/gurkha_vqd_tb.sv
--- a/tb/gurkha_vqd_tb.sv
+++ b/tb/gurkha_vqd_tb.sv
@@ -577,6 +577,88 @@
     $display("FIGURE window_end_ns %0.1f", sink.take_cycle[to] * period_ns);
   endtask
 
+  // MACRO CLOCK EDGES
+  // The macro models count the edges at their 14 clock pins while the window
+  // is open. It opens and closes at falling edges, so that it takes the same
+  // rising edges as the power window that the run prints.
+  localparam int CLOCK_PINS = 14;
+
+  longint clock_from      = -1;
+  longint clock_to        = -1;
+  real    clock_from_ns   = 0.0;
+  real    clock_to_ns     = 0.0;
+  int     clock_beat_from = -1;     // window between the takes of two output beats
+  int     clock_beat_to   = -1;
+  bit     clock_single    = 1'b0;   // single-stage run, residual banks never clocked
+
+  task automatic clock_open();
+    vqd_fault_pkg::clock_window = 1'b1;
+    clock_from    = cycle;
+    clock_from_ns = $realtime;
+  endtask
+
+  task automatic clock_close();
+    vqd_fault_pkg::clock_window = 1'b0;
+    clock_to    = cycle;
+    clock_to_ns = $realtime;
+  endtask
+
+  // The checker stamps a beat with its take cycle one falling edge before
+  // the cycle count reaches it.
+  always @(negedge core_clk) begin
+    if (clock_beat_from >= 0 && clock_from < 0 && sink.taken > clock_beat_from
+        && cycle == sink.take_cycle[clock_beat_from]) begin
+      clock_open();
+    end
+    if (clock_beat_to >= 0 && clock_to < 0 && sink.taken > clock_beat_to && vqd_fault_pkg::clock_window
+        && cycle == sink.take_cycle[clock_beat_to]) begin
+      clock_close();
+    end
+  end
+
+  always @(scan_en) begin
+    vqd_fault_pkg::clock_shift = scan_en === 1'b1;
+  end
+
+  task automatic check_clocks();
+    string  path;
+    string  pin;
+    longint edges;
+    longint idle;
+    longint unknown;
+    longint shifted;
+    int     residual;
+    residual = 0;
+    if (vqd_fault_pkg::clock_window) begin
+      clock_close();
+    end
+    check(clock_from >= 0 && clock_to >= clock_from, "the macro clock window was never opened and closed");
+    check(vqd_fault_pkg::clock_path.size() == CLOCK_PINS,
+          $sformatf("%0d macro clock pins counted, expected %0d", vqd_fault_pkg::clock_path.size(), CLOCK_PINS));
+    $display("macro clock window: cycles %0d to %0d, %0.1f to %0.1f ns", clock_from, clock_to, clock_from_ns,
+             clock_to_ns);
+    foreach (vqd_fault_pkg::clock_path[i]) begin
+      path    = vqd_fault_pkg::clock_path[i];
+      pin     = vqd_fault_pkg::clock_pin[i];
+      edges   = vqd_fault_pkg::clock_edges[i];
+      idle    = vqd_fault_pkg::clock_idle[i];
+      unknown = vqd_fault_pkg::clock_unknown[i];
+      shifted = vqd_fault_pkg::clock_shifted[i];
+      $display("MACRO CLOCK %s %s edges %0d idle %0d unknown %0d shift %0d", path, pin, edges, idle, unknown, shifted);
+      check(idle == 0, $sformatf("%s %s: %0d of %0d clock edges without an access", path, pin, idle, edges));
+      check(unknown == 0, $sformatf("%s %s: %0d clock edges with the enable unknown", path, pin, unknown));
+      if (clock_single && vqd_fault_pkg::path_has(path, "g_stage[1]")) begin
+        residual++;
+        check(edges + shifted == 0, $sformatf("%s %s: residual bank clocked %0d times in a single-stage run", path,
+                                              pin, edges + shifted));
+      end
+      if (test_name == "bist") begin
+        check(edges > 0, $sformatf("%s %s: no clock edge in the March test", path, pin));
+      end
+    end
+    check(!clock_single || residual == 4, $sformatf("%0d residual bank clock pins found, expected 4", residual));
+  endtask
+
   // ===================================================================
   // TESTS
   // ===================================================================
@@ -629,6 +711,8 @@
     int from;
     int to;
     prepare("workload");
+    clock_beat_from = 256;
+    clock_beat_to   = case_out - 256;
     run_case("workload");
     from = 256;
     to   = case_out - 256;
@@ -647,6 +731,9 @@
     int from;
     int to;
     prepare("partial");
+    clock_beat_from = 128;
+    clock_beat_to   = case_out - 128;
+    clock_single    = 1'b1;
     source.mode     = source.INTERVAL;
     source.interval = 4;
     run_case("partial");
@@ -667,7 +754,9 @@
     read_status_masked(32'h1FF, 32'h003, "both sets armed");
     cycles(16);
     start = cycle;
+    clock_open();
     cycles(IDLE_CYCLES);
+    clock_close();
     $display("FIGURE window_start_ns %0.1f", start * period_ns);
     $display("FIGURE window_end_ns %0.1f", cycle * period_ns);
     read_status_masked(32'h1FF, 32'h003, "both sets still armed");
@@ -717,7 +806,9 @@
     cycles(16);
     start    = cycle;
     accepted = source.accepted;
+    clock_open();
     cycles(IDLE_CYCLES);
+    clock_close();
     $display("FIGURE window_start_ns %0.1f", start * period_ns);
     $display("FIGURE window_end_ns %0.1f", cycle * period_ns);
     check((source.accepted == accepted && sink.taken == 0 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0
@@ -1189,6 +1280,7 @@
 
     // no fault, started by the pin and the register together
     since = cycle;
+    clock_open();
     fork
       begin
         bist_run = 1'b1;
@@ -1201,6 +1293,7 @@
     check(data[0] === 1'b1, "BIST.BUSY not set during the test");
     read_status_masked(32'h0E0, 32'h020, "BIST_BUSY in STATUS");
     wait_bist(first_run, since);
+    clock_close();
     bist_run = 1'b0;
     check(bist_pass === 1'b1, "bist_pass low with no fault");
     control.read_check(BIST_ADDR, 32'h6, OKAY, "BIST after a passing test");
@@ -2034,6 +2127,12 @@
     start_up();
     sink.stalls     = 0;
     sink.ready_mode = sink.ALWAYS_READY;
+
+    // The power runs and the BIST run count macro clock edges in their own
+    // window, every other run from here to its end.
+    if (!(test_name inside {"workload", "partial", "idle", "idle_full", "bist"})) begin
+      clock_open();
+    end
     case (test_name)
       "stream":         test_stream();
       "workload":       test_workload();
@@ -2060,6 +2159,7 @@
       default:          fail({"unknown test ", test_name});
     endcase
     cycles(20);
+    check_clocks();
     failures += control.failures + sink.failures;
     if (failures == 0) begin
       $display("%s: %0d cycles", test_name, cycle);
