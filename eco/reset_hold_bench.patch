diff -ruN a/tb/gurkha_vqd_tb.sv b/tb/gurkha_vqd_tb.sv
--- a/tb/gurkha_vqd_tb.sv
+++ b/tb/gurkha_vqd_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [15:0] OUT_ADDR     = 16'h0208;
   localparam logic [15:0] STALL_ADDR   = 16'h020C;
   localparam logic [15:0] WAIT_ADDR    = 16'h0210;
-  localparam logic [31:0] ID_VALUE     = 32'h5644_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h5644_0002;
 
   localparam int MODE   = 0;
   localparam int SCALE  = 4;
@@ -194,6 +194,13 @@
   // Counted in edges of each port's clock: outputs are cleared at edge 3
   // after the reset is seen low, so they are low from edge 4 on, and stay
   // low through edge 4 after it is seen high.
+  //
+  // From release 3.2 a reset shorter than its minimum length is held to it:
+  // the low count runs on through the edges of the hold, and the reset ends
+  // at the first edge that sees the port high once 8 edges have passed. A
+  // low level inside the hold does not restart it.
+  localparam int HOLD_EDGES = 8;   // minimum length of either reset, in edges of its clock
+
   int core_low  = 0;
   int core_high = 0;
   bit core_seq  = 1'b0;
@@ -203,36 +210,46 @@
   bit core_quiet = 1'b0;
   bit cfg_quiet  = 1'b0;
   bit shifting   = 1'b0;   // from scan_en rising until both resets are applied
+  longint core_end_edge  = 0;  // core_clk edge that ended the last core reset
+  longint cfg_start_edge = 0;  // cfg_clk edge that first saw the last cfg reset
 
   always @(negedge core_clk) begin
     #(period_ns / 8.0);
-    if (core_rst_n !== 1'b1) begin
-      if (!core_seq || core_high > 0) begin
-        core_low = 0;
-      end
-      core_low++;
+    if (core_rst_n !== 1'b1 && (!core_seq || core_high > 0)) begin
+      core_low  = 1;
       core_high = 0;
       core_seq  = 1'b1;
+    end else if (core_seq && core_high == 0) begin
+      if (core_rst_n === 1'b1 && core_low >= HOLD_EDGES) begin
+        core_high     = 1;
+        core_end_edge = cycle + 1;
+      end else begin
+        core_low++;
+      end
     end else if (core_seq) begin
       core_high++;
     end
-    core_quiet  = core_seq && (core_rst_n !== 1'b1 ? core_low >= 4 : core_high <= 4);
+    core_quiet  = core_seq && (core_high == 0 ? core_low >= 4 : core_high <= 4);
     sink.exempt = core_seq || shifting;
     if (core_seq && core_rst_n === 1'b1 && core_high >= 4) begin
       core_seq = 1'b0;
     end
     if (cfg_phase == 1'b0) begin
-      if (cfg_rst_n !== 1'b1) begin
-        if (!cfg_seq || cfg_high > 0) begin
-          cfg_low = 0;
-        end
-        cfg_low++;
-        cfg_high = 0;
-        cfg_seq  = 1'b1;
+      if (cfg_rst_n !== 1'b1 && (!cfg_seq || cfg_high > 0)) begin
+        cfg_low        = 1;
+        cfg_high       = 0;
+        cfg_seq        = 1'b1;
+        cfg_start_edge = cycle + 1;
+      end else if (cfg_seq && cfg_high == 0) begin
+        if (cfg_rst_n === 1'b1 && cfg_low >= HOLD_EDGES) begin
+          cfg_high = 1;
+        end else begin
+          cfg_low++;
+        end
       end else if (cfg_seq) begin
         cfg_high++;
       end
-      cfg_quiet = cfg_seq && (cfg_rst_n !== 1'b1 ? cfg_low >= 4 : cfg_high <= 4);
+      cfg_quiet = cfg_seq && (cfg_high == 0 ? cfg_low >= 4 : cfg_high <= 4);
       if (cfg_seq && cfg_rst_n === 1'b1 && cfg_high >= 4) begin
         cfg_seq = 1'b0;
       end
@@ -2100,6 +2117,385 @@
   endtask
 
   // ===================================================================
+  // RESET HOLD (release 3.2)
+  // ===================================================================
+
+  // Resets of release 3.2 shorter than the minimum length, alone, in
+  // pairs and beside a cfg reset. The core cases run in test=reset_core,
+  // the cfg cases and the pairs of both resets in test=reset_cfg.
+
+  // Two low pulses at core_rst_n with a gap between them, in core cycles;
+  // the second may be empty. The checker still takes beats that leave at
+  // edges 1 to 3.
+  task automatic core_pulses(input int first, input int gap, input int second);
+    fork
+      begin
+        core_rst_n = 1'b0;
+        cycles(first);
+        core_rst_n = 1'b1;
+        if (second > 0) begin
+          cycles(gap);
+          core_rst_n = 1'b0;
+          cycles(second);
+          core_rst_n = 1'b1;
+        end
+      end
+      begin
+        cycles(3);
+        sink.silence();
+      end
+    join
+  endtask
+
+  task automatic core_pulse(input int length);
+    core_pulses(length, 0, 0);
+  endtask
+
+  // Until both resets have ended as held, which the reset windows above
+  // mark.
+  task automatic wait_reset_end();
+    while (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1 || (core_seq && core_high == 0)
+           || (cfg_seq && cfg_high == 0)) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  // CORE PULSES IN TRAFFIC
+  // A core reset of 1 to 12 cycles at a random beat of a stream, in both
+  // cfg_clk phases. DESC_ARM is raised in the first cycle after the reset
+  // ends and the stream is offered again with it: the arm must be taken and
+  // the beats must decode until the next reset cuts the stream. The reset
+  // moves the set pointer back to set 0, which rb_t uses.
+  task automatic core_pulses_in_traffic();
+    int target;
+    prepare("rb_t");
+    core_reset(8);
+    wait_reset_end();
+    open_case("rb_t");
+    sink.ready_mode    = sink.RANDOM_READY;
+    sink.ready_percent = 80;
+    arm_tensor(0);
+    sink.expect_beats(0, case_out);
+    source.start(0, case_in);
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int length = 1; length <= 12; length++) begin
+        target = 2 + $urandom_range(16);
+        while (source.accepted < target) begin
+          @(negedge core_clk);
+        end
+        while (cfg_phase != phase[0]) begin
+          @(negedge core_clk);
+        end
+        core_pulse(length);
+        source.stop();
+        wait_reset_end();
+
+        open_case("rb_t");
+        sink.expect_beats(0, case_out);
+        source.start(0, case_in);
+        next_access_now();
+        control.write_check(desc_addr(0, ARM), 1, OKAY,
+                            $sformatf("DESC_ARM in the first cycle after a core reset of %0d cycles", length));
+        control.parity = 1'b0;
+      end
+    end
+    wait_done("rb_t after the last short core reset");
+    sink.ready_mode = sink.ALWAYS_READY;
+    $display("reset_core: core resets of 1 to 12 cycles in a stream, both phases");
+  endtask
+
+  // CORE PULSES AT THE CONTROL PORT
+  // A STATUS read raised from 5 cycles before to 6 cycles after the end of
+  // the reset, for each pattern and cfg_clk phase. A read taken from edge 3
+  // of the reset to edge 3 after its end must be refused, and each read must
+  // get the response that a reset of 8 cycles gives at the same distance
+  // from its end and in the same phase, so that a reset ends neither early
+  // nor late. Rows of first length, gap and second length in core cycles;
+  // the 8-cycle row comes first and gives the responses to match.
+  localparam int PULSE_ROWS = 21;
+  localparam int EARLIEST   = -5;
+  localparam int LATEST     = 6;
+
+  int pulse_row [PULSE_ROWS][3] = '{
+    '{8, 0, 0}, '{1, 0, 0}, '{2, 0, 0}, '{3, 0, 0}, '{4, 0, 0}, '{5, 0, 0}, '{6, 0, 0}, '{7, 0, 0},
+    '{9, 0, 0}, '{10, 0, 0}, '{11, 0, 0}, '{12, 0, 0},
+    '{1, 1, 1}, '{1, 3, 3}, '{2, 4, 2}, '{1, 6, 2}, '{1, 7, 1}, '{1, 8, 1}, '{3, 4, 5}, '{8, 1, 2}, '{9, 1, 1}};
+
+  // Cycles from the first low cycle of a pattern to the end of its last
+  // reset, by the rule of the reset windows.
+  function automatic int held_end(input int first, input int gap, input int second);
+    bit low;
+    bit in_reset;
+    int edges;
+    int last_end;
+    in_reset = 1'b0;
+    edges    = 0;
+    last_end = 0;
+    for (int c = 0; c <= first + gap + second + HOLD_EDGES; c++) begin
+      low = c < first || (c >= first + gap && c < first + gap + second);
+      if (!in_reset) begin
+        in_reset = low;
+        edges    = 1;
+      end else if (!low && edges >= HOLD_EDGES) begin
+        in_reset = 1'b0;
+        last_end = c;
+      end else begin
+        edges++;
+      end
+    end
+    return last_end;
+  endfunction
+
+  task automatic core_pulse_reads();
+    logic [1:0]  reference [2][LATEST - EARLIEST + 1];
+    logic [31:0] data;
+    logic [1:0]  resp;
+    int          length;
+    int          end_phase;
+    longint      reset_cycle;
+    longint      edge_after;
+    string       what;
+    for (int row = 0; row < PULSE_ROWS; row++) begin
+      length = held_end(pulse_row[row][0], pulse_row[row][1], pulse_row[row][2]);
+      for (int phase = 0; phase < 2; phase++) begin
+        end_phase = phase ^ (length % 2);
+        for (int distance = EARLIEST; distance <= LATEST; distance++) begin
+          while (cfg_phase != phase[0]) begin
+            @(negedge core_clk);
+          end
+          what = $sformatf("core reset %0d, gap %0d, %0d from cfg phase %0d, read raised %0d cycles from its end",
+                           pulse_row[row][0], pulse_row[row][1], pulse_row[row][2], phase, distance);
+          fork
+            begin
+              reset_cycle = cycle;
+              core_pulses(pulse_row[row][0], pulse_row[row][1], pulse_row[row][2]);
+            end
+            begin
+              cycles(length + distance);
+              next_access_now();
+              control.read(STATUS_ADDR, data, resp);
+              control.parity = 1'b0;
+            end
+          join
+          wait_reset_end();
+          check(core_end_edge == reset_cycle + 1 + length,
+                $sformatf("%s: the reset windows ended the reset at edge %0d, not %0d", what, core_end_edge - reset_cycle,
+                          length + 1));
+          edge_after = control.request_cycle - core_end_edge + 1;
+          check((resp === OKAY || resp === SLVERR) ^ wrong("pulse_read"), $sformatf("%s: response %0d", what, resp));
+          check((edge_after > 3 || control.request_cycle - reset_cycle < 3 || resp === SLVERR) ^ wrong("pulse_read"),
+                $sformatf("%s: taken at edge %0d from the end and not refused", what, edge_after));
+          if (row == 0) begin
+            reference[end_phase][distance - EARLIEST] = resp;
+          end else begin
+            check((resp === reference[end_phase][distance - EARLIEST]) ^ wrong("pulse_read"),
+                  $sformatf("%s: response %0d, where a reset of 8 cycles gives %0d", what, resp,
+                            reference[end_phase][distance - EARLIEST]));
+          end
+          cycles(12);
+        end
+      end
+    end
+    $display("reset_core: reads around the end of %0d core reset patterns match those around a reset of 8 cycles",
+             PULSE_ROWS);
+  endtask
+
+  // ONE ACTION A REQUEST
+  // A core reset of one cycle starting in each cycle of a DESC_ARM access,
+  // in both cfg_clk phases. Held to 8 cycles, the reset is seen by the
+  // control side, which answers the access; the arm is cleared by the reset
+  // whatever the answer, so set 0 must be free afterwards. A core that
+  // forgot that it had taken the request would arm the set again.
+  task automatic short_core_reset();
+    logic [1:0] resp;
+    int         raises;
+    int         duration;
+    read_case("rb_t");
+    write_desc(0);
+    control.write_check(desc_addr(0, ARM), 1, OKAY, "DESC_ARM before the short reset sweep");
+    duration = int'(control.response_cycle - control.raise_cycle);
+    core_pulse(8);
+    wait_reset_end();
+    cycles(4);
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int k = 0; k <= duration + 1; k++) begin
+        while (cfg_phase != phase[0]) begin
+          @(negedge core_clk);
+        end
+        raises = control.raises;
+        fork
+          begin
+            control.write(desc_addr(0, ARM), 1, 4'hF, resp);
+          end
+          begin
+            while (control.raises == raises) begin
+              @(negedge core_clk);
+            end
+            cycles(k);
+            core_pulse(1);
+          end
+        join
+        wait_reset_end();
+        cycles(4);
+        check((resp === OKAY || resp === SLVERR) ^ wrong("one_action"),
+              $sformatf("DESC_ARM with a core reset of 1 cycle %0d cycles after it: response %0d", k, resp));
+        read_status_masked(32'h003, wrong("one_action"),
+                           $sformatf("set 0 free after a core reset of 1 cycle %0d cycles into its DESC_ARM (response %0d)",
+                                     k, resp));
+      end
+    end
+    $display("reset_core: a core reset of 1 cycle in each of %0d cycles of DESC_ARM, both phases", duration + 2);
+  endtask
+
+  // SHORT RESET IN THE MARCH TEST
+  // A core reset of one cycle halfway through the March test stops it. The
+  // sign load raised in the first cycle after the reset ends must write its
+  // word, which the tensor that follows reads.
+  task automatic bist_short_reset();
+    control.write_check(BIST_ADDR, 1, OKAY, "BIST.START before a core reset of 1 cycle");
+    cycles(1200);
+    check(bist_done === 1'b0, "the March test ended before the core reset of 1 cycle");
+    core_pulse(1);
+    wait_reset_end();
+    forget_memories();
+    next_access_now();
+    load_sign(0, 0, 1'b0, OKAY, "sign load in the first cycle after a core reset of 1 cycle in the March test");
+    control.parity  = 1'b0;
+    signs_loaded[0] = 1;
+    control.read_check(BIST_ADDR, wrong("bist_reset"), OKAY,
+                       "BIST idle after a core reset of 1 cycle in the March test");
+    prepare("bist_after");
+    run_case("bist_after");
+    $display("reset_core: sign load after a core reset of 1 cycle in the March test");
+  endtask
+
+  task automatic test_core_pulses();
+    core_pulses_in_traffic();
+    core_pulse_reads();
+    short_core_reset();
+    bist_short_reset();
+  endtask
+
+  // CFG PULSES IN TRAFFIC
+  // A cfg reset of 1 to 12 cfg_clk cycles at a random beat of a stream,
+  // starting in each cfg_clk phase. An ID read is raised once the port has
+  // risen and edge 4 of the reset has passed, since the reset may discard a
+  // transfer at edges 1 to 3. It must wait for the end of the reset and
+  // then be taken at the same cfg_clk edge after the end as after a reset
+  // of 8 cycles, counted from the first edge that saw the reset. The stream
+  // goes on untouched. rf_d on set 1 brings the set pointer back to set 0
+  // for the next stream.
+  task automatic cfg_pulses_in_traffic();
+    int     lengths [12] = '{8, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12};
+    int     target;
+    int     held;
+    longint reference [2];
+    longint taken;
+    string  what;
+    run_case("rf_d");
+    foreach (lengths[i]) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        what = $sformatf("cfg reset of %0d cfg_clk cycles from phase %0d", lengths[i], phase);
+        open_case("rb_t");
+        sink.ready_mode    = sink.RANDOM_READY;
+        sink.ready_percent = 80;
+        arm_tensor(0);
+        sink.expect_beats(0, case_out);
+        source.start(0, case_in);
+        target = 2 + $urandom_range(16);
+        while (source.accepted < target) begin
+          @(negedge core_clk);
+        end
+        while (cfg_phase != phase[0]) begin
+          @(negedge core_clk);
+        end
+        cfg_reset(2 * lengths[i]);
+        while (cfg_seq && cfg_high == 0 && cfg_low < 4) begin
+          @(negedge core_clk);
+        end
+        next_access_now();
+        control.read_check(ID_ADDR, ID_VALUE, OKAY, {"first access after a ", what});
+        control.parity = 1'b0;
+        held  = lengths[i] > HOLD_EDGES ? lengths[i] : HOLD_EDGES;
+        taken = (control.request_cycle - cfg_start_edge) / 2 + 1;
+        if (i == 0) begin
+          reference[phase] = taken - held;
+        end else begin
+          check((taken == held + reference[phase]) ^ wrong("cfg_pulse"),
+                $sformatf("%s: ID read taken at cfg_clk edge %0d of the reset, where a reset of %0d cycles takes it at %0d",
+                          what, taken, held, held + reference[phase]));
+        end
+        control.write_check(desc_addr(1, SCALE), 32'h20 + lengths[i], OKAY, {"write after a ", what});
+        control.read_check(desc_addr(1, SCALE), 32'h20 + lengths[i], OKAY, {"read after a ", what});
+        wait_done({"rb_t across a ", what});
+        sink.ready_mode = sink.ALWAYS_READY;
+        run_case("rf_d");
+      end
+    end
+    $display("reset_cfg: cfg resets of 1 to 12 cfg_clk cycles in a stream, ID read taken at edge %0d and %0d after the end",
+             reference[0], reference[1]);
+  endtask
+
+  // SHORT RESETS TOGETHER
+  // Both resets short, together and overlapping, at a random beat of a
+  // stream: core length and cfg length in their own clock's cycles, and the
+  // start of the cfg reset from the start of the core reset in core cycles.
+  // Once both have ended, the descriptor is written again and armed from
+  // the first cycle, and the tensor must decode.
+  localparam int BOTH_ROWS = 9;
+
+  int both_row [BOTH_ROWS][3] = '{
+    '{1, 1, 0}, '{1, 1, 1}, '{2, 1, -3}, '{1, 2, 6}, '{3, 1, -10}, '{1, 1, 7}, '{12, 1, 4}, '{1, 12, -2}, '{5, 3, 9}};
+
+  task automatic test_both_pulses();
+    int    target;
+    string what;
+    core_reset(8);
+    wait_reset_end();
+    open_case("rb_t");
+    sink.ready_mode    = sink.RANDOM_READY;
+    sink.ready_percent = 80;
+    arm_tensor(0);
+    sink.expect_beats(0, case_out);
+    source.start(0, case_in);
+    for (int row = 0; row < BOTH_ROWS; row++) begin
+      what = $sformatf("core reset of %0d and cfg reset of %0d, %0d cycles apart", both_row[row][0], both_row[row][1],
+                       both_row[row][2]);
+      target = 2 + $urandom_range(16);
+      while (source.accepted < target) begin
+        @(negedge core_clk);
+      end
+      fork
+        begin
+          if (both_row[row][2] < 0) begin
+            cycles(-both_row[row][2]);
+          end
+          core_pulse(both_row[row][0]);
+        end
+        begin
+          if (both_row[row][2] > 0) begin
+            cycles(both_row[row][2]);
+          end
+          cfg_reset(2 * both_row[row][1]);
+        end
+      join
+      source.stop();
+      wait_reset_end();
+
+      open_case("rb_t");
+      sink.expect_beats(0, case_out);
+      source.start(0, case_in);
+      next_access_now();
+      control.write_check(desc_addr(0, MODE), tensor_mode[0], OKAY, {"first access after a ", what});
+      control.parity = 1'b0;
+      arm_tensor(0);
+    end
+    wait_done("rb_t after the last pair of short resets");
+    sink.ready_mode = sink.ALWAYS_READY;
+    $display("reset_cfg: %0d pairs of short resets in a stream", BOTH_ROWS);
+  endtask
+
+  // ===================================================================
   // RUN
   // ===================================================================
   always @(posedge core_clk) begin
@@ -2143,11 +2539,11 @@
       "switch":         test_switch();
       "control":        test_control();
       "bist_load_wait": test_bist_load_wait();
-      "reset_core":     test_reset_core();
       "reset_both":     test_reset_both();
       "scan_keep":      test_scan_keep();
       // Sign-off takes twelve runs at most, so the BIST run also sweeps the
-      // load, and the cfg reset run also resets both domains together.
+      // load, and the cfg reset run also resets both domains together. The
+      // short resets of release 3.2 join the run of their domain.
       "bist": begin
         test_bist();
         test_bist_load_wait();
@@ -2155,6 +2551,12 @@
       "reset_cfg": begin
         test_reset_cfg();
         test_reset_both();
+        cfg_pulses_in_traffic();
+        test_both_pulses();
+      end
+      "reset_core": begin
+        test_reset_core();
+        test_core_pulses();
       end
       default:          fail({"unknown test ", test_name});
     endcase
