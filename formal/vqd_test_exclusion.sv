// Proof that the memory test and the control port's loads never hold the macros at once.
module vqd_test_exclusion (
  // CLOCK AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        cfg_phase,
  input  logic        scan_en,

  // CONTROL PORT
  input  logic        s_axil_awvalid,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_rready,

  // DATAPATH EVENTS
  // The datapath units are left out, so these and the load completions can
  // come in any cycle.
  input  logic        set_ptr,
  input  logic        tensor_start,
  input  logic        tensor_start_set,
  input  logic        frame_err,
  input  logic        beat_in,
  input  logic        tensor_done,
  input  logic        tensor_done_set,
  input  logic        beat_out,
  input  logic        out_stall,
  input  logic        bank_wait,
  input  logic        cl_done,
  input  logic        sl_done,

  // ROOT ENABLES OF THE OTHER UNITS
  input  logic [6:0]  datapath_root_en,  // intake, gather, decode, hadamard, signflip, bf16, outbuf

  // MEMORY WRAPPER FUNCTIONAL PORTS
  input  logic        bank_ce,
  input  logic        bank_we,
  input  logic [7:0]  bank_addr,
  input  logic [31:0] bank_wd,
  input  logic        sign_ce,
  input  logic        sign_we,
  input  logic [6:0]  sign_addr,
  input  logic [63:0] sign_wd,

  // TEST PINS
  input  logic        bist_run,
  input  logic [11:0] bist_err
);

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
  logic       ctrl_root_en;
  logic       bist_root_en;

  assign root_en = {bist_root_en, ctrl_root_en, datapath_root_en};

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

  // CONTROL
  logic        cl_valid;
  logic        sl_valid;
  logic        bist_start;
  logic        pipe_empty;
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
    .root_en          (ctrl_root_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (),
    .s_axil_rresp     (),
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
    .cl_stage         (),
    .cl_cb            (),
    .cl_index         (),
    .cl_data          (),
    .cl_done          (cl_done),
    .sl_valid         (sl_valid),
    .sl_set           (),
    .sl_addr          (),
    .sl_data          (),
    .sl_done          (sl_done),
    .armed            (),
    .sh_two_stage     (),
    .sh_cb1           (),
    .sh_cb2           (),
    .sh_scale         (),
    .sh_rowlen        (),
    .sh_exp           (),
    .bist_start       (bist_start),
    .pipe_empty       (pipe_empty),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail)
  );

  // MEMORY TEST
  logic       bist_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_bit;

  vqd_bist u_bist (
    .core_clk      (core_clk),
    .clk           (root_clk[8]),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .root_en       (bist_root_en),
    .bist_run      (bist_run),
    .start         (bist_start),
    .pipe_empty    (pipe_empty),
    .bist_hold     (),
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

  // MEMORY WRAPPERS
  // One codebook bank on the gather root clock and one sign memory on the
  // sign flip root clock stand for their groups. Their functional ports are
  // free, because the load writes are judged by cl_valid and sl_valid, which
  // the gather and sign flip units need for every load write. The intake
  // FIFO macros take no loads and are left out.
  vqd_codebook_ram u_bank (
    .clk       (root_clk[1]),
    .scan_en   (scan_en),
    .ce        (bank_ce),
    .we        (bank_we),
    .addr      (bank_addr),
    .wd        (bank_wd),
    .rd        (),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit),
    .bist_err  ()
  );

  vqd_sign_ram u_sign (
    .clk       (root_clk[4]),
    .scan_en   (scan_en),
    .ce        (sign_ce),
    .we        (sign_we),
    .addr      (sign_addr),
    .wd        (sign_wd),
    .rd        (),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit),
    .bist_err  ()
  );

  // INTERFACE RULES
  // The proof leaves cfg_phase and scan_en free, which also covers a cfg_clk
  // edge on every core_clk edge and clock gates forced open in any cycle.
  // The covers hold both to the interface rules (cfg_phase toggles, scan_en
  // is 0 in functional and BIST modes), so that each reached state is one
  // the accelerator can produce.
`ifdef INTERFACE_RULES
  logic cfg_phase_q = 1'b0;

  always_ff @(posedge core_clk) begin
    cfg_phase_q <= cfg_phase;
  end

  always_comb begin
    assume (cfg_phase != cfg_phase_q);
    assume (!scan_en);
  end
`endif

  // CORE RESET LENGTH
  // Only the first core reset is assumed to hold core_rst_n low for its
  // minimum length, 8 sampled edges. The hold's count starts at any value
  // and may not stretch a shorter first reset. Every later reset is free,
  // down to a single sampled edge, which the hold stretches to 8 cycles.
  // Releases 1.0 to 3.1 needed two sampled edges for every reset: with one,
  // the sign and codebook wrappers could keep the test select of a test cut
  // by the reset while their root gates stayed shut.
  logic [3:0] first_reset_edges = 4'd0;  // low samples of the first core reset, up to 8

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && (first_reset_edges != 4'd8)) begin
      first_reset_edges <= first_reset_edges + 4'd1;
    end
  end

  always_comb begin
    if ((first_reset_edges != 4'd0) && (first_reset_edges != 4'd8)) begin
      assume (!core_rst_n);
    end
  end

  // RESET SEEN
  // The registers start at any value. The properties hold from the second
  // cycle of the first core reset on, which has cleared every register they
  // read. A reset that the start values alone raise before core_rst_n is
  // first seen low does not count. Both resets stay free after that. A cfg
  // reset counts once it has met a cfg_clk edge.
  logic core_rst_q      = 1'b0;
  logic core_reset_seen = 1'b0;
  logic cfg_reset_seen  = 1'b0;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
    if (core_rst && core_rst_q && (first_reset_edges != 4'd0)) begin
      core_reset_seen <= 1'b1;
    end
    if (cfg_rst && (u_clkrst.phase_q || scan_en)) begin
      cfg_reset_seen <= 1'b1;
    end
  end

  // TEST STATES
  // Encodings of vqd_bist's state_t, in its order of declaration.
  localparam logic [2:0] TEST_IDLE    = 3'd0;
  localparam logic [2:0] TEST_DRAIN   = 3'd1;
  localparam logic [2:0] TEST_MARCH   = 3'd3;
  localparam logic [2:0] TEST_FLUSH   = 3'd4;
  localparam logic [2:0] TEST_RELEASE = 3'd5;

  logic test_past_drain;
  logic test_selects;        // a wrapper may still hold the test select
  logic test_owns_memories;
  logic load_pending;
  logic drain_judged;        // the drain ends at this edge unless a reset comes

  assign test_past_drain    = (u_bist.state != TEST_IDLE) & (u_bist.state != TEST_DRAIN);
  assign test_selects       = (u_bist.state == TEST_MARCH) | (u_bist.state == TEST_FLUSH)
                            | (u_bist.state == TEST_RELEASE) & (u_bist.wait_count <= 4'd1);
  assign test_owns_memories = test_past_drain | bist_sel | bist_ce | u_bank.test_sel | u_sign.test_sel;
  assign load_pending       = u_ctrl.loading | cl_valid | sl_valid;
  assign drain_judged       = (u_bist.state == TEST_DRAIN) & (u_bist.wait_count == 4'd7) & pipe_empty;

  // PROPERTIES
  // The test owns the macros from its clock wake-up on and while its select
  // reaches a wrapper. A load is pending from its acceptance until its
  // completion is seen, and the gather and sign flip units write a macro for
  // a load only in a cycle with cl_valid or sl_valid high.
  always_comb begin
    if (core_reset_seen) begin
      drain_ends_without_load: assert (!(drain_judged & u_ctrl.loading));
      no_load_while_test_owns: assert (!(test_owns_memories & load_pending));
    end
  end

  // HELPER INVARIANTS
  always_comb begin
    if (core_reset_seen) begin
      helper_load_valid:    assert (u_ctrl.loading == (cl_valid | sl_valid));
      helper_one_load:      assert (!(cl_valid & sl_valid));
      helper_sel_state:     assert (!(bist_sel & !test_past_drain));
      helper_ce_state:      assert (!(bist_ce & !test_past_drain));
      helper_wrapper_state: assert (!((u_bank.test_sel | u_sign.test_sel) & !test_selects & !core_rst));
      helper_clock_on:      assert (!(test_selects & !bist_clock_on));
      helper_busy_state:    assert (!((u_bist.state != TEST_IDLE) & !bist_busy & !core_rst));
      helper_drain_load:    assert (!((u_bist.state == TEST_DRAIN) & (u_bist.wait_count != 4'd0) & u_ctrl.loading & pipe_empty));
    end
  end

  // COVERS
  // Each starts after both resets, so none rests on a start value.
  localparam logic [2:0] OP_CODEBOOK = 3'd4;

  logic clean_start;
  logic load_in_drain = 1'b0;

  assign clean_start = core_reset_seen & cfg_reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      load_in_drain <= 1'b0;
    end else if (clean_start && (u_bist.state == TEST_DRAIN) && u_ctrl.loading) begin
      load_in_drain <= 1'b1;
    end
  end

  // SHORT CORE RESET IN A MARCH TEST
  // One low edge of core_rst_n while both wrappers hold the test select and
  // no other reset is under way, then high until the cover's load.
  logic       core_rst_n_q = 1'b1;
  logic       core_quiet;
  logic [1:0] short_reset  = 2'd0;  // 1 after the low edge, 2 while high again

  assign core_quiet = !core_rst && !core_rst_early && (&u_clkrst.u_core_rst_sync.stage) && core_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    if (short_reset == 2'd0) begin
      if (clean_start && core_quiet && !core_rst_n && u_bank.test_sel && u_sign.test_sel) begin
        short_reset <= 2'd1;
      end
    end else begin
      short_reset <= core_rst_n ? 2'd2 : 2'd0;
    end
  end

  always_comb begin
    if (clean_start) begin
      cover_codebook_load:     cover (u_ctrl.loading & cl_valid);
      cover_sign_load:         cover (u_ctrl.loading & sl_valid);
      cover_drain_judged:      cover (drain_judged);
      cover_test_owns:         cover (u_bank.test_sel & u_sign.test_sel & u_bank.test_ce);
      cover_load_before_test:  cover (load_in_drain & u_bank.test_sel);
      cover_load_refused:      cover (u_ctrl.take & (u_ctrl.req_op == OP_CODEBOOK) & test_past_drain);
      cover_short_reset_load:  cover ((short_reset == 2'd2) & !core_rst & u_ctrl.loading & cl_valid);
    end
  end

endmodule
