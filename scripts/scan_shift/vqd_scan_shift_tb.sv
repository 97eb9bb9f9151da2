// Scan shift of every chain of the slice's netlist at the 200 MHz shift clock.
module vqd_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    CHAINS = 16;
  localparam int    EXTRA  = 64;     // bits compared on the shortest chain beyond its length
  localparam real   PERIOD = 5.0;

  logic        core_clk  = 1'b0;
  logic        cfg_phase = 1'b0;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;
  bit          window   = 1'b0;   // shift edges that the macro enables are counted over

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // Every other input is held low, and scan_en high from the start, so each
  // clock gate passes the clock and each flop takes its SI pin. Both resets
  // stay high.
  gurkha_vqd dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .cfg_phase      (cfg_phase),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (128'd0),
    .s_axis_tlast   (1'b0),
    .out_valid      (),
    .out_ready      (1'b0),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_run       (1'b0),
    .bist_done      (),
    .bist_pass      ()
  );

  // CHAINS
  int length   [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int wrong    [CHAINS];
  bit pattern  [CHAINS][$];

  task automatic read_chains();
    string file;
    int    handle;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "FAIL scan shift: no +chains file");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL scan shift: cannot open %s", file);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(handle, "%d %d %d", chain, chain_length, chain_inverted) != 3 || chain != index
          || chain_length < 1) begin
        $fatal(1, "FAIL scan shift: line %0d of %s does not give chain %0d", index + 1, file, index);
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
    end
`ifdef HOLD_FLOPS
    read_hold_flops(handle, file);
`endif
    $fclose(handle);
  endtask

`ifdef HOLD_FLOPS
  // HOLD FLOPS
  // The chains file ends with the six hold flops: chain, place from scan_in
  // and the inversions ahead of each SI, then the register bit it holds.
  int hold_chain     [2][3];   // [0] core, [1] cfg; [bit]
  int hold_place     [2][3];
  int hold_inversion [2][3];

  task automatic read_hold_flops(input int handle, input string file);
    string name;
    string register;
    int    chain;
    int    place;
    int    inversions;
    bit    found [2][3];
    for (int line = 0; line < 6; line++) begin
      if ($fscanf(handle, " flop %s %d %d %d %s", name, chain, place, inversions, register) != 5) begin
        $fatal(1, "FAIL scan hold: %s gives %0d of the 6 hold flops", file, line);
      end
      for (int domain = 0; domain < 2; domain++) begin
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          if (register == $sformatf("u_clkrst.%s_hold[%0d]", domain ? "cfg" : "core", bit_index)) begin
            hold_chain[domain][bit_index]     = chain;
            hold_place[domain][bit_index]     = place;
            hold_inversion[domain][bit_index] = inversions;
            found[domain][bit_index]          = 1'b1;
          end
        end
      end
    end
    for (int domain = 0; domain < 2; domain++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (!found[domain][bit_index]) begin
          $fatal(1, "FAIL scan hold: %s has no %s_hold[%0d]", file, domain ? "cfg" : "core", bit_index);
        end
      end
    end
  endtask

  // HOLD CASE
  // A shift of the longest chain's length that leaves the core count and the
  // cfg count at the given values, every other bit random. scan_en then
  // falls with both reset ports high. From a count c of 1 to 6 the domain's
  // registered reset must be high after exactly 8 - c edges of its own
  // clock and low from then on, so at most 7 edges from a count other than
  // 0. The specification's bound over every start state, count 0 with a 0
  // in the synchronizer among them, is the minimum length of 8 edges,
  // which the reset hold sweep checks with the port high.
  localparam int HOLD_BOUND = 7;
  localparam int HOLD_WATCH = 24;   // edges of each domain's clock

  logic [2:0] core_hold_qn;
  logic [2:0] cfg_hold_qn;
  logic       core_rst_qn;
  logic       cfg_rst_qn;
  logic       core_rst_clk;
  logic       cfg_rst_clk;

  assign core_hold_qn = {`CORE_HOLD2_QN, `CORE_HOLD1_QN, `CORE_HOLD0_QN};
  assign cfg_hold_qn  = {`CFG_HOLD2_QN, `CFG_HOLD1_QN, `CFG_HOLD0_QN};
  assign core_rst_qn  = `CORE_RST_QN;
  assign cfg_rst_qn   = `CFG_RST_QN;
  assign core_rst_clk = `CORE_RST_CLK;
  assign cfg_rst_clk  = `CFG_RST_CLK;

  task automatic watch_reset(input int domain, input int count, output int faults);
    string name;
    logic  rst_qn;
    int    last;
    name   = domain ? "cfg" : "core";
    last   = 0;
    faults = 0;
    for (int edge_count = 1; edge_count <= HOLD_WATCH; edge_count++) begin
      if (domain) begin
        @(posedge cfg_rst_clk);
      end else begin
        @(posedge core_rst_clk);
      end
      #(PERIOD / 4.0);
      rst_qn = domain ? cfg_rst_qn : core_rst_qn;
      if (rst_qn === 1'b0) begin
        if (last != edge_count - 1) begin
          $display("scan hold: %s registered reset high again at edge %0d after low at edge %0d", name, edge_count, last + 1);
          faults++;
        end
        last = edge_count;
      end else if (rst_qn !== 1'b1) begin
        $display("scan hold: %s registered reset unknown at edge %0d", name, edge_count);
        faults++;
      end
    end
    $display("scan hold: %s count %0d, in reset for %0d edges of its clock after scan_en fell (expected %0d, bound %0d)",
             name, count, last, 8 - count, HOLD_BOUND);
    if (last != 8 - count || last > HOLD_BOUND) begin
      faults++;
    end
  endtask

  task automatic hold_case(input int shift_edges, input int core_count, input int cfg_count);
    bit load [CHAINS][];
    int faults [2];
    int counts [2];
    counts = '{core_count, cfg_count};
    foreach (load[chain]) begin
      load[chain] = new[shift_edges + 1];
      for (int edge_index = 0; edge_index <= shift_edges; edge_index++) begin
        load[chain][edge_index] = 1'($urandom);
      end
    end
    // The bit driven before edge e of the shift is in place p after the
    // last edge when e = shift_edges - p + 1.
    for (int domain = 0; domain < 2; domain++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        load[hold_chain[domain][bit_index]][shift_edges - hold_place[domain][bit_index] + 1] =
            counts[domain][bit_index] ^ hold_inversion[domain][bit_index][0];
      end
    end
    for (int edge_index = 1; edge_index <= shift_edges; edge_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load[chain][edge_index];
      end
    end
    @(negedge core_clk);
    if (core_hold_qn !== ~3'(core_count) || cfg_hold_qn !== ~3'(cfg_count)) begin
      $error("FAIL scan hold: the shift left core count %b and cfg count %b, not %0d and %0d", ~core_hold_qn, ~cfg_hold_qn,
             core_count, cfg_count);
      return;
    end

    scan_en = 1'b0;
    fork
      forever @(posedge core_clk) cfg_phase <= ~cfg_phase;
    join_none
    fork
      watch_reset(0, core_count, faults[0]);
      watch_reset(1, cfg_count, faults[1]);
    join
    disable fork;
    @(negedge core_clk);
    scan_en   = 1'b1;
    cfg_phase = 1'b0;
    if (faults[0] || faults[1]) begin
      $error("FAIL scan hold: after a shift that left core count %0d and cfg count %0d", core_count, cfg_count);
    end else begin
      $display("PASS scan hold: core count %0d and cfg count %0d released within %0d edges of each domain's clock",
               core_count, cfg_count, HOLD_BOUND);
    end
  endtask
`endif

  // SHIFT
  // A bit driven before rising edge k reaches the last flop at edge
  // k + length - 1, so it is on scan_out at the falling edge after that.
  initial begin
    int longest;
    int failures;
    int total;
    bit expected;
    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][0];
    end
    window = 1'b1;
    for (int edges = 1; edges <= longest + EXTRA; edges++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern[chain][edges - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d: scan_out is %b after %0d edges, expected %b", chain, scan_out[chain], edges, expected);
            end
            wrong[chain]++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edges];
      end
    end
    window = 1'b0;

    failures = 0;
    total    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", compared[chain], wrong[chain]);
      failures += wrong[chain] > 0;
      total    += length[chain];
    end
    if (failures) begin
      $error("FAIL scan shift: %0d of %0d chains (%0d flops) shift wrongly", failures, CHAINS, total);
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, at least %0d bits out of each chain", CHAINS, total, EXTRA);
    end
`ifdef HOLD_FLOPS
    hold_case(longest, 1, 6);
    hold_case(longest, 4, 1);
`endif
    $finish;
  end

endmodule

// Enable pins of one macro at its clock's rising edges in the shift window:
// edges with an enable high, and edges with none high but one unknown.
module vqd_shift_enables (
  input logic clk,
  input logic enable,
  input logic other_enable
);

  longint edges   = 0;
  longint high    = 0;
  longint unknown = 0;
  string  macro;

  initial begin
    macro = $sformatf("%m");
    macro = macro.substr(0, macro.len() - 17);
  end

  always @(posedge clk) begin
    if (vqd_scan_shift_tb.window) begin
      edges++;
      if (enable === 1'b1 || other_enable === 1'b1) begin
        high++;
      end else if (enable !== 1'b0 || other_enable !== 1'b0) begin
        unknown++;
      end
    end
  end

  final begin
    $display("SHIFT MACRO %s edges %0d enabled %0d unknown %0d", macro, edges, high, unknown);
  end

endmodule

bind fakeram7_256x32 vqd_shift_enables u_shift_enables (.clk(clk), .enable(ce_in), .other_enable(1'b0));
bind fakeram7_128x64 vqd_shift_enables u_shift_enables (.clk(clk), .enable(ce_in), .other_enable(1'b0));
bind fakeregfile_128x64 vqd_shift_enables u_shift_enables (.clk(rclk), .enable(wen_in), .other_enable(ren_in));
