diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=bist",
       "+test=reset_core",
       "+test=reset_cfg",
-      "+test=reset_both"
+      "+test=scan_keep"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/tb/gurkha_vqd_tb.sv b/tb/gurkha_vqd_tb.sv
--- a/tb/gurkha_vqd_tb.sv
+++ b/tb/gurkha_vqd_tb.sv
@@ -202,6 +202,7 @@
   bit cfg_seq   = 1'b0;
   bit core_quiet = 1'b0;
   bit cfg_quiet  = 1'b0;
+  bit shifting   = 1'b0;   // from scan_en rising until both resets are applied
 
   always @(negedge core_clk) begin
     #(period_ns / 8.0);
@@ -216,7 +217,7 @@
       core_high++;
     end
     core_quiet  = core_seq && (core_rst_n !== 1'b1 ? core_low >= 4 : core_high <= 4);
-    sink.exempt = core_seq;
+    sink.exempt = core_seq || shifting;
     if (core_seq && core_rst_n === 1'b1 && core_high >= 4) begin
       core_seq = 1'b0;
     end
@@ -1890,6 +1891,121 @@
     run_case("rb_t");
   endtask
 
+  // SCAN_KEEP: the memories loaded, a scan shift window, both resets, then a
+  // decode that reads every loaded word
+  localparam int  SHIFT_CYCLES    = 3200;   // twice the longest chain is 1,498
+  localparam int  SHIFT_BIST_AT   = 400;    // shift cycle at which bist_run rises
+  localparam real SHIFT_PERIOD_NS = 5.0;
+
+  // In the RTL scan_in is unread, so the window asks for the macros as the
+  // scrambled flops of a netlist would. First a load of another word into
+  // one entry of each bank and of each sign memory (functional selects),
+  // then the memory test started by bist_run, whose March C- writes every
+  // word of all twelve macros (test selects) and ends inside the window.
+  // Beats on the code stream are left out: they only read the memories and
+  // fill the FIFO, which the core reset empties, and their output could not
+  // be checked. Nothing is judged inside the window, because in a netlist
+  // the chains hold every flop, outputs included.
+  bit stitched;   // scan_out moved, so the flops really shifted
+
+  task automatic shift_window();
+    logic [1:0] resp;
+    int         stage;
+    int         codebook;
+    int         index;
+    int         answered;
+    answered = 0;
+    stitched = 1'b0;
+    fork
+      begin
+        for (int k = 0; k < SHIFT_CYCLES; k++) begin
+          scan_in = 16'($urandom);
+          @(negedge core_clk);
+          stitched |= scan_out !== 16'h0;
+        end
+        control.abort = 1'b1;
+      end
+      begin
+        for (int bank = 0; bank < 8; bank++) begin
+          stage    = bank / 4;
+          codebook = stage == 0 ? (tensor_mode[bank % 2] >> 4) & 3 : (tensor_mode[bank % 2] >> 8) & 3;
+          index    = 4 * (7 * bank + 3) + bank % 4;
+          control.write(codebook_addr(stage, codebook, index), ~codebook_word(stage, codebook, index), 4'hF, resp);
+          answered += resp === OKAY;
+        end
+        for (int set = 0; set < 2; set++) begin
+          control.write(sign_addr(set, 37 + 64 * set, 0), ~sign_words[128 * set + 37 + 64 * set][31:0], 4'hF, resp);
+          control.write(sign_addr(set, 37 + 64 * set, 1), ~sign_words[128 * set + 37 + 64 * set][63:32], 4'hF, resp);
+          answered += resp === OKAY;
+        end
+      end
+      begin
+        cycles(SHIFT_BIST_AT);
+        #(period_ns * 0.3);
+        bist_run = 1'b1;
+        cycles(SHIFT_CYCLES - SHIFT_BIST_AT - 20);
+        bist_run = 1'b0;
+      end
+    join
+    $display("scan_keep: %0d of 10 loads in the shift window answered OKAY", answered);
+  endtask
+
+  task automatic test_scan_keep();
+    real functional_ns;
+    prepare("scan_keep");
+    read_case("scan_keep");
+
+    // shift mode: the 5 ns clock first, then scan_en; cfg_phase keeps
+    // toggling as the top's divider does, and cfg_clk is core_clk itself
+    functional_ns = period_ns;
+    period_ns     = SHIFT_PERIOD_NS;
+    cycles(2);
+    shifting        = 1'b1;
+    sink.ready_mode = sink.HELD_LOW;
+    control.shift   = 1'b1;
+    scan_en         = 1'b1;
+    shift_window();
+
+    // scan_en low, the functional clock and the core reset in the same
+    // cycle, so that a netlist's scrambled flops get as few capture edges as
+    // the reset synchronizer allows. The cfg reset follows a cycle later,
+    // once the cfg_clk gate has its phase again.
+    control.shift = 1'b0;
+    scan_en       = 1'b0;
+    scan_in       = '0;
+    period_ns     = functional_ns;
+    fork
+      core_reset(8);
+      begin
+        cycles(1);
+        cfg_reset(16);
+      end
+    join
+    shifting = 1'b0;
+    cycles(8);
+
+    // The edges before the core reset takes hold capture into every flop,
+    // and a stitched netlist's enables then follow the shifted data. As
+    // after any scan test, its memories are loaded again.
+    if (stitched) begin
+      $display("scan_keep: scan_out moved in the shift window, so the memories are loaded again");
+      forget_memories();
+      prepare("scan_keep");
+    end
+    sink.ready_mode = sink.ALWAYS_READY;
+    read_status_masked(32'h1FF, 32'h000, "sets free, pointer at 0 and BIST idle after the scan window");
+    control.read_check(BIST_ADDR, 32'h0, OKAY, "BIST after the scan window");
+
+    // both sets decode every word loaded before the window
+    open_case("scan_keep");
+    if (wrong("kept")) begin
+      sink.expected[case_out - 1][16 * 31] = ~sink.expected[case_out - 1][16 * 31];
+    end
+    stream_case();
+    wait_done("scan_keep");
+    check_counts(case_in, case_out, 0, "after the scan window");
+  endtask
+
   // ===================================================================
   // RUN
   // ===================================================================
@@ -1929,13 +2045,18 @@
       "control":        test_control();
       "bist_load_wait": test_bist_load_wait();
       "reset_core":     test_reset_core();
-      "reset_cfg":      test_reset_cfg();
       "reset_both":     test_reset_both();
-      // Sign-off takes twelve runs at most, so the BIST run also sweeps the load.
+      "scan_keep":      test_scan_keep();
+      // Sign-off takes twelve runs at most, so the BIST run also sweeps the
+      // load, and the cfg reset run also resets both domains together.
       "bist": begin
         test_bist();
         test_bist_load_wait();
       end
+      "reset_cfg": begin
+        test_reset_cfg();
+        test_reset_both();
+      end
       default:          fail({"unknown test ", test_name});
     endcase
     cycles(20);
diff -ruN a/tb/vqd_axil_master.sv b/tb/vqd_axil_master.sv
--- a/tb/vqd_axil_master.sv
+++ b/tb/vqd_axil_master.sv
@@ -33,6 +33,7 @@
   bit     parity       = 1'b0;   // 1: raise requests one core cycle earlier
   int     ready_delay  = 0;      // cfg cycles a response is left waiting
   bit     abort        = 1'b0;   // set while the master is held in cfg reset
+  bit     shift        = 1'b0;   // scan shift: cfg_clk is core_clk, and the port is not judged
   longint cycle        = 0;
   real    monitor_delay = 0.25;
 
@@ -86,7 +87,7 @@
   endtask
 
   function automatic bit before_cfg_edge();
-    return cfg_phase == 1'b0;
+    return shift || cfg_phase == 1'b0;
   endfunction
 
   task automatic drop_all();
@@ -390,7 +391,7 @@
 
   always @(negedge core_clk) begin
     #(monitor_delay);
-    if (before_cfg_edge() && !abort) begin
+    if (before_cfg_edge() && !abort && !shift) begin
       if (awready !== wready) begin
         fail($sformatf("awready %b and wready %b differ", awready, wready));
       end
