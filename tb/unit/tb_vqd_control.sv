// Unit testbench of control, memory test, clocks and resets, with the twelve memory wrappers.
module tb_vqd_control;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND PHASE
  logic core_clk = 1'b0;
  logic cfg_phase = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic bist_run = 1'b0;
  int   errors = 0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // CLOCKS AND RESETS
  logic [8:0] root_en;
  logic [8:0] root_clk;
  logic       cfg_clk;
  logic       core_rst;
  logic       core_rst_early;
  logic       cfg_rst;
  logic       cfg_rst_early;
  logic       phase_q;
  logic       bist_clock_on;
  logic       intake_root_en = 1'b0;
  logic       gather_root_en;
  logic       sign_root_en;

  assign root_en[0]   = intake_root_en;
  assign root_en[1]   = gather_root_en;
  assign root_en[3:2] = 2'b00;
  assign root_en[4]   = sign_root_en;
  assign root_en[6:5] = 2'b00;

  vqd_clkrst u_clkrst (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .scan_en        (scan_en),
    .root_en        (root_en),
    .bist_clock_on  (bist_clock_on),
    .root_clk       (root_clk),
    .cfg_clk        (cfg_clk),
    .core_rst       (core_rst),
    .core_rst_early (core_rst_early),
    .cfg_rst        (cfg_rst),
    .cfg_rst_early  (cfg_rst_early),
    .phase_q        (phase_q)
  );

  // CONTROL PORT
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hF;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // EVENTS FROM THE DATAPATH
  logic        set_ptr = 1'b0;
  logic        tensor_start = 1'b0;
  logic        tensor_start_set = 1'b0;
  logic        frame_err = 1'b0;
  logic        beat_in = 1'b0;
  logic        tensor_done = 1'b0;
  logic        tensor_done_set = 1'b0;
  logic        beat_out = 1'b0;
  logic        out_stall = 1'b0;
  logic        bank_wait = 1'b0;

  // LOADS AND SHADOWS
  logic        cl_valid;
  logic        cl_stage;
  logic [1:0]  cl_cb;
  logic [7:0]  cl_index;
  logic [31:0] cl_data;
  logic        cl_done;
  logic        sl_valid;
  logic        sl_set;
  logic [6:0]  sl_addr;
  logic [63:0] sl_data;
  logic        sl_done;
  logic [1:0]  armed;
  logic [1:0]  sh_two_stage;
  logic [3:0]  sh_cb1;
  logic [3:0]  sh_cb2;
  logic [15:0] sh_scale;
  logic [15:0] sh_rowlen;
  logic [11:0] sh_exp;

  // MEMORY TEST
  logic        bist_start;
  logic        pipe_empty;
  logic        bist_hold;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_bit;
  logic [11:0] bist_err;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [11:0] bist_fail;

  vqd_ctrl u_ctrl (
    .core_clk         (core_clk),
    .clk              (root_clk[7]),
    .cfg_clk          (cfg_clk),
    .rst              (core_rst),
    .rst_early        (core_rst_early),
    .cfg_rst          (cfg_rst),
    .cfg_rst_early    (cfg_rst_early),
    .phase_q          (phase_q),
    .scan_en          (scan_en),
    .root_en          (root_en[7]),
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_awaddr    (awaddr),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_wdata     (wdata),
    .s_axil_wstrb     (wstrb),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (bready),
    .s_axil_bresp     (bresp),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_araddr    (araddr),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (rready),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .set_ptr          (set_ptr),
    .tensor_start     (tensor_start),
    .tensor_start_set (tensor_start_set),
    .frame_err        (frame_err),
    .beat_in          (beat_in),
    .tensor_done      (tensor_done),
    .tensor_done_set  (tensor_done_set),
    .beat_out         (beat_out),
    .out_stall        (out_stall),
    .bank_wait        (bank_wait),
    .cl_valid         (cl_valid),
    .cl_stage         (cl_stage),
    .cl_cb            (cl_cb),
    .cl_index         (cl_index),
    .cl_data          (cl_data),
    .cl_done          (cl_done),
    .sl_valid         (sl_valid),
    .sl_set           (sl_set),
    .sl_addr          (sl_addr),
    .sl_data          (sl_data),
    .sl_done          (sl_done),
    .armed            (armed),
    .sh_two_stage     (sh_two_stage),
    .sh_cb1           (sh_cb1),
    .sh_cb2           (sh_cb2),
    .sh_scale         (sh_scale),
    .sh_rowlen        (sh_rowlen),
    .sh_exp           (sh_exp),
    .bist_start       (bist_start),
    .pipe_empty       (pipe_empty),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail)
  );

  vqd_bist u_bist (
    .core_clk      (core_clk),
    .clk           (root_clk[8]),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .root_en       (root_en[8]),
    .bist_run      (bist_run),
    .start         (bist_start),
    .pipe_empty    (pipe_empty),
    .bist_hold     (bist_hold),
    .bist_clock_on (bist_clock_on),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bit      (bist_bit),
    .bist_err      (bist_err),
    .busy          (bist_busy),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail)
  );

  // STAND-IN LOADERS
  // The gather and sign flip stand-ins write a wrapper through its
  // functional port after a programmable wait, then pulse the done signal.
  int          load_wait = 3;
  logic [7:0]  cb_ce;
  logic        cb_we;
  logic [7:0]  cb_addr;
  logic [31:0] cb_wd;
  logic [31:0] cb_rd [8];
  logic [1:0]  sg_ce;
  logic        sg_we;
  logic [6:0]  sg_addr;
  logic [63:0] sg_wd;
  logic [63:0] sg_rd [2];
  int          cl_count = 0;
  int          sl_count = 0;
  logic        cl_busy = 1'b0;
  logic        sl_busy = 1'b0;
  logic        peek_cb = 1'b0;
  logic [2:0]  peek_cb_bank = '0;
  logic [7:0]  peek_cb_addr = '0;
  logic        peek_sg = 1'b0;
  logic        peek_sg_set = 1'b0;
  logic [6:0]  peek_sg_addr = '0;

  assign gather_root_en = cl_valid | cl_done | peek_cb | (|cb_ce);
  assign sign_root_en   = sl_valid | sl_done | peek_sg | (|sg_ce);

  always @(posedge root_clk[1]) begin
    cl_done <= 1'b0;
    cb_ce   <= '0;
    cb_we   <= 1'b0;
    if (core_rst) begin
      cl_busy  <= 1'b0;
      cl_count <= 0;
    end else if (peek_cb) begin
      cb_ce[peek_cb_bank] <= 1'b1;
      cb_addr             <= peek_cb_addr;
    end else if (cl_valid && !cl_busy && !cl_done) begin
      if (cl_count >= load_wait) begin
        cb_ce[{cl_stage, cl_index[1:0]}] <= 1'b1;
        cb_we                            <= 1'b1;
        cb_addr                          <= {cl_cb, cl_index[7:2]};
        cb_wd                            <= cl_data;
        cl_done                          <= 1'b1;
        cl_count                         <= 0;
      end else begin
        cl_count <= cl_count + 1;
      end
    end else if (!cl_valid) begin
      cl_count <= 0;
    end
  end

  always @(posedge root_clk[4]) begin
    sl_done <= 1'b0;
    sg_ce   <= '0;
    sg_we   <= 1'b0;
    if (core_rst) begin
      sl_busy  <= 1'b0;
      sl_count <= 0;
    end else if (peek_sg) begin
      sg_ce[peek_sg_set] <= 1'b1;
      sg_addr            <= peek_sg_addr;
    end else if (sl_valid && !sl_busy && !sl_done) begin
      if (sl_count >= load_wait) begin
        sg_ce[sl_set] <= 1'b1;
        sg_we         <= 1'b1;
        sg_addr       <= sl_addr;
        sg_wd         <= sl_data;
        sl_done       <= 1'b1;
        sl_count      <= 0;
      end else begin
        sl_count <= sl_count + 1;
      end
    end else if (!sl_valid) begin
      sl_count <= 0;
    end
  end

  // MEMORY WRAPPERS
  // Order of the fail bits: FIFO halves, first-stage banks, residual banks,
  // sign memories.
  logic [63:0] fifo_rd [2];

  for (genvar half = 0; half < 2; half++) begin : g_fifo
    vqd_fifo_ram u_ram (
      .clk       (root_clk[0]),
      .wen       (1'b0),
      .waddr     (7'd0),
      .wdata     (64'd0),
      .ren       (1'b0),
      .raddr     (7'd0),
      .rdata     (fifo_rd[half]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_bit  (bist_bit),
      .bist_err  (bist_err[half])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vqd_codebook_ram u_ram (
      .clk       (root_clk[1]),
      .ce        (cb_ce[bank]),
      .we        (cb_we),
      .addr      (cb_addr),
      .wd        (cb_wd),
      .rd        (cb_rd[bank]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_bit  (bist_bit),
      .bist_err  (bist_err[2 + bank])
    );
  end

  for (genvar set = 0; set < 2; set++) begin : g_sign
    vqd_sign_ram u_ram (
      .clk       (root_clk[4]),
      .ce        (sg_ce[set]),
      .we        (sg_we),
      .addr      (sg_addr),
      .wd        (sg_wd),
      .rd        (sg_rd[set]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_bit  (bist_bit),
      .bist_err  (bist_err[10 + set])
    );
  end

  // PORT CHECKS
  // No handshake may complete while the cfg domain is in reset, and from the
  // third cfg_clk edge of a reset every ready and valid is low.
  int cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges <= cfg_reset_edges + 1;
      if (cfg_reset_edges >= 3 && (awready || wready || arready || bvalid || rvalid)) begin
        $error("control port ready or valid high in edge %0d of a cfg reset", cfg_reset_edges);
        errors++;
      end
    end else begin
      cfg_reset_edges <= 0;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && core_rst && (bist_done || bist_pass)) begin
      $error("bist_done or bist_pass high during a core reset");
      errors++;
    end
  end

  // CONTROL PORT TASKS
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expect_resp,
                           input logic [3:0] strobe = 4'hF);
    int waited = 0;
    @(negedge cfg_clk);
    awvalid <= 1'b1;
    awaddr  <= addr;
    wvalid  <= 1'b1;
    wdata   <= data;
    wstrb   <= strobe;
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
    if (!bvalid) begin
      $error("write 0x%04h: no response", addr);
      errors++;
    end else if (bresp !== expect_resp) begin
      $error("write 0x%04h: response %0d, expected %0d", addr, bresp, expect_resp);
      errors++;
    end
    @(negedge cfg_clk);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, input logic [1:0] expect_resp, output logic [31:0] data);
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
    if (!rvalid) begin
      $error("read 0x%04h: no response", addr);
      errors++;
    end else if (rresp !== expect_resp) begin
      $error("read 0x%04h: response %0d, expected %0d", addr, rresp, expect_resp);
      errors++;
    end
    @(negedge cfg_clk);
    rready <= 1'b0;
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expect_data, input logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(addr, 2'd0, data);
    if ((data & mask) !== (expect_data & mask)) begin
      $error("read 0x%04h: 0x%08h, expected 0x%08h", addr, data & mask, expect_data & mask);
      errors++;
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  task automatic peek_codebook(input int bank, input logic [7:0] addr, output logic [31:0] word);
    @(negedge core_clk);
    peek_cb_bank = bank[2:0];
    peek_cb_addr = addr;
    peek_cb      = 1'b1;
    @(negedge core_clk);
    peek_cb = 1'b0;
    repeat (2) @(negedge core_clk);
    word = cb_rd[bank];
  endtask

  task automatic peek_sign(input logic set, input logic [6:0] addr, output logic [63:0] word);
    @(negedge core_clk);
    peek_sg_set  = set;
    peek_sg_addr = addr;
    peek_sg      = 1'b1;
    @(negedge core_clk);
    peek_sg = 1'b0;
    repeat (2) @(negedge core_clk);
    word = sg_rd[set];
  endtask

  task automatic wait_bist_done();
    int waited = 0;
    while (!bist_done && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!bist_done) begin
      $error("memory test did not finish");
      errors++;
    end
  endtask

  // TESTS
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic [31:0] word;
  logic [63:0] sign_word;

  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (10) @(negedge core_clk);

    // REGISTERS
    check_read(16'h0000, 32'h5644_0001);
    axi_write(16'h0100, 32'h003B_0321, OKAY);
    check_read(16'h0100, 32'h003B_0321);
    axi_write(16'h0104, 32'h0000_00A5, OKAY);
    check_read(16'h0104, 32'h0000_00A5);
    axi_write(16'h0108, 32'h0000_0000, SLVERR);
    axi_write(16'h0108, 32'h0000_0081, SLVERR);
    axi_write(16'h0108, 32'h0000_0080, OKAY);
    check_read(16'h0108, 32'h0000_0080);
    axi_write(16'h0104, 32'h0000_0011, SLVERR, 4'h7);
    check_read(16'h0104, 32'h0000_00A5);
    axi_write(16'h0118, 32'h0000_0004, OKAY);
    axi_write(16'h0000, 32'h0000_0000, SLVERR);
    axi_read(16'h0500, DECERR, word);
    axi_write(16'h0120, 32'h0, DECERR);
    axi_read(16'h2000, SLVERR, word);
    axi_read(16'h4000, SLVERR, word);
    if (word !== 32'd0) begin
      $error("refused read returned 0x%08h", word);
      errors++;
    end
    check_read(16'h0004, 32'h0000_0000);

    // CODEBOOK AND SIGN LOADS
    // First-stage codebook 2, index 0x47: bank 3, row {2, 0x11}.
    axi_write(16'h2000 | (2 << 10) | (16'h47 << 2), 32'hCAFE_0047, OKAY);
    peek_codebook(3, {2'd2, 6'h11}, word);
    if (word !== 32'hCAFE_0047) begin
      $error("codebook word 0x%08h, expected 0xcafe0047", word);
      errors++;
    end
    axi_write(16'h4000 | (1 << 10) | (7'd9 << 3), 32'h1111_2222, OKAY);
    axi_write(16'h4000 | (1 << 10) | (7'd9 << 3) | 4, 32'h3333_4444, OKAY);
    peek_sign(1'b1, 7'd9, sign_word);
    if (sign_word !== 64'h3333_4444_1111_2222) begin
      $error("sign word 0x%016h, expected 0x3333444411112222", sign_word);
      errors++;
    end

    // ARMING AND REFUSALS
    // Set 0 is two-stage with CB1 2 and CB2 3.
    axi_write(16'h010C, 32'h1, OKAY);
    check_read(16'h010C, 32'h1);
    check_read(16'h0004, 32'h0000_0001, 32'h0000_001F);
    if (sh_two_stage[0] !== 1'b1 || sh_cb1[1:0] !== 2'd2 || sh_cb2[1:0] !== 2'd3 || sh_scale[7:0] !== 8'hA5
        || sh_rowlen[7:0] !== 8'h80 || sh_exp[5:0] !== 6'h3B) begin
      $error("set 0 shadow does not match its descriptor");
      errors++;
    end
    axi_write(16'h010C, 32'h1, SLVERR);
    axi_write(16'h2000 | (2 << 10), 32'h0, SLVERR);
    axi_write(16'h3000 | (3 << 10), 32'h0, SLVERR);
    axi_write(16'h3000 | (2 << 10), 32'h0, OKAY);
    axi_write(16'h4000 | 4, 32'h0, SLVERR);
    axi_write(16'h4000, 32'h0, SLVERR);
    axi_write(16'h0100, 32'h0, OKAY);
    if (sh_two_stage[0] !== 1'b1) begin
      $error("descriptor write changed the armed copy");
      errors++;
    end

    // TENSOR EVENTS AND COUNTERS
    tensor_start_set = 1'b0;
    fork
      pulse(tensor_start);
      pulse(beat_in);
    join
    set_ptr = 1'b1;
    repeat (4) pulse(beat_in);
    repeat (3) pulse(out_stall);
    repeat (2) pulse(bank_wait);
    pulse(frame_err);
    check_read(16'h0004, 32'h0000_0114, 32'h0000_01FF);
    repeat (4) pulse(beat_out);
    tensor_done_set = 1'b0;
    fork
      pulse(tensor_done);
      pulse(beat_out);
    join
    axi_write(16'h0008, 32'h1, OKAY);
    check_read(16'h0204, 32'd5);
    check_read(16'h0208, 32'd5);
    check_read(16'h020C, 32'd3);
    check_read(16'h0210, 32'd2);
    axi_read(16'h0200, OKAY, word);
    if (word < 32'd100) begin
      $error("cycle count %0d is too small", word);
      errors++;
    end
    axi_write(16'h0008, 32'h6, OKAY);
    axi_write(16'h0008, 32'h1, OKAY);
    check_read(16'h0204, 32'd0);
    check_read(16'h0004, 32'h0000_0010, 32'h0000_01FF);
    axi_write(16'h0008, 32'h0, OKAY);
    axi_read(16'h0008, SLVERR, word);

    // MEMORY TEST FROM THE REGISTER
    axi_write(16'h011C, 32'h1, OKAY);
    axi_write(16'h000C, 32'h1, OKAY);
    axi_write(16'h3000, 32'h0, SLVERR);
    axi_write(16'h010C, 32'h1, SLVERR);
    wait_bist_done();
    check_read(16'h000C, 32'h0000_0006);
    check_read(16'h0004, 32'h0000_00D0, 32'h0000_01FF);
    if (!bist_pass) begin
      $error("bist_pass low after a clean test");
      errors++;
    end
    peek_codebook(3, {2'd2, 6'h11}, word);
    if (word !== 32'd0) begin
      $error("codebook word 0x%08h after the test, expected 0", word);
      errors++;
    end

    // MEMORY TEST FROM THE PIN WITH A PLANTED FAULT
    vqd_fault_pkg::plant_stuck("g_sign[1].u_ram", 77, 40, 1'b1);
    bist_run = 1'b1;
    repeat (10) @(negedge core_clk);
    if (bist_done) begin
      $error("bist_done still high after a start");
      errors++;
    end
    bist_run = 1'b0;
    wait_bist_done();
    check_read(16'h000C, 32'h0800_0002);
    if (bist_pass) begin
      $error("bist_pass high with a planted fault");
      errors++;
    end
    vqd_fault_pkg::clear_stuck();

    // CORE RESET DURING A LOAD
    load_wait = 1000;
    fork
      axi_write(16'h2010, 32'h1234_5678, SLVERR);
      begin
        repeat (40) @(negedge core_clk);
        core_rst_n = 1'b0;
        set_ptr    = 1'b0;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    load_wait = 3;
    repeat (10) @(negedge core_clk);
    check_read(16'h0004, 32'h0000_0000, 32'h0000_01FF);
    axi_write(16'h2010, 32'h1234_5678, OKAY);

    // CFG RESET DURING A LOAD
    load_wait = 1000;
    fork
      begin
        @(negedge cfg_clk);
        awvalid <= 1'b1;
        awaddr  <= 16'h2014;
        wvalid  <= 1'b1;
        wdata   <= 32'h5555_AAAA;
        wstrb   <= 4'hF;
        bready  <= 1'b1;
        repeat (2) @(negedge cfg_clk);
        awvalid <= 1'b0;
        wvalid  <= 1'b0;
      end
      begin
        repeat (40) @(negedge core_clk);
        if (!cl_valid) begin
          $error("load not pending before the cfg reset");
          errors++;
        end
        cfg_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        if (cl_valid) begin
          $error("cfg reset left the load pending");
          errors++;
        end
        if (bvalid) begin
          $error("cfg reset left a write response");
          errors++;
        end
        cfg_rst_n = 1'b1;
      end
    join
    load_wait = 3;
    bready <= 1'b0;
    repeat (10) @(negedge core_clk);
    check_read(16'h0108, 32'h0000_0000);
    axi_write(16'h2014, 32'h5555_AAAA, OKAY);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
