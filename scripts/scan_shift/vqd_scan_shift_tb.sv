// Scan shift of every chain of the slice's netlist at the 200 MHz shift clock.
module vqd_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    CHAINS = 16;
  localparam int    EXTRA  = 64;     // bits compared on the shortest chain beyond its length
  localparam real   PERIOD = 5.0;

  logic        core_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;
  bit          window   = 1'b0;   // shift edges that the macro enables are counted over

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // Every other input is held low, and scan_en high from the start, so each
  // clock gate passes the clock and each flop takes its SI pin.
  gurkha_vqd dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .cfg_phase      (1'b0),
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
    .scan_en        (1'b1),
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
    $fclose(handle);
  endtask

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
