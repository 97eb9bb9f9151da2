// Four-state reset of the slice's netlist from an unknown start: no control output may stay unknown.
module vqd_xprop_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET = 8;     // core_clk cycles, the minimum core reset
  localparam int CFG_RESET  = 16;    // core_clk cycles, the minimum cfg reset of 8 cfg_clk cycles
  localparam int WATCH      = 200;   // core_clk cycles watched after both resets end

  logic core_clk   = 1'b0;
  logic cfg_phase  = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // CONTROL OUTPUTS
  logic        s_axis_tready;
  logic        out_valid;
  logic        out_last;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        bist_done;
  logic        bist_pass;

  // Every input but the clock, phase and resets is held idle.
  gurkha_vqd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (128'd0),
    .s_axis_tlast   (1'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (),
    .out_last       (out_last),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (16'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (16'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (),
    .bist_run       (1'b0),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass)
  );

  string names [13] = '{"s_axis_tready", "out_valid", "out_last", "s_axil_awready", "s_axil_wready",
                        "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rdata",
                        "s_axil_rresp", "bist_done", "bist_pass"};

  function automatic bit unknown(input int index);
    case (index)
      0:  return $isunknown(s_axis_tready);
      1:  return $isunknown(out_valid);
      2:  return $isunknown(out_last);
      3:  return $isunknown(s_axil_awready);
      4:  return $isunknown(s_axil_wready);
      5:  return $isunknown(s_axil_bvalid);
      6:  return $isunknown(s_axil_bresp);
      7:  return $isunknown(s_axil_arready);
      8:  return $isunknown(s_axil_rvalid);
      9:  return $isunknown(s_axil_rdata);
      10: return $isunknown(s_axil_rresp);
      11: return $isunknown(bist_done);
      12: return $isunknown(bist_pass);
      default: return 1'b1;
    endcase
  endfunction

`ifdef HOLD_FLOPS
  // HOLD START
  // The hold count's flops have no reset, and with the reset port held low
  // their next value is X + 1, so they would stay unknown. Each run forces
  // their D pins to a start state from +hold_start (core count k, cfg count
  // k + 3 modulo 8) and releases a domain's three at the falling edge where
  // its synchronizer, its registered reset and the count are known. That
  // must happen while the domain's reset port is still low.
  task automatic hold_release(input string domain, input int deadline, input int start,
                              ref logic sync_qn, ref logic rst_qn, ref logic [2:0] hold_qn);
    for (int edge_count = 1; edge_count < deadline; edge_count++) begin
      @(negedge core_clk);
      if (!$isunknown({sync_qn, rst_qn, hold_qn})) begin
        if (hold_qn !== ~3'(start)) begin
          $fatal(1, "FAIL xprop reset: %s count reads %b, not %0d, under its forced start", domain, ~hold_qn, start);
        end
        $display("hold start: %s count %0d, released after core_clk edge %0d, registered reset %b", domain, start,
                 edge_count, ~rst_qn);
        return;
      end
    end
    $fatal(1, "FAIL xprop reset: %s synchronizer, registered reset or count unknown through core_clk edge %0d",
           domain, deadline - 1);
  endtask

  logic [2:0] core_hold_qn;
  logic [2:0] cfg_hold_qn;
  logic       core_sync_qn;
  logic       core_rst_qn;
  logic       cfg_sync_qn;
  logic       cfg_rst_qn;
  int         core_start;
  int         cfg_start;

  assign core_hold_qn = {`CORE_HOLD2_QN, `CORE_HOLD1_QN, `CORE_HOLD0_QN};
  assign cfg_hold_qn  = {`CFG_HOLD2_QN, `CFG_HOLD1_QN, `CFG_HOLD0_QN};
  assign core_sync_qn = `CORE_SYNC_QN;
  assign core_rst_qn  = `CORE_RST_QN;
  assign cfg_sync_qn  = `CFG_SYNC_QN;
  assign cfg_rst_qn   = `CFG_RST_QN;

  initial begin
    if (!$value$plusargs("hold_start=%d", core_start) || core_start < 0 || core_start > 7) begin
      $fatal(1, "FAIL xprop reset: no +hold_start from 0 to 7");
    end
    cfg_start = (core_start + 3) % 8;
    force `CORE_HOLD0_D = core_start[0];
    force `CORE_HOLD1_D = core_start[1];
    force `CORE_HOLD2_D = core_start[2];
    force `CFG_HOLD0_D  = cfg_start[0];
    force `CFG_HOLD1_D  = cfg_start[1];
    force `CFG_HOLD2_D  = cfg_start[2];
    fork
      begin
        hold_release("core", CORE_RESET, core_start, core_sync_qn, core_rst_qn, core_hold_qn);
        release `CORE_HOLD0_D;
        release `CORE_HOLD1_D;
        release `CORE_HOLD2_D;
      end
      begin
        hold_release("cfg", CFG_RESET, cfg_start, cfg_sync_qn, cfg_rst_qn, cfg_hold_qn);
        release `CFG_HOLD0_D;
        release `CFG_HOLD1_D;
        release `CFG_HOLD2_D;
      end
    join
  end
`endif

  // RESETS AND WATCH
  // Both resets are asserted from time zero, each for its minimum length,
  // and released at a falling edge. Outputs are sampled at falling edges.
  initial begin
    int unknown_cycles [13];
    int failures;
    repeat (CORE_RESET) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CFG_RESET - CORE_RESET) @(posedge core_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;

    foreach (names[index]) begin
      if (unknown(index)) begin
        $display("%s is unknown as the resets end", names[index]);
      end
    end
    for (int cycle = 0; cycle < WATCH; cycle++) begin
      @(negedge core_clk);
      foreach (names[index]) begin
        unknown_cycles[index] += unknown(index);
      end
    end

    failures = 0;
    foreach (names[index]) begin
      if (unknown_cycles[index]) begin
        $display("%s unknown in %0d of %0d cycles after reset", names[index], unknown_cycles[index], WATCH);
        failures++;
      end
    end
    if (failures) begin
      $error("FAIL xprop reset: %0d of 13 control outputs unknown after reset", failures);
    end else begin
      $display("PASS xprop reset: 13 control outputs known in each of %0d cycles after both resets", WATCH);
    end
    $finish;
  end

endmodule
