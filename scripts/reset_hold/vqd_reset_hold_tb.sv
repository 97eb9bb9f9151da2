// Two-valued sweep of the reset hold in both domains, beside release 3.1's reset logic.
module vqd_reset_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MINIMUM = 8;    // cycles of the domain's clock
  localparam int WATCH   = 40;   // domain edges recorded in each trial
  localparam int SHOWN   = 12;   // faults printed in full in each part of the sweep

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n  = 1'b1;
  logic cfg_phase  = 1'b0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // DESIGNS
  // dut is the patched RTL, or the final netlist when the hold flops'
  // macros are given. base is release 3.1's RTL module under another name.
  // All see the same ports, and each domain of dut is read at its
  // synchronizer's output, early reset, registered reset and count.
  logic       dut_cfg_clk;
  logic       core_seen;
  logic       core_early;
  logic       core_registered;
  logic [2:0] core_count;
  logic       cfg_seen;
  logic       cfg_early;
  logic       cfg_registered;
  logic [2:0] cfg_count;
  logic       base_core_rst;
  logic       base_cfg_rst;

`ifdef HOLD_FLOPS
  string source = "the final netlist";

  gurkha_vqd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (128'd0),
    .s_axis_tlast   (1'b0),
    .out_valid      (),
    .out_ready      (1'b1),
    .out_data       (),
    .out_last       (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (16'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (16'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (),
    .bist_run       (1'b0),
    .bist_done      (),
    .bist_pass      ()
  );

  // The flops hold the register values and drive only QN.
  assign dut_cfg_clk     = `CFG_RST_CLK;
  assign core_seen       = `CORE_SYNC_QN;
  assign core_early      = `CORE_RST_D;
  assign core_registered = ~`CORE_RST_QN;
  assign core_count      = ~{`CORE_HOLD2_QN, `CORE_HOLD1_QN, `CORE_HOLD0_QN};
  assign cfg_seen        = `CFG_SYNC_QN;
  assign cfg_early       = `CFG_RST_D;
  assign cfg_registered  = ~`CFG_RST_QN;
  assign cfg_count       = ~{`CFG_HOLD2_QN, `CFG_HOLD1_QN, `CFG_HOLD0_QN};
`else
  string source = "the patched RTL";

  vqd_clkrst dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .scan_en        (1'b0),
    .root_en        (9'd0),
    .bist_clock_on  (1'b0),
    .root_clk       (),
    .cfg_clk        (dut_cfg_clk),
    .core_rst       (core_registered),
    .core_rst_early (core_early),
    .cfg_rst        (cfg_registered),
    .cfg_rst_early  (cfg_early),
    .phase_q        ()
  );

  assign core_seen  = ~dut.core_rst_n_sync;
  assign core_count = dut.core_hold;
  assign cfg_seen   = ~dut.cfg_rst_n_sync;
  assign cfg_count  = dut.cfg_hold;
`endif

  vqd_clkrst_base base (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .scan_en        (1'b0),
    .root_en        (9'd0),
    .bist_clock_on  (1'b0),
    .root_clk       (),
    .cfg_clk        (),
    .core_rst       (base_core_rst),
    .core_rst_early (),
    .cfg_rst        (base_cfg_rst),
    .cfg_rst_early  (),
    .phase_q        ()
  );

  // DOMAIN ACCESS
  // Domain 0 is core on core_clk, domain 1 is cfg on cfg_clk. A trial
  // samples 100 ps after each rising edge of the domain's clock, and the
  // port and any deposited state change there.
  string domain_name [2] = '{"core", "cfg"};

  task automatic domain_edge(input int domain);
    if (domain) begin
      @(posedge dut_cfg_clk);
    end else begin
      @(posedge core_clk);
    end
    #0.1;
  endtask

  task automatic drive_port(input int domain, input logic level);
    if (domain) begin
      cfg_rst_n = level;
    end else begin
      core_rst_n = level;
    end
  endtask

  // START STATE
  // Each register of the domain is forced to its start value over one edge
  // of the domain's clock: the variables in RTL, the D pins in the netlist.
  // A forced variable keeps its value after the release until its next
  // assignment.
  logic [2:0] start_count;
  logic       start_registered;
  logic [1:0] start_stage;

  task automatic deposit(input int domain, input int count, input bit registered, input bit [1:0] stage);
    start_count      = 3'(count);
    start_registered = registered;
    start_stage      = stage;
    if (domain) begin
`ifdef HOLD_FLOPS
      force `CFG_HOLD0_D = start_count[0];
      force `CFG_HOLD1_D = start_count[1];
      force `CFG_HOLD2_D = start_count[2];
      force `CFG_RST_D = start_registered;
      force `CFG_SYNC0_D = start_stage[0];
      force `CFG_SYNC_D = start_stage[1];
`else
      force dut.cfg_hold = start_count;
      force dut.cfg_rst = start_registered;
      force dut.u_cfg_rst_sync.stage = start_stage;
`endif
      force base.cfg_rst = start_registered;
      force base.u_cfg_rst_sync.stage = start_stage;
      domain_edge(domain);
`ifdef HOLD_FLOPS
      release `CFG_HOLD0_D;
      release `CFG_HOLD1_D;
      release `CFG_HOLD2_D;
      release `CFG_RST_D;
      release `CFG_SYNC0_D;
      release `CFG_SYNC_D;
`else
      release dut.cfg_hold;
      release dut.cfg_rst;
      release dut.u_cfg_rst_sync.stage;
`endif
      release base.cfg_rst;
      release base.u_cfg_rst_sync.stage;
      #0;
      if ({cfg_count, cfg_registered, cfg_seen, base.cfg_rst, base.u_cfg_rst_sync.stage}
          !== {start_count, start_registered, ~start_stage[1], start_registered, start_stage}) begin
        $fatal(1, "FAIL reset hold: the cfg start state did not hold after its release");
      end
    end else begin
`ifdef HOLD_FLOPS
      force `CORE_HOLD0_D = start_count[0];
      force `CORE_HOLD1_D = start_count[1];
      force `CORE_HOLD2_D = start_count[2];
      force `CORE_RST_D = start_registered;
      force `CORE_SYNC0_D = start_stage[0];
      force `CORE_SYNC_D = start_stage[1];
`else
      force dut.core_hold = start_count;
      force dut.core_rst = start_registered;
      force dut.u_core_rst_sync.stage = start_stage;
`endif
      force base.core_rst = start_registered;
      force base.u_core_rst_sync.stage = start_stage;
      domain_edge(domain);
`ifdef HOLD_FLOPS
      release `CORE_HOLD0_D;
      release `CORE_HOLD1_D;
      release `CORE_HOLD2_D;
      release `CORE_RST_D;
      release `CORE_SYNC0_D;
      release `CORE_SYNC_D;
`else
      release dut.core_hold;
      release dut.core_rst;
      release dut.u_core_rst_sync.stage;
`endif
      release base.core_rst;
      release base.u_core_rst_sync.stage;
      #0;
      if ({core_count, core_registered, core_seen, base.core_rst, base.u_core_rst_sync.stage}
          !== {start_count, start_registered, ~start_stage[1], start_registered, start_stage}) begin
        $fatal(1, "FAIL reset hold: the core start state did not hold after its release");
      end
    end
  endtask

  // TRIAL
  // Level i is the port at edge i + 1, so a pulse of N cycles is low at
  // edges 1 to N. Record n holds the values after edge n, 1 to WATCH.
  typedef struct {
    logic       seen;
    logic       early;
    logic       registered;
    logic [2:0] count;
    logic       base_registered;
  } sample_t;

  sample_t record [WATCH + 1];
  int      faults = 0;
  int      shown  = 0;

  task automatic note(input string text);
    if (shown < SHOWN) begin
      $display("reset hold: %s", text);
    end
    shown++;
    faults++;
  endtask

  task automatic trial(input int domain, input int count, input bit registered, input bit [1:0] stage, input bit levels []);
    domain_edge(domain);
    deposit(domain, count, registered, stage);
    drive_port(domain, levels.size() > 0 ? levels[0] : 1'b1);
    for (int n = 1; n <= WATCH; n++) begin
      domain_edge(domain);
      if (domain) begin
        record[n] = '{cfg_seen, cfg_early, cfg_registered, cfg_count, base_cfg_rst};
      end else begin
        record[n] = '{core_seen, core_early, core_registered, core_count, base_core_rst};
      end
      if ($isunknown(record[n])) begin
        note($sformatf("%s: unknown value after edge %0d", domain_name[domain], n));
      end
      drive_port(domain, n < levels.size() ? levels[n] : 1'b1);
    end
  endtask

  task automatic pulse_trial(input int domain, input int count, input bit registered, input bit [1:0] stage,
                             input int first_low, input int gap, input int second_low);
    bit levels [];
    levels = new[WATCH + 1];
    foreach (levels[index]) begin
      levels[index] = !(index < first_low || (index >= first_low + gap && index < first_low + gap + second_low));
    end
    trial(domain, count, registered, stage, levels);
  endtask

  // SPECIFIED RESET
  // The rule at the ports, read from the synchronizer's output: the first
  // low level starts a reset, which ends at the first edge that is at least
  // the minimum length after its start and sees the reset high.
  function automatic bit applied(input int n);
    bit in_reset;
    int start;
    in_reset = 1'b0;
    for (int edge_index = 1; edge_index <= n; edge_index++) begin
      if (!in_reset && record[edge_index].seen) begin
        in_reset = 1'b1;
        start    = edge_index;
      end else if (in_reset && edge_index >= start + MINIMUM && !record[edge_index].seen) begin
        in_reset = 1'b0;
      end
    end
    return in_reset;
  endfunction

  task automatic against_rule(input string label);
    for (int n = 1; n <= WATCH; n++) begin
      if (record[n].early !== applied(n)) begin
        note($sformatf("%s: early reset %b after edge %0d, the rule gives %b", label, record[n].early, n, applied(n)));
        return;
      end
      if (n > 1 && record[n].registered !== applied(n - 1)) begin
        note($sformatf("%s: registered reset %b after edge %0d, the rule gives %b", label, record[n].registered, n,
                       applied(n - 1)));
        return;
      end
    end
  endtask

  function automatic int last_high(input bit base_side);
    int last;
    last = 0;
    for (int n = 1; n <= WATCH; n++) begin
      if ((base_side ? record[n].base_registered : record[n].registered) === 1'b1) last = n;
    end
    return last;
  endfunction

  function automatic int high_edges(input bit base_side);
    int total;
    total = 0;
    for (int n = 1; n <= WATCH; n++) begin
      total += (base_side ? record[n].base_registered : record[n].registered) === 1'b1;
    end
    return total;
  endfunction

  function automatic string join_numbers(input int numbers [$]);
    string text;
    text = "";
    foreach (numbers[index]) begin
      text = {text, index ? ", " : "", $sformatf("%0d", numbers[index])};
    end
    return text;
  endfunction

  // SWEEP
  initial begin
    int lengths [$];
    int base_lengths [$];
    int leave_edges [2][$];
    int twice [2];
    int earlier;
    int most_held;
    int most_out;
    int full_hold;
    repeat (4) @(posedge core_clk);
    for (int domain = 0; domain < 2; domain++) begin
      deposit(domain, 0, 1'b0, 2'b11);
    end

    for (int domain = 0; domain < 2; domain++) begin
      string name;
      name = domain_name[domain];

      // Every start state, then one reset of the minimum length.
      earlier = faults;
      shown   = 0;
      for (int count = 0; count < 8; count++) begin
        for (int registered = 0; registered < 2; registered++) begin
          for (int stage = 0; stage < 4; stage++) begin
            string label;
            int    leave;
            label = $sformatf("%s from count %0d, registered reset %0d, synchronizer %b, minimum reset", name, count,
                              registered, 2'(stage));
            pulse_trial(domain, count, registered[0], 2'(stage), MINIMUM, 0, 0);
            leave = last_high(1'b0) + 1;
            if (leave != last_high(1'b1) + 1) begin
              note($sformatf("%s: leaves reset at edge %0d, release 3.1 at edge %0d", label, leave, last_high(1'b1) + 1));
            end
            for (int n = leave; n <= WATCH; n++) begin
              if (record[n].count !== 3'd0 || record[n].registered !== 1'b0) begin
                note($sformatf("%s: count %0d, registered reset %b after edge %0d, past the release at %0d", label,
                               record[n].count, record[n].registered, n, leave));
                break;
              end
            end
            if (!(leave inside {leave_edges[domain]})) leave_edges[domain].push_back(leave);
          end
        end
      end
      $display("reset hold: %s, 64 start states (count 0 to 7, registered reset 0 and 1, synchronizer 00 to 11), reset of %0d: leaves at edge %s, %0d faults",
               name, MINIMUM, join_numbers(leave_edges[domain]), faults - earlier);

      // One pulse of 1 to 12 cycles from idle.
      lengths.delete();
      base_lengths.delete();
      earlier = faults;
      shown   = 0;
      for (int length = 1; length <= 12; length++) begin
        string label;
        label = $sformatf("%s pulse of %0d from idle", name, length);
        pulse_trial(domain, 0, 1'b0, 2'b11, length, 0, 0);
        against_rule(label);
        lengths.push_back(high_edges(1'b0));
        base_lengths.push_back(high_edges(1'b1));
        if (lengths[length - 1] != (length < MINIMUM ? MINIMUM : length) || last_high(1'b0) - lengths[length - 1] != last_high(1'b1) - high_edges(1'b1)) begin
          note($sformatf("%s: reset applied for %0d cycles from edge %0d, release 3.1 %0d cycles from edge %0d", label,
                         lengths[length - 1], last_high(1'b0) - lengths[length - 1] + 1, high_edges(1'b1),
                         last_high(1'b1) - high_edges(1'b1) + 1));
        end
        if (length >= MINIMUM) begin
          for (int n = 1; n <= WATCH; n++) begin
            if (record[n].registered !== record[n].base_registered) begin
              note($sformatf("%s: registered reset %b after edge %0d, release 3.1 %b", label, record[n].registered, n,
                             record[n].base_registered));
              break;
            end
          end
        end
      end
      $display("reset hold: %s pulses of 1 to 12 cycles from idle applied for %s cycles (release 3.1: %s), %0d faults", name,
               join_numbers(lengths), join_numbers(base_lengths), faults - earlier);

      // Two pulses, the second within the hold, at its end or after it.
      twice[domain] = 0;
      earlier = faults;
      shown   = 0;
      for (int first_low = 1; first_low < MINIMUM; first_low++) begin
        for (int gap = 1; gap <= 10; gap++) begin
          for (int second_low = 1; second_low <= 4; second_low++) begin
            pulse_trial(domain, 0, 1'b0, 2'b11, first_low, gap, second_low);
            against_rule($sformatf("%s pulses of %0d and %0d, %0d apart, from idle", name, first_low, second_low, gap));
            twice[domain]++;
          end
        end
      end
      $display("reset hold: %s, %0d pairs of pulses (first 1 to 7 cycles, gap 1 to 10, second 1 to 4) against the rule, %0d faults",
               name, twice[domain], faults - earlier);

      // Every start state with the port high throughout, as power-up or the
      // end of a scan test can leave the domain: the specification bounds
      // the reset that follows at the minimum length, over by edge
      // MINIMUM + 2, with the count, early and registered reset at 0 from
      // then on.
      earlier   = faults;
      shown     = 0;
      most_held = 0;
      most_out  = 0;
      full_hold = 0;
      for (int count = 0; count < 8; count++) begin
        for (int registered = 0; registered < 2; registered++) begin
          for (int stage = 0; stage < 4; stage++) begin
            string label;
            int    held;
            int    out;
            label = $sformatf("%s with the port high from count %0d, registered reset %0d, synchronizer %b", name, count,
                              registered, 2'(stage));
            pulse_trial(domain, count, registered[0], 2'(stage), 0, 0, 0);
            held = high_edges(1'b0);
            out  = last_high(1'b0) + 1;
            if (held > most_held) most_held = held;
            if (out > most_out) most_out = out;
            if (held == MINIMUM) full_hold++;
            if (held > MINIMUM || out > MINIMUM + 2) begin
              note($sformatf("%s: registered reset high at %0d edges, last after edge %0d; the bound is %0d edges, over by edge %0d",
                             label, held, out - 1, MINIMUM, MINIMUM + 2));
              continue;
            end
            for (int n = out; n <= WATCH; n++) begin
              if (record[n].count !== 3'd0 || record[n].early !== 1'b0 || record[n].registered !== 1'b0) begin
                note($sformatf("%s: count %0d, early reset %b, registered reset %b after edge %0d, past the end at %0d", label,
                               record[n].count, record[n].early, record[n].registered, n, out));
                break;
              end
            end
          end
        end
      end
      $display("reset hold: %s with the port high, 64 start states: registered reset high at most %0d edges (%0d states hold %0d), out of reset by edge %0d (bound %0d edges, by edge %0d), %0d faults",
               name, most_held, full_hold, MINIMUM, most_out, MINIMUM, MINIMUM + 2, faults - earlier);
    end

    if (faults) begin
      $error("FAIL reset hold: %s, %0d faults", source, faults);
    end else begin
      $display("PASS reset hold: %s, both domains, 64 start states each leave a minimum reset at release 3.1's edge with the count at 0, pulses of 1 to 12 cycles and %0d pairs follow the rule, and with the port high every start state is out of reset within the minimum length, by edge %0d",
               source, twice[0] + twice[1], MINIMUM + 2);
    end
    $finish;
  end

endmodule
