// Smoke test of the whole slice through its ports: loads, arming, a short tensor and the memory test.
module tb_gurkha_smoke;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND PHASE
  logic core_clk = 1'b0;
  logic cfg_phase = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int   errors = 0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // PORTS
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [511:0] out_data;
  logic         out_last;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [15:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = 4'hF;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [15:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic [15:0]  scan_out;
  logic         bist_run = 1'b0;
  logic         bist_done;
  logic         bist_pass;

  gurkha_vqd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass)
  );

  // The control port is driven and sampled at falling edges of a copy of the
  // slice's cfg_clk, rebuilt from the phase.
  logic cfg_clk;
  logic phase_copy = 1'b0;
  logic cfg_open = 1'b0;

  always @(posedge core_clk) begin
    phase_copy <= cfg_phase;
  end

  always @(negedge core_clk) begin
    cfg_open <= phase_copy;
  end

  assign cfg_clk = core_clk & cfg_open;

  // OUTPUT COUNT
  int beats_out = 0;
  int lasts_out = 0;

  always @(posedge core_clk) begin
    if (out_valid && out_ready) begin
      beats_out <= beats_out + 1;
      lasts_out <= lasts_out + int'(out_last);
    end
  end

  // CONTROL PORT TASKS
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expect_resp);
    int waited = 0;
    @(negedge cfg_clk);
    awvalid <= 1'b1;
    awaddr  <= addr;
    wvalid  <= 1'b1;
    wdata   <= data;
    bready  <= 1'b1;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!(awready && wready) && waited < 200);
    @(negedge cfg_clk);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    while (!bvalid && waited < 400) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (!bvalid || bresp !== expect_resp) begin
      $error("write 0x%04h: response %0d, expected %0d", addr, bvalid ? bresp : 2'bxx, expect_resp);
      errors++;
    end
    @(negedge cfg_clk);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    arvalid <= 1'b1;
    araddr  <= addr;
    rready  <= 1'b1;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!arready && waited < 200);
    @(negedge cfg_clk);
    arvalid <= 1'b0;
    while (!rvalid && waited < 400) begin
      @(negedge cfg_clk);
      waited++;
    end
    data = rdata;
    if (!rvalid || rresp !== 2'd0) begin
      $error("read 0x%04h failed", addr);
      errors++;
    end
    @(negedge cfg_clk);
    rready <= 1'b0;
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expect_data, input logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (expect_data & mask)) begin
      $error("read 0x%04h: 0x%08h, expected 0x%08h", addr, data & mask, expect_data & mask);
      errors++;
    end
  endtask

  // STREAM TASK
  // Two-stage beats with conflict-free indices: code k of each stage uses
  // bank k.
  task automatic send_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      for (int code = 0; code < 8; code++) begin
        s_axis_tdata[16*code +: 16] = {1'b1, 7'(beat + code), 6'(beat), 2'(code % 4)};
      end
      s_axis_tlast = (beat == count - 1);
      do begin
        @(posedge core_clk);
      end while (!s_axis_tready);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic wait_bist_done();
    int waited = 0;
    while (!bist_done && waited < 10000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!bist_done) begin
      $error("memory test did not finish");
      errors++;
    end
  endtask

  // TESTS
  logic [31:0] word;

  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (10) @(negedge core_clk);
    if ($isunknown({s_axis_tready, out_valid, out_last, awready, wready, arready, bvalid, rvalid, bist_done,
                    bist_pass})) begin
      $error("a port ready, valid or test output is unknown after reset");
      errors++;
    end

    // REGISTERS AND LOADS
    check_read(16'h0000, 32'h5644_0001);
    axi_write(16'h2000 | (1 << 10) | (16'h10 << 2), 32'h1357_9BDF, 2'd0);
    axi_write(16'h3000 | (2 << 10) | (16'h23 << 2), 32'h2468_ACE0, 2'd0);
    axi_write(16'h4000 | (7'd3 << 3), 32'hFFFF_0000, 2'd0);
    axi_write(16'h4000 | (7'd3 << 3) | 4, 32'h0000_FFFF, 2'd0);

    // ONE SHORT TENSOR
    axi_write(16'h0100, 32'h0000_0211, 2'd0);
    axi_write(16'h0104, 32'h0000_0040, 2'd0);
    axi_write(16'h0108, 32'h0000_0002, 2'd0);
    axi_write(16'h010C, 32'h1, 2'd0);
    check_read(16'h0004, 32'h0000_0001, 32'h0000_001F);
    axi_write(16'h2000 | (1 << 10), 32'h0, 2'd2);
    send_beats(4);
    repeat (60) @(negedge core_clk);
    if (beats_out != 4 || lasts_out != 1) begin
      $error("%0d beats and %0d last flags out, expected 4 and 1", beats_out, lasts_out);
      errors++;
    end
    check_read(16'h0004, 32'h0000_0010, 32'h0000_001F);
    axi_write(16'h0008, 32'h1, 2'd0);
    check_read(16'h0204, 32'd4);
    check_read(16'h0208, 32'd4);

    // MEMORY TEST BEHIND A STALLED TENSOR
    // Set 1 streams into a stalled output; the test must wait for it.
    axi_write(16'h0110, 32'h0000_0211, 2'd0);
    axi_write(16'h011C, 32'h1, 2'd0);
    out_ready = 1'b0;
    send_beats(2);
    repeat (40) @(negedge core_clk);
    axi_write(16'h000C, 32'h1, 2'd0);
    repeat (200) @(negedge core_clk);
    check_read(16'h000C, 32'h0000_0001, 32'h0000_0007);
    if (beats_out != 4) begin
      $error("output moved while stalled");
      errors++;
    end
    out_ready = 1'b1;
    wait_bist_done();
    if (!bist_pass || beats_out != 6) begin
      $error("test after the drain: pass %0b, %0d beats out", bist_pass, beats_out);
      errors++;
    end
    check_read(16'h0004, 32'h0000_00C0, 32'h0000_01EF);

    // MEMORY TEST WITH A PLANTED FAULT
    vqd_fault_pkg::plant_stuck("u_gather.g_stage[1].g_bank[2]", 200, 7, 1'b0);
    bist_run = 1'b1;
    repeat (10) @(negedge core_clk);
    bist_run = 1'b0;
    wait_bist_done();
    check_read(16'h000C, 32'h0100_0002);
    if (bist_pass) begin
      $error("bist_pass high with a planted fault");
      errors++;
    end
    vqd_fault_pkg::clear_stuck();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
