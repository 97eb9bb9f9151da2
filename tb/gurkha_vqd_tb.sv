module gurkha_vqd_tb;


  // REGISTER MAP
  localparam logic [15:0] ID_ADDR      = 16'h0000;
  localparam logic [15:0] STATUS_ADDR  = 16'h0004;
  localparam logic [15:0] CONTROL_ADDR = 16'h0008;
  localparam logic [15:0] BIST_ADDR    = 16'h000C;
  localparam logic [15:0] CYCLES_ADDR  = 16'h0200;
  localparam logic [15:0] IN_ADDR      = 16'h0204;
  localparam logic [15:0] OUT_ADDR     = 16'h0208;
  localparam logic [15:0] STALL_ADDR   = 16'h020C;
  localparam logic [15:0] WAIT_ADDR    = 16'h0210;
  localparam logic [31:0] ID_VALUE     = 32'h5644_0001;

  localparam int MODE   = 0;
  localparam int SCALE  = 4;
  localparam int ROWLEN = 8;
  localparam int ARM    = 12;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] SNAPSHOT       = 32'h1;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h2;
  localparam logic [31:0] CLEAR_ERR      = 32'h4;

  localparam int    LOAD_BOUND  = 20;         // core cycles a load may wait in the core
  localparam int    IDLE_CYCLES = 2000;       // steady window of each idle run
  localparam int    DEPTH       = 4096;
  localparam string CASES       = "tests/cases/";

  // CLOCK, PHASE AND CYCLE COUNT
  real    period_ns = 1.0;
  logic   core_clk  = 1'b0;
  logic   cfg_phase = 1'b0;
  longint cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // cfg_phase is high in every cycle that begins with a cfg_clk edge.
  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
    cycle     <= cycle + 1;
  end

  // PORTS
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         out_valid;
  logic         out_ready;
  logic [511:0] out_data;
  logic         out_last;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;
  logic         bist_run   = 1'b0;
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
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass)
  );

  vqd_axil_master control (
    .core_clk  (core_clk),
    .cfg_phase (cfg_phase),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  vqd_stream_driver #(.DEPTH(DEPTH)) source (
    .core_clk      (core_clk),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast)
  );

  vqd_out_checker #(.DEPTH(DEPTH)) sink (
    .core_clk  (core_clk),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  // FAILURES
  longint limit    = 200000;    // watchdog, in core cycles
  string inject    = "";        // names one expectation to get wrong on purpose
  string test_name = "";
  int    failures  = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
  endtask

  task automatic check(input bit good, input string message);
    if (!good) begin
      fail(message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // 1 when +inject names this check, so that its expectation is made wrong
  function automatic int wrong(input string name);
    return inject == name ? 1 : 0;
  endfunction

  // RESET WINDOWS
  // Counted in edges of each port's clock: outputs are cleared at edge 3
  // after the reset is seen low, so they are low from edge 4 on, and stay
  // low through edge 4 after it is seen high.
  int core_low  = 0;
  int core_high = 0;
  bit core_seq  = 1'b0;
  int cfg_low   = 0;
  int cfg_high  = 0;
  bit cfg_seq   = 1'b0;
  bit core_quiet = 1'b0;
  bit cfg_quiet  = 1'b0;

  always @(negedge core_clk) begin
    #(period_ns / 8.0);
    if (core_rst_n !== 1'b1) begin
      if (!core_seq || core_high > 0) begin
        core_low = 0;
      end
      core_low++;
      core_high = 0;
      core_seq  = 1'b1;
    end else if (core_seq) begin
      core_high++;
    end
    core_quiet  = core_seq && (core_rst_n !== 1'b1 ? core_low >= 4 : core_high <= 4);
    sink.exempt = core_seq;
    if (core_seq && core_rst_n === 1'b1 && core_high >= 4) begin
      core_seq = 1'b0;
    end
    if (cfg_phase == 1'b0) begin
      if (cfg_rst_n !== 1'b1) begin
        if (!cfg_seq || cfg_high > 0) begin
          cfg_low = 0;
        end
        cfg_low++;
        cfg_high = 0;
        cfg_seq  = 1'b1;
      end else if (cfg_seq) begin
        cfg_high++;
      end
      cfg_quiet = cfg_seq && (cfg_rst_n !== 1'b1 ? cfg_low >= 4 : cfg_high <= 4);
      if (cfg_seq && cfg_rst_n === 1'b1 && cfg_high >= 4) begin
        cfg_seq = 1'b0;
      end
    end else begin
      cfg_quiet = 1'b0;
    end
  end

  string where;

  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    if (core_quiet) begin
      where = core_high > 0 ? $sformatf("edge %0d after core_rst_n rose", core_high)
                            : $sformatf("edge %0d of core reset", core_low);
      check(s_axis_tready === 1'b0, {"s_axis_tready not low at ", where});
      check(out_valid === 1'b0, {"out_valid not low at ", where});
      check(out_last === 1'b0, {"out_last not low at ", where});
      check(bist_done === 1'b0, {"bist_done not low at ", where});
      check(bist_pass === 1'b0, {"bist_pass not low at ", where});
    end
    if (cfg_quiet) begin
      where = cfg_high > 0 ? $sformatf("cfg_clk edge %0d after cfg_rst_n rose", cfg_high)
                           : $sformatf("cfg_clk edge %0d of cfg reset", cfg_low);
      check(s_axil_awready === 1'b0, {"s_axil_awready not low at ", where});
      check(s_axil_wready === 1'b0, {"s_axil_wready not low at ", where});
      check(s_axil_arready === 1'b0, {"s_axil_arready not low at ", where});
      check(s_axil_bvalid === 1'b0, {"s_axil_bvalid not low at ", where});
      check(s_axil_rvalid === 1'b0, {"s_axil_rvalid not low at ", where});

      // The note gives no value for the response fields while no response is
      // offered. We take them as 0 once a cfg reset has ended, until the
      // first response.
      check(cfg_high == 0 || (s_axil_bresp === 2'd0 && s_axil_rresp === 2'd0 && s_axil_rdata === 32'd0)
            ^ wrong("response_reset"),
            $sformatf("response fields not 0 at %s: bresp %0d, rresp %0d, rdata 0x%08h", where, s_axil_bresp,
                      s_axil_rresp, s_axil_rdata));
    end
  end

  // CODEBOOKS, SIGN WORDS AND CASES
  logic [31:0] codebook_words [2048];   // {stage, codebook, index}
  logic [63:0] sign_words [256];        // {set, block}
  logic [31:0] case_words [64];
  bit          codebook_loaded [2][4];
  int          signs_loaded [2];

  int    case_tensors;
  int    case_in;
  int    case_out;
  int    case_frame_errors;
  bit    case_zeroed;
  int    tensor_set [8];
  int    tensor_mode [8];
  int    tensor_scale [8];
  int    tensor_rowlen [8];
  int    tensor_in [8];
  int    tensor_out [8];
  string case_name;

  initial begin
    $readmemh({CASES, "codebooks.hex"}, codebook_words);
    $readmemh({CASES, "signs.hex"}, sign_words);
    forget_memories();
  end

  task automatic forget_memories();
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        codebook_loaded[s][c] = 1'b0;
      end
      signs_loaded[s] = 0;
    end
  endtask

  task automatic read_case(input string name);
    $readmemh({CASES, name, ".desc.hex"}, case_words);
    case_name         = name;
    case_tensors      = case_words[0];
    case_in           = case_words[1];
    case_out          = case_words[2];
    case_frame_errors = case_words[3];
    case_zeroed       = case_words[4][0];
    for (int t = 0; t < case_tensors; t++) begin
      tensor_set[t]    = case_words[5 + 8*t];
      tensor_mode[t]   = case_words[6 + 8*t];
      tensor_scale[t]  = case_words[7 + 8*t];
      tensor_rowlen[t] = case_words[8 + 8*t];
      tensor_in[t]     = case_words[10 + 8*t];
      tensor_out[t]    = case_words[12 + 8*t];
    end
  endtask

  task automatic open_case(input string name);
    read_case(name);
    source.load({CASES, name, ".in.hex"});
    sink.load({CASES, name, ".out.hex"}, name);
    if (inject == "data") begin
      sink.expected[case_out / 2][7] = ~sink.expected[case_out / 2][7];
    end
    if (inject == "last") begin
      sink.expected[case_out - 1][512] = 1'b0;
    end
  endtask

  function automatic logic [15:0] desc_addr(input int set, input int offset);
    return 16'h0100 + 16'(16 * set + offset);
  endfunction

  function automatic logic [15:0] codebook_addr(input int stage, input int codebook, input int index);
    return 16'h2000 | 16'(stage << 12) | 16'(codebook << 10) | 16'(index << 2);
  endfunction

  function automatic logic [15:0] sign_addr(input int set, input int block, input int half);
    return 16'h4000 | 16'(set << 10) | 16'(block << 3) | 16'(half << 2);
  endfunction

  function automatic logic [31:0] codebook_word(input int stage, input int codebook, input int index);
    return codebook_words[1024*stage + 256*codebook + index];
  endfunction

  // CONTROL ACCESSES

  task automatic read_status_masked(input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] data;
    control.read_value(STATUS_ADDR, data);
    check((data & mask) === want, $sformatf("%s: STATUS 0x%03h, expected 0x%03h under mask 0x%03h",
                                            what, data, want, mask));
  endtask

  // Counter wrap at 2^32 is not reached by any run and stays unchecked.
  task automatic check_counts(input int beats_in, input int beats_out, input int stalls, input string what);
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, {"SNAPSHOT ", what});
    control.read_check(IN_ADDR, beats_in + wrong("counts"), OKAY, {"CNT_BEATS_IN ", what});
    control.read_check(OUT_ADDR, beats_out + wrong("counts"), OKAY, {"CNT_BEATS_OUT ", what});
    control.read_check(STALL_ADDR, stalls + wrong("counts"), OKAY, {"CNT_OUT_STALL ", what});
  endtask

  // LOADS
  task automatic load_codebook(input int stage, input int codebook);
    for (int x = 0; x < 256; x++) begin
      control.write_check(codebook_addr(stage, codebook, x), codebook_word(stage, codebook, x), OKAY, "codebook load");
    end
    codebook_loaded[stage][codebook] = 1'b1;
  endtask

  task automatic load_entry(input int stage, input int codebook, input int index, input bit garbage,
                            input logic [1:0] want, input string what);
    logic [31:0] word;
    word = codebook_word(stage, codebook, index);
    control.write_check(codebook_addr(stage, codebook, index), garbage ? ~word : word, want, what);
  endtask

  task automatic load_sign(input int set, input int block, input bit garbage, input logic [1:0] want,
                           input string what);
    logic [63:0] word;
    word = sign_words[128*set + block];
    control.write_check(sign_addr(set, block, 0), garbage ? ~word[31:0] : word[31:0], want, {what, ", low half"});
    control.write_check(sign_addr(set, block, 1), garbage ? ~word[63:32] : word[63:32], want, what);
  endtask

  task automatic load_signs(input int set, input int words);
    for (int b = signs_loaded[set]; b < words; b++) begin
      load_sign(set, b, 1'b0, OKAY, "sign load");
    end
    if (words > signs_loaded[set]) begin
      signs_loaded[set] = words;
    end
  endtask

  // Loads what a case reads, with both sets free.
  task automatic prepare_now(input string name);
    int blocks;
    read_case(name);
    if (case_zeroed) begin
      return;
    end
    for (int t = 0; t < case_tensors; t++) begin
      if (!codebook_loaded[0][(tensor_mode[t] >> 4) & 3]) begin
        load_codebook(0, (tensor_mode[t] >> 4) & 3);
      end
      if (tensor_mode[t][0] && !codebook_loaded[1][(tensor_mode[t] >> 8) & 3]) begin
        load_codebook(1, (tensor_mode[t] >> 8) & 3);
      end
      blocks = tensor_mode[t][0] ? tensor_in[t] / 2 : tensor_in[t];
      load_signs(tensor_set[t], blocks > 128 ? 128 : blocks);
    end
  endtask

  // SETS
  task automatic write_desc(input int t);
    control.write_check(desc_addr(tensor_set[t], MODE), tensor_mode[t], OKAY, "DESC_MODE");
    control.write_check(desc_addr(tensor_set[t], SCALE), tensor_scale[t], OKAY, "DESC_SCALE");
    control.write_check(desc_addr(tensor_set[t], ROWLEN), tensor_rowlen[t], OKAY, "DESC_ROWLEN");
  endtask

  task automatic arm_tensor(input int t);
    write_desc(t);
    control.write_check(desc_addr(tensor_set[t], ARM), 32'h1, OKAY, "DESC_ARM");
  endtask

  task automatic wait_free(input int set);
    logic [31:0] data;
    longint      start;
    start = cycle;
    control.read_value(desc_addr(set, ARM), data);
    while (data[1:0] != 2'b00) begin
      if (cycle - start > 60000) begin
        fail($sformatf("set %0d never turned free", set));
        return;
      end
      cycles(8);
      control.read_value(desc_addr(set, ARM), data);
    end
  endtask

  // Streams the case loaded by open_case and arms each tensor once its
  // set is free; the first is armed before the first beat is offered.
  task automatic stream_now();
    sink.expect_beats(0, case_out);
    wait_free(tensor_set[0]);
    arm_tensor(0);
    source.start(0, case_in);
    for (int t = 1; t < case_tensors; t++) begin
      wait_free(tensor_set[t]);
      arm_tensor(t);
    end
  endtask

  task automatic wait_done(input string what);
    longint start;
    start = cycle;
    while (!(sink.done() && source.done())) begin
      if (cycle - start > 80000) begin
        fail($sformatf("%s: %0d of %0d beats in, %0d of %0d out", what, source.accepted, case_in,
                       sink.taken, case_out));
        return;
      end
      @(negedge core_clk);
    end
    cycles(20);
  endtask

  // JOBS
  // Loading and streaming run in their own process, so that each call site
  // stays small.
  localparam int PREPARE = 0;
  localparam int RUN     = 1;
  localparam int STREAM  = 2;

  int    job_kind;
  string job_case;
  bit    job_request  = 1'b0;
  bit    job_finished = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (job_request) begin
        case (job_kind)
          PREPARE: prepare_now(job_case);
          RUN: begin
            open_case(job_case);
            stream_now();
            wait_done(job_case);
          end
          default: stream_now();
        endcase
        job_request  = 1'b0;
        job_finished = 1'b1;
      end
    end
  end

  task automatic job(input int kind, input string name);
    job_kind     = kind;
    job_case     = name;
    job_finished = 1'b0;
    job_request  = 1'b1;
    while (!job_finished) begin
      @(negedge core_clk);
    end
  endtask

  task automatic prepare(input string name);
    job(PREPARE, name);
  endtask

  task automatic run_case(input string name);
    job(RUN, name);
  endtask

  task automatic stream_case();
    job(STREAM, "");
  endtask

  // Makes the next access raise its request at the coming falling edge.
  task automatic next_access_now();
    control.parity = ~cfg_phase;
  endtask

  // RESETS
  task automatic start_up();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    control.abort = 1'b1;
    cycles(20);
    cfg_rst_n = 1'b1;
    control.abort = 1'b0;
    control.forget();
    cycles(2);
    core_rst_n = 1'b1;
    cycles(8);
  endtask

  // Core reset; the checker still takes beats that leave at edges 1 to 3,
  // and none from edge 4 on.
  task automatic core_reset(input int length);
    core_rst_n = 1'b0;
    cycles(3);
    sink.silence();
    cycles(length - 3);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int length);
    cfg_rst_n = 1'b0;
    control.abort = 1'b1;
    cycles(length);
    cfg_rst_n = 1'b1;
    control.forget();
    control.abort = 1'b0;
  endtask

  // FIGURES
  function automatic real rate(input int from, input int to);
    return 32.0 * (to - from) / real'(sink.take_cycle[to] - sink.take_cycle[from]);
  endfunction

  task automatic print_window(input int from, input int to);
    $display("FIGURE window_start_ns %0.1f", sink.take_cycle[from] * period_ns);
    $display("FIGURE window_end_ns %0.1f", sink.take_cycle[to] * period_ns);
  endtask

  // ===================================================================
  // TESTS
  // ===================================================================

  // STREAM: conflict-free rate, latency, counters, single-stage latency
  task automatic test_stream();
    logic [31:0] data;
    int          latency;
    int          worst;
    prepare("conflict_free");
    prepare("single_rate");
    control.write_check(CONTROL_ADDR, CLEAR_COUNTERS, OKAY, "CLEAR_COUNTERS");

    run_case("conflict_free");
    latency = int'(sink.valid_cycle[0] - source.accept_cycle[0]);
    worst = 0;
    for (int b = 0; b < case_out; b += 2) begin
      if (sink.valid_cycle[b] - source.accept_cycle[b] > worst) begin
        worst = int'(sink.valid_cycle[b] - source.accept_cycle[b]);
      end
    end
    $display("FIGURE conflict_free_wpc %0.2f", rate(64, case_out - 64));
    $display("FIGURE latency_cycles %0d", latency);
    $display("two-stage block latency at full rate: first %0d, largest %0d cycles", latency, worst);

    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT");
    control.read_check(IN_ADDR, case_in, OKAY, "CNT_BEATS_IN");
    control.read_check(OUT_ADDR, case_out, OKAY, "CNT_BEATS_OUT");
    control.read_check(STALL_ADDR, 0, OKAY, "CNT_OUT_STALL");
    control.read_check(WAIT_ADDR, 0, OKAY, "CNT_BANK_WAIT in a conflict-free stream");

    source.mode     = source.INTERVAL;
    source.interval = 2;
    run_case("single_rate");
    latency = int'(sink.valid_cycle[0] - source.accept_cycle[0]);
    worst = 0;
    for (int b = 0; b < case_in; b++) begin
      if (sink.valid_cycle[2*b] - source.accept_cycle[b] > worst) begin
        worst = int'(sink.valid_cycle[2*b] - source.accept_cycle[b]);
      end
    end
    $display("single-stage latency at one beat every two cycles: first block %0d, largest %0d cycles",
             latency, worst);
    check(worst <= 20, $sformatf("single-stage latency %0d cycles over 20", worst));
  endtask

  // WORKLOAD: uniformly random two-stage codes at full offer
  task automatic test_workload();
    logic [31:0] data;
    int from;
    int to;
    prepare("workload");
    run_case("workload");
    from = 256;
    to   = case_out - 256;
    $display("FIGURE sustained_wpc %0.2f", rate(from, to));
    print_window(from, to);

    // counters past 2,048 beats
    check_counts(case_in, case_out, 0, "after the workload");
    control.read_value(WAIT_ADDR, data);
    check((data > 0 && data < cycle) ^ wrong("counts"),
          $sformatf("CNT_BANK_WAIT %0d after a random workload of %0d cycles", data, cycle));
  endtask

  // PARTIAL: single-stage, one beat every four cycles
  task automatic test_partial();
    int from;
    int to;
    prepare("partial");
    source.mode     = source.INTERVAL;
    source.interval = 4;
    run_case("partial");
    from = 128;
    to   = case_out - 128;
    $display("FIGURE partial_wpc %0.2f", rate(from, to));
    print_window(from, to);
    check(rate(from, to) > 15.9 && rate(from, to) < 16.1, "partial load not at 16 weights a cycle");
  endtask

  // IDLE: both sets armed, codebooks loaded, nothing offered
  task automatic test_idle();
    longint start;
    prepare("idle_check");
    open_case("idle_check");
    arm_tensor(0);
    arm_tensor(1);
    read_status_masked(32'h1FF, 32'h003, "both sets armed");
    cycles(16);
    start = cycle;
    cycles(IDLE_CYCLES);
    $display("FIGURE window_start_ns %0.1f", start * period_ns);
    $display("FIGURE window_end_ns %0.1f", cycle * period_ns);
    read_status_masked(32'h1FF, 32'h003, "both sets still armed");

    // a stall of more than 2,048 cycles on the first output beat
    sink.ready_mode = sink.HELD_LOW;
    sink.expect_beats(0, case_out);
    source.start(0, case_in);
    cycles(2100 + $urandom_range(50));
    sink.ready_mode = sink.ALWAYS_READY;
    wait_done("idle_check");
    read_status_masked(32'h1FF, 32'h000, "both sets free");
    $display("idle: %0d stall cycles", sink.stalls);
    check_counts(case_in, case_out, sink.stalls, "after a long stall");
  endtask

  // Waits until intake has refused an offered beat for 32 cycles in a row.
  task automatic wait_intake_full(input string what);
    longint start;
    int     low_run;
    start   = cycle;
    low_run = 0;
    while (low_run < 32) begin
      @(negedge core_clk);
      low_run = (s_axis_tvalid && !s_axis_tready) ? low_run + 1 : 0;
      if (cycle - start > 3000) begin
        fail({what, ": intake never filled behind the held output"});
        return;
      end
    end
  endtask

  // IDLE_FULL: both sets in use, the output held low, intake full and the
  // next beat waiting at the port
  task automatic test_idle_full();
    longint start;
    int     accepted;
    prepare("idle_full");
    open_case("idle_full");
    sink.ready_mode = sink.HELD_LOW;
    sink.expect_beats(0, case_out);
    arm_tensor(0);
    arm_tensor(1);
    source.start(0, case_in);
    wait_intake_full("idle_full");
    check(source.accepted < tensor_in[0], "the first tensor went in whole before intake filled");
    cycles(16);
    start    = cycle;
    accepted = source.accepted;
    cycles(IDLE_CYCLES);
    $display("FIGURE window_start_ns %0.1f", start * period_ns);
    $display("FIGURE window_end_ns %0.1f", cycle * period_ns);
    check((source.accepted == accepted && sink.taken == 0 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0
           && out_valid === 1'b1) ^ wrong("stall"),
          $sformatf("the stall did not hold through the window: %0d beats in, %0d out", source.accepted - accepted,
                    sink.taken));
    read_status_masked(32'h01F, 32'h006, "set 0 active and set 1 armed in the stall");
    $display("idle_full: %0d beats in when intake filled", accepted);

    sink.ready_mode = sink.ALWAYS_READY;
    wait_done("idle_full");
    read_status_masked(32'h1FF, 32'h000, "both sets free");
    $display("idle_full: %0d stall cycles", sink.stalls);
    check_counts(case_in, case_out, sink.stalls, "after the held output");
  endtask

  // BACKPRESSURE: random gaps in, random ready out, long stalls between
  task automatic test_backpressure();
    bit finished;
    prepare("backpressure");
    open_case("backpressure");
    source.mode        = source.RANDOM_GAPS;
    source.gap_percent = 30;
    sink.ready_mode    = sink.RANDOM_READY;
    sink.ready_percent = 60;
    finished = 1'b0;
    fork
      begin
        stream_case();
        wait_done("backpressure");
        finished = 1'b1;
      end
      begin
        while (!finished) begin
          cycles(150 + $urandom_range(200));
          sink.ready_mode = sink.HELD_LOW;
          cycles(20 + $urandom_range(80));
          sink.ready_mode = sink.RANDOM_READY;
          source.gap_percent = $urandom_range(60);
        end
      end
    join
    $display("backpressure: %0d stall cycles", sink.stalls);
    check_counts(case_in, case_out, sink.stalls, "after back-pressure");
  endtask

  // SWITCH: tensor switches under long back-pressure, loads and arming
  // against busy and free sets
  task automatic test_switch();
    logic [31:0] data;
    longint      start;
    int          low_run;
    logic [31:0] counts [2][3];   // CNT_CYCLES, CNT_OUT_STALL, CNT_BANK_WAIT
    prepare("switch");
    load_entry(0, 2, 37, 1'b1, OKAY, "poison before the switch");
    load_sign(1, 0, 1'b1, OKAY, "poison before the switch");

    open_case("switch");
    sink.expect_beats(0, case_out);
    sink.ready_mode = sink.HELD_LOW;
    arm_tensor(0);
    source.start(0, case_in);
    while (source.accepted < 20) begin
      @(negedge core_clk);
    end

    // set 1 is free: its loads are taken
    load_entry(0, 2, 37, 1'b0, OKAY, "codebook load into the free set");
    load_sign(1, 0, 1'b0, OKAY, "sign load into the free set");

    // set 0 is active: loads, arming refused; descriptor writes reach cfg only
    load_entry(0, 0, 200, 1'b1, SLVERR, "codebook load into the busy set, first stage");
    load_entry(1, 1, 201, 1'b1, SLVERR, "codebook load into the busy set, residual");
    load_sign(0, 1, 1'b1, SLVERR, "sign load into the busy set");
    control.write_check(desc_addr(0, ARM), 1, SLVERR, "DESC_ARM of the active set");
    control.write_check(desc_addr(0, SCALE), 32'h3C, OKAY, "DESC_SCALE of the active set");
    control.read_check(desc_addr(0, SCALE), 32'h3C, OKAY, "DESC_SCALE of the active set");
    read_status_masked(32'h00F, 32'h004, "set 0 active, set 1 free");

    // the refused low half above is not held: a high half alone into the
    // free set joins the low half of its last taken load
    control.write_check(sign_addr(1, 0, 1), sign_words[128][63:32], OKAY, "sign high half alone into the free set");

    // arm set 1; from now on it is in use
    arm_tensor(1);
    control.write_check(desc_addr(1, ARM), 1, SLVERR, "DESC_ARM of the armed set");
    load_entry(0, 2, 38, 1'b1, SLVERR, "codebook load into the armed set");
    load_sign(1, 2, 1'b1, SLVERR, "sign load into the armed set");

    // wait for the FIFO to fill behind the stalled output
    start   = cycle;
    low_run = 0;
    while (low_run < 32) begin
      @(negedge core_clk);
      low_run = (s_axis_tvalid && !s_axis_tready) ? low_run + 1 : 0;
      if (cycle - start > 3000) begin
        fail("intake never filled behind the stalled output");
        break;
      end
    end
    check(source.accepted > tensor_in[0], "the switch did not happen under back-pressure");
    $display("switch: %0d beats accepted when intake filled", source.accepted);
    read_status_masked(32'h01F, 32'h01C, "both sets active, pointer at set 1");

    // with the output held and beats waiting in a full intake, the stall and
    // bank-wait counts grow by exactly one a cycle between two snapshots
    for (int k = 0; k < 2; k++) begin
      control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT in a held stall");
      control.read_value(CYCLES_ADDR, counts[k][0]);
      control.read_value(STALL_ADDR, counts[k][1]);
      control.read_value(WAIT_ADDR, counts[k][2]);
      if (k == 0) begin
        cycles(37);
      end
    end
    check((counts[1][0] - counts[0][0] > 37 && s_axis_tready === 1'b0 && sink.taken == 0) ^ wrong("counts"),
          "the stall did not last through both snapshots");
    check(counts[1][1] - counts[0][1] == counts[1][0] - counts[0][0] + wrong("counts"),
          $sformatf("CNT_OUT_STALL moved %0d in %0d cycles of a held stall", counts[1][1] - counts[0][1],
                    counts[1][0] - counts[0][0]));
    check(counts[1][2] - counts[0][2] == counts[1][0] - counts[0][0] + wrong("counts"),
          $sformatf("CNT_BANK_WAIT moved %0d in %0d cycles with beats waiting behind a full window",
                    counts[1][2] - counts[0][2], counts[1][0] - counts[0][0]));
    cycles(100);

    sink.ready_mode    = sink.RANDOM_READY;
    sink.ready_percent = 80;
    for (int t = 2; t < case_tensors; t++) begin
      wait_free(tensor_set[t]);
      arm_tensor(t);
    end
    wait_done("switch");
    read_status_masked(32'h1FF, 32'h000, "both sets free after the switches");
    $display("switch: %0d stall cycles", sink.stalls);
    check_counts(case_in, case_out, sink.stalls, "after the switches");
  endtask

  // CONTROL: registers, errors, counters, frame error, loads beside streams
  int poison_stage [14] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
  int poison_index [14] = '{1, 2, 3, 4, 0, 12, 16, 5, 6, 7, 8, 0, 20, 24};

  task automatic check_registers(input bit first_pass);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    longint      write_taken;
    longint      read_taken;
    logic [15:0] undecoded [12] = '{16'h0010, 16'h00FC, 16'h0120, 16'h012C, 16'h0130, 16'h0214,
                                    16'h0300, 16'h1000, 16'h1FFC, 16'h4800, 16'h8000, 16'hFFFC};
    logic [15:0] windows [4] = '{16'h2000, 16'h3FFC, 16'h4000, 16'h47FC};
    logic [15:0] read_only [7] = '{ID_ADDR, STATUS_ADDR, CYCLES_ADDR, IN_ADDR, OUT_ADDR, STALL_ADDR, WAIT_ADDR};

    if (first_pass) begin
      control.read_check(STATUS_ADDR, 0, OKAY, "STATUS after reset");
      control.read_check(BIST_ADDR, 0, OKAY, "BIST after reset");
      for (int s = 0; s < 2; s++) begin
        control.read_check(desc_addr(s, MODE), 0, OKAY, "DESC_MODE after reset");
        control.read_check(desc_addr(s, SCALE), 0, OKAY, "DESC_SCALE after reset");
        control.read_check(desc_addr(s, ROWLEN), 0, OKAY, "DESC_ROWLEN after reset");
        control.read_check(desc_addr(s, ARM), 0, OKAY, "DESC_ARM after reset");
      end
      for (int a = 0; a < 5; a++) begin
        control.read_check(CYCLES_ADDR + 16'(4 * a), 0, OKAY, "counter after reset");
      end
      for (int s = 0; s < 2; s++) begin
        control.write_check(desc_addr(s, ARM), 1, SLVERR, "DESC_ARM with ROWLEN 0");
        control.read_check(desc_addr(s, ARM), 0, OKAY, "set free after a refused arm");
      end
    end
    control.read_check(ID_ADDR, ID_VALUE, OKAY, "ID");
    control.read_check(ID_ADDR | 16'h3, ID_VALUE, OKAY, "ID with address bits 1:0 set");

    // descriptor fields
    for (int s = 0; s < 2; s++) begin
      control.write_check(desc_addr(s, MODE), 32'hFFFF_FFFF, OKAY, "DESC_MODE all ones");
      control.read_check(desc_addr(s, MODE), 32'h003F_0331, OKAY, "DESC_MODE all ones");
      control.write_check(desc_addr(s, MODE), 32'h0025_0120 | s, OKAY, "DESC_MODE pattern");
      control.read_check(desc_addr(s, MODE), 32'h0025_0120 | s, OKAY, "DESC_MODE pattern");
      control.write_check(desc_addr(s, SCALE), 32'hFFFF_FFFF, OKAY, "DESC_SCALE all ones");
      control.read_check(desc_addr(s, SCALE), 32'hFF, OKAY, "DESC_SCALE all ones");
      control.write_check(desc_addr(s, SCALE) | 16'h2, 32'hA5 + s, OKAY, "DESC_SCALE with address bit 1 set");
      control.read_check(desc_addr(s, SCALE), 32'hA5 + s, OKAY, "DESC_SCALE pattern");
      control.write_check(desc_addr(s, ROWLEN), 128, OKAY, "DESC_ROWLEN 128");
      control.read_check(desc_addr(s, ROWLEN), 128, OKAY, "DESC_ROWLEN 128");
      control.write_check(desc_addr(s, ROWLEN), 1, OKAY, "DESC_ROWLEN 1");
      control.write_check(desc_addr(s, ROWLEN), 0, SLVERR, "DESC_ROWLEN 0");
      control.write_check(desc_addr(s, ROWLEN), 129, SLVERR, "DESC_ROWLEN 129");
      control.write_check(desc_addr(s, ROWLEN), 255, SLVERR, "DESC_ROWLEN 255");
      control.read_check(desc_addr(s, ROWLEN), 1, OKAY, "DESC_ROWLEN after refused writes");
      control.write_strobe_check(desc_addr(s, SCALE), 32'h11, 4'h1, SLVERR, "partial strobe");
      control.write_strobe_check(desc_addr(s, SCALE), 32'h11, 4'h7, SLVERR, "partial strobe");
      control.write_strobe_check(desc_addr(s, SCALE), 32'h11, 4'h0, SLVERR, "empty strobe");
      control.read_check(desc_addr(s, SCALE), 32'hA5 + s, OKAY, "DESC_SCALE after refused writes");
      control.write_check(desc_addr(s, ARM), 0, OKAY, "DESC_ARM with bit 0 clear");
      control.read_check(desc_addr(s, ARM), 0, OKAY, "DESC_ARM after a write of 0");
    end

    // undecoded addresses and load windows
    foreach (undecoded[i]) begin
      control.read_check(undecoded[i], 0, DECERR, "undecoded read");
      control.write_check(undecoded[i], 32'h1234_5678, DECERR, "undecoded write");
    end
    foreach (windows[i]) begin
      control.read_check(windows[i], 0, SLVERR, "read of a load window");
    end
    foreach (read_only[i]) begin
      control.write_check(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
    end
    control.read_check(ID_ADDR, ID_VALUE, OKAY, "ID after a refused write");
    control.read_check(CONTROL_ADDR, 0, SLVERR, "read of CONTROL");
    control.write_strobe_check(16'h0010, 32'h1, 4'h1, DECERR, "undecoded write with a partial strobe");
    control.write_check(CONTROL_ADDR, 0, OKAY, "CONTROL with no bit set");
    control.write_check(BIST_ADDR, 0, OKAY, "BIST with START clear");
    control.read_check(BIST_ADDR, 0, OKAY, "BIST still idle");

    // write and read offered together: the write goes first
    control.write_and_read(desc_addr(1, SCALE), 32'h5A, desc_addr(1, SCALE), write_resp, data, read_resp,
                           write_taken, read_taken);
    check(write_resp === OKAY && read_resp === OKAY, "write and read together: responses");
    check(data === 32'h5A, $sformatf("write and read together: read 0x%02h, the write was not served first", data));
    check(write_taken < read_taken, "write and read together: the read was answered first");

    // address before data and data before address
    control.write_delayed(desc_addr(0, SCALE), 32'h33, 0, 3, write_resp);
    check(write_resp === OKAY, "address before data");
    control.write_delayed(desc_addr(0, SCALE), 32'h44, 3, 0, write_resp);
    check(write_resp === OKAY, "data before address");
    control.read_check(desc_addr(0, SCALE), 32'h44, OKAY, "data before address");

    // a slow bready and rready hold the responses
    control.ready_delay = 3;
    control.write_check(desc_addr(0, SCALE), 32'h55, OKAY, "late bready");
    control.read_check(desc_addr(0, SCALE), 32'h55, OKAY, "late rready");
    control.ready_delay = 0;
  endtask

  task automatic test_control();
    logic [31:0] data;
    longint      clear_cycle;
    longint      elapsed;
    logic [31:0] snapshot;
    longint      idle_latency;
    longint      latency;
    int          loads;
    int          bound;
    longint      slowest;
    int          stalls;
    int          stops [3] = '{37, 75, 101};
    longint      index0_clear;

    // registers, in both cfg_clk phases
    check_registers(1'b1);
    control.parity = 1'b1;
    check_registers(1'b0);
    control.parity = 1'b0;

    prepare("counters");
    prepare("frame_err");
    prepare("cf_load");
    prepare("index0");
    prepare("cb3_check");
    for (int i = 0; i < 14; i++) begin
      load_entry(poison_stage[i], poison_stage[i] == 0 ? 3 : 0, poison_index[i], 1'b1, OKAY, "poison");
    end

    // counters against the beats sent and taken
    control.write_check(CONTROL_ADDR, CLEAR_COUNTERS, OKAY, "CLEAR_COUNTERS");
    clear_cycle = control.response_cycle;
    sink.stalls = 0;
    sink.ready_mode    = sink.RANDOM_READY;
    sink.ready_percent = 50;
    control.parity = 1'b1;
    fork
      run_case("counters");
      begin
        cycles(60);
        control.read_check(IN_ADDR, 0, OKAY, "CNT_BEATS_IN before any SNAPSHOT");
        repeat (3) begin
          control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT while the counters count");
          control.read_value(OUT_ADDR, data);
          control.read_value(IN_ADDR, snapshot);
          check(data <= snapshot,
                $sformatf("snapshot in mid-stream: %0d beats in, %0d out", snapshot, data));
          cycles(17);
        end
      end
    join
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT");
    elapsed = control.response_cycle - clear_cycle;
    control.read_value(CYCLES_ADDR, data);
    check(data + 2 >= elapsed && data <= elapsed + 2,
          $sformatf("CNT_CYCLES %0d from CLEAR_COUNTERS to SNAPSHOT, bench counted %0d", data, elapsed));
    control.read_check(IN_ADDR, case_in, OKAY, "CNT_BEATS_IN");
    control.read_check(OUT_ADDR, case_out, OKAY, "CNT_BEATS_OUT");
    control.read_check(STALL_ADDR, sink.stalls, OKAY, "CNT_OUT_STALL");
    control.write_check(CONTROL_ADDR, CLEAR_COUNTERS, OKAY, "CLEAR_COUNTERS");
    control.read_check(IN_ADDR, case_in, OKAY, "CNT_BEATS_IN holds the snapshot after a clear");
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT");
    control.read_check(IN_ADDR, 0, OKAY, "CNT_BEATS_IN after a clear");
    control.parity = 1'b0;
    sink.ready_mode = sink.ALWAYS_READY;

    // two snapshots with an idle gap between them; both writes start in the
    // same cfg_clk phase with the core idle, so they take equally long and
    // the count moves by exactly the cycles between their responses
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT");
    clear_cycle = control.response_cycle;
    control.read_value(CYCLES_ADDR, data);
    snapshot = data;
    cycles(300);
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT");
    elapsed = control.response_cycle - clear_cycle;
    control.read_value(CYCLES_ADDR, data);
    check(data - snapshot == elapsed + wrong("cycles"),
          $sformatf("CNT_CYCLES moved %0d between snapshots %0d cycles apart", data - snapshot, elapsed));

    // tlast on a first beat
    read_status_masked(32'h100, 32'h000, "FRAME_ERR clear");
    run_case("frame_err");
    read_status_masked(32'h100, 32'h100, "FRAME_ERR after tlast on a first beat");
    control.write_check(CONTROL_ADDR, CLEAR_ERR, OKAY, "CLEAR_ERR");
    read_status_masked(32'h1FF, 32'h000, "FRAME_ERR cleared, sets free, pointer at 0");

    // load latency with the banks idle
    load_entry(0, 3, 100, 1'b0, OKAY, "load with idle banks");
    idle_latency = control.response_cycle - control.request_cycle;
    bound = int'(idle_latency) + (inject == "bound" ? -LOAD_BOUND : LOAD_BOUND);
    $display("control: codebook load with idle banks answers in %0d cycles", idle_latency);

    // loads beside a conflict-free stream
    open_case("cf_load");
    stream_case();
    while (source.accepted < 40) begin
      @(negedge core_clk);
    end
    slowest = 0;
    for (int i = 0; i < 14; i++) begin
      if (poison_index[i] != 0 && poison_index[i] < 12) begin
        control.parity = i[0];
        load_entry(poison_stage[i], poison_stage[i] == 0 ? 3 : 0, poison_index[i], 1'b0, OKAY,
                   "load beside a conflict-free stream");
        latency = control.response_cycle - control.request_cycle;
        check(latency <= bound, $sformatf("load beside a conflict-free stream took %0d cycles, bound %0d",
                                          latency, bound));
        slowest = latency > slowest ? latency : slowest;
      end
    end
    $display("control: slowest load beside a conflict-free stream %0d cycles, bound %0d", slowest, bound);
    control.parity = 1'b0;
    check(!source.done(), "the conflict-free stream ended before its loads");
    wait_done("cf_load");

    // loads into bank 0 while every request goes to bank 0
    control.write_check(CONTROL_ADDR, CLEAR_COUNTERS, OKAY, "CLEAR_COUNTERS");
    index0_clear = control.response_cycle;
    open_case("index0");
    stream_case();
    while (source.accepted < 20) begin
      @(negedge core_clk);
    end
    loads = 0;
    slowest = 0;
    for (int i = 0; i < 14; i++) begin
      if (poison_index[i] % 4 == 0 && (poison_index[i] == 0 || poison_index[i] >= 12)) begin
        load_entry(poison_stage[i], poison_stage[i] == 0 ? 3 : 0, poison_index[i], 1'b0, OKAY,
                   "load during an all-index-0 stream");
        latency = control.response_cycle - control.request_cycle;
        check(latency <= bound, $sformatf("load during an all-index-0 stream took %0d cycles, bound %0d",
                                          latency, bound));
        slowest = latency > slowest ? latency : slowest;
        loads++;
      end
    end
    $display("control: slowest load during an all-index-0 stream %0d cycles, bound %0d", slowest, bound);
    check(loads == 6, "all-index-0 loads missing");
    check(!source.done(), "the all-index-0 stream ended before its loads");
    wait_done("index0");
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT");
    control.read_value(WAIT_ADDR, data);
    check(data > 0, "CNT_BANK_WAIT stayed 0 through an all-index-0 stream");
    control.read_check(IN_ADDR, case_in, OKAY, "CNT_BEATS_IN after the all-index-0 stream");

    // the entries loaded beside the streams decode
    run_case("cb3_check");

    // a snapshot written with a clear keeps the counts from before it
    control.write_check(CONTROL_ADDR, SNAPSHOT | CLEAR_COUNTERS, OKAY, "SNAPSHOT and CLEAR_COUNTERS");
    clear_cycle = control.response_cycle;
    control.read_check(IN_ADDR, 256 + case_in + wrong("snapshot_clear"), OKAY,
                       "CNT_BEATS_IN from a SNAPSHOT written with CLEAR_COUNTERS");
    control.read_check(OUT_ADDR, 256 + case_out + wrong("snapshot_clear"), OKAY,
                       "CNT_BEATS_OUT from a SNAPSHOT written with CLEAR_COUNTERS");
    elapsed = clear_cycle - index0_clear + 5 * wrong("snapshot_clear");
    control.read_value(CYCLES_ADDR, data);
    check(data + 2 >= elapsed && data <= elapsed + 2,
          $sformatf("CNT_CYCLES %0d from a SNAPSHOT written with CLEAR_COUNTERS, bench counted %0d", data, elapsed));
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT after the clear");
    elapsed = control.response_cycle - clear_cycle + 5 * wrong("snapshot_clear");
    control.read_check(IN_ADDR, wrong("snapshot_clear"), OKAY, "CNT_BEATS_IN after SNAPSHOT and CLEAR_COUNTERS");
    control.read_check(OUT_ADDR, wrong("snapshot_clear"), OKAY, "CNT_BEATS_OUT after SNAPSHOT and CLEAR_COUNTERS");
    control.read_value(CYCLES_ADDR, data);
    check(data + 2 >= elapsed && data <= elapsed + 2,
          $sformatf("CNT_CYCLES %0d after SNAPSHOT and CLEAR_COUNTERS, bench counted %0d", data, elapsed));

    // exact counts with intake held on the first beat of a block, so that
    // the output has stopped one beat short
    stalls = sink.stalls;
    open_case("counts");
    sink.ready_mode    = sink.RANDOM_READY;
    sink.ready_percent = 60;
    stream_case();
    foreach (stops[i]) begin
      source.stop_at = stops[i];
      while (source.accepted < stops[i] || sink.taken < stops[i] - 1) begin
        @(negedge core_clk);
      end
      cycles(30);
      check(sink.taken == stops[i] - 1 + wrong("counts"),
            $sformatf("%0d beats out for %0d in", sink.taken, stops[i]));
      check_counts(stops[i], stops[i] - 1, sink.stalls - stalls, $sformatf("after %0d beats in", stops[i]));
    end
    source.stop_at = case_in;
    wait_done("counts");
    check_counts(case_in, case_out, sink.stalls - stalls, "after the counts case");
    sink.ready_mode = sink.ALWAYS_READY;
  endtask

  // BIST: pass, planted fault, drain rule, zeroed memories
  // The fault is found by a part of the macro's instance path that survives
  // flattening in a netlist.
  string fault_where = "u_sign1";   // sign memory of set 1
  int    fault_bit   = 11;          // its fail bit

  // one fault in each kind of macro: path, word, bit of the word, fail bit
  string kind_where [5] = '{"u_fifo_low", "u_fifo_high", "g_stage[0].g_bank[1]", "g_stage[1].g_bank[3]", "u_sign0"};
  int    kind_word  [5] = '{77, 0, 200, 3, 100};
  int    kind_bit   [5] = '{40, 5, 17, 31, 63};
  int    kind_fail  [5] = '{0, 1, 3, 9, 10};

  // bist_run is asynchronous, so it rises away from the clock edges
  task automatic pin_start();
    check((bist_run === 1'b0) ^ wrong("pin"), "bist_run already high before a start by the pin");
    #(period_ns * 0.3);
    bist_run = 1'b1;
    for (int k = 0; k < 10 && bist_done !== 1'b0; k++) begin
      @(negedge core_clk);
    end
    check((bist_done === 1'b0) ^ wrong("pin"), "bist_done still high 10 cycles after bist_run rose");
  endtask

  task automatic wait_bist(output longint took, input longint since);
    while (bist_done !== 1'b1) begin
      if (cycle - since > 20000) begin
        fail("BIST never finished");
        return;
      end
      @(negedge core_clk);
    end
    took = cycle - since;
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [1:0]  resp;
    int          requests;
    longint      first_run;
    longint      second_run;
    longint      since;

    // no fault, started by the pin and the register together
    since = cycle;
    fork
      begin
        bist_run = 1'b1;
      end
      begin
        control.write_check(BIST_ADDR, 1, OKAY, "BIST.START with bist_run");
      end
    join
    control.read_value(BIST_ADDR, data);
    check(data[0] === 1'b1, "BIST.BUSY not set during the test");
    read_status_masked(32'h0E0, 32'h020, "BIST_BUSY in STATUS");
    wait_bist(first_run, since);
    bist_run = 1'b0;
    check(bist_pass === 1'b1, "bist_pass low with no fault");
    control.read_check(BIST_ADDR, 32'h6, OKAY, "BIST after a passing test");
    read_status_masked(32'h0E0, 32'h0C0, "BIST_DONE and BIST_PASS in STATUS");
    $display("bist: March C- took %0d cycles", first_run);

    // planted stuck-at bit, a second start in mid-test is ignored
    vqd_fault_pkg::plant_stuck(fault_where, 5, 3, 1'b1);
    control.write_check(BIST_ADDR, 1, OKAY, "BIST.START with a fault");
    since = control.response_cycle;
    check(bist_done === 1'b0, "bist_done still high after a new start");
    cycles(int'(first_run / 2));
    control.write_check(BIST_ADDR, 1, OKAY, "BIST.START during a test");
    wait_bist(second_run, since);
    check(second_run < first_run + 12, $sformatf("a start during the test restarted it (%0d against %0d cycles)",
                                                second_run, first_run));
    check(bist_pass === 1'b0, "bist_pass high with a planted fault");
    control.read_check(BIST_ADDR, 32'h2 | (32'h1 << (16 + fault_bit)), OKAY, "BIST fail bit of the faulty macro");
    $display("bist: fault planted in %s word 5 bit 3, bist_pass %b after %0d cycles", fault_where, bist_pass, second_run);
    vqd_fault_pkg::clear_stuck();
    forget_memories();
    cycles(40);
    check(bist_done === 1'b1, "bist_done fell before the next start");

    // a fault in each kind of macro, started by the register and by the pin
    // alone in turn
    foreach (kind_where[i]) begin
      vqd_fault_pkg::plant_stuck(kind_where[i], kind_word[i], kind_bit[i], i[0]);
      if (i % 2 == 0) begin
        control.write_check(BIST_ADDR, 1, OKAY, {"BIST.START with a fault in ", kind_where[i]});
        since = control.response_cycle;
      end else begin
        since = cycle;
        pin_start();
        read_status_masked(32'h0E0, 32'h020 ^ (wrong("pin") << 5), "BIST_BUSY after a start by bist_run alone");
      end
      wait_bist(second_run, since);
      check((bist_pass === 1'b0) ^ wrong("fail_bit"), {"bist_pass high with a fault in ", kind_where[i]});
      control.read_check(BIST_ADDR, 32'h2 | (32'h1 << (16 + kind_fail[i] + wrong("fail_bit"))), OKAY,
                         {"BIST fail bit of a fault in ", kind_where[i]});
      $display("bist: fault planted in %s word %0d bit %0d, bist_pass %b after %0d cycles", kind_where[i], kind_word[i],
               kind_bit[i], bist_pass, second_run);
      vqd_fault_pkg::clear_stuck();
      if (bist_run) begin
        // a held pin starts nothing more, and neither does its falling edge
        cycles(100);
        check((bist_done === 1'b1) ^ wrong("pin"), "bist_done fell while bist_run stayed high");
        bist_run = 1'b0;
        cycles(20);
        check((bist_done === 1'b1) ^ wrong("pin"), "bist_done fell after bist_run fell");
        control.read_check(BIST_ADDR, (32'h2 | (32'h1 << (16 + kind_fail[i]))) ^ wrong("pin"), OKAY,
                           "BIST after bist_run fell");
      end
    end

    // memories reloaded, a tensor decodes and moves the pointer to set 1
    prepare("bist_after");
    run_case("bist_after");

    // a test started by the pin alone keeps the pointer at set 1
    read_status_masked(32'h01F, 32'h010 ^ (wrong("set_ptr") << 4), "pointer at set 1 before the test");
    since = cycle;
    pin_start();
    wait_bist(second_run, since);
    bist_run = 1'b0;
    forget_memories();
    check((bist_pass === 1'b1) ^ wrong("set_ptr"), "bist_pass low after a test started by bist_run alone");
    control.read_check(BIST_ADDR, 32'h6 ^ wrong("set_ptr"), OKAY, "BIST after a test started by bist_run alone");
    read_status_masked(32'h1FF, 32'h0D0 ^ (wrong("set_ptr") << 4), "pointer kept at set 1 through the test");

    // bist_drain uses set 1, which must be next
    prepare("bist_drain");
    prepare("bist_next");

    // BIST started with a tensor in flight: it drains first, intake stops
    open_case("bist_drain");
    stream_case();
    read_case("bist_zero");
    arm_tensor(0);
    while (!source.done()) begin
      @(negedge core_clk);
    end
    control.write_check(BIST_ADDR, 1, OKAY, "BIST.START with a tensor in flight");
    source.load({CASES, "bist_zero.in.hex"});
    source.start(0, case_in);
    since = cycle;
    while (!sink.done() && cycle - since < 20000) begin
      @(negedge core_clk);
    end
    check(sink.done(), "the tensor in flight did not drain before BIST");
    cycles(20);
    check(bist_done === 1'b0, "BIST finished before the drain could be checked");
    control.write_check(desc_addr(1, ARM), 1, SLVERR, "DESC_ARM during BIST");
    load_entry(0, 3, 7, 1'b0, SLVERR, "codebook load during BIST");
    load_sign(1, 0, 1'b0, SLVERR, "sign load during BIST");
    wait_bist(second_run, control.response_cycle);
    forget_memories();
    check(bist_pass === 1'b1, "bist_pass low after the drain");
    check(source.accepted == 0, "intake took beats during BIST");
    read_status_masked(32'h0FF, 32'h0C0, "both sets free after BIST");
    cycles(50);
    check(source.accepted == 0, "intake took beats with no set armed");

    // every word is 0 after BIST
    read_case("bist_zero");
    sink.load({CASES, "bist_zero.out.hex"}, "bist_zero");
    sink.expect_beats(0, case_out);
    arm_tensor(0);
    wait_done("bist_zero");

    prepare("bist_next");
    run_case("bist_next");

    // BIST started between the two beats of a block: the block completes
    prepare("bist_cut");
    open_case("bist_cut");
    sink.expect_beats(0, 10);
    arm_tensor(0);
    source.start(0, case_in);
    source.stop_at = 9;
    while (source.accepted < 9) begin
      @(negedge core_clk);
    end
    cycles(4);
    control.write_check(BIST_ADDR, 1, OKAY, "BIST.START between the beats of a block");
    source.stop_at = case_in;
    since = cycle;
    while (!sink.done() && cycle - since < 20000) begin
      @(negedge core_clk);
    end
    check(sink.done(), $sformatf("the block cut by BIST did not drain: %0d beats in, %0d of 10 out", source.accepted,
                                 sink.taken));
    wait_bist(second_run, since);
    forget_memories();
    check(source.accepted == 10, $sformatf("intake took %0d beats around a BIST start after a first beat, expected 10",
                                           source.accepted));
    read_status_masked(32'h0FF, 32'h0C0, "both sets free after BIST");
    source.stop();

    // bist_run while a codebook load waits for bank 0 behind an all-index-0
    // stream. The load was taken before the start, so it completes, and the
    // test that follows the drain clears its word again.
    open_case("bist_load");
    sink.expect_beats(0, case_out);
    arm_tensor(0);
    source.start(0, case_in);
    while (source.accepted < 40) begin
      @(negedge core_clk);
    end
    requests = control.requests;
    since    = cycle;
    fork
      begin
        load_entry(0, 3, 0, 1'b0, wrong("bist_load") ? SLVERR : OKAY,
                   "load waiting for its bank at a bist_run start");
        check((bist_done === 1'b0) ^ wrong("bist_load"), "the test ended before the waiting load responded");
      end
      begin
        while (control.requests == requests) begin
          @(negedge core_clk);
        end
        cycles(4);
        since = cycle;
        pin_start();
      end
    join
    wait_bist(second_run, since);
    bist_run = 1'b0;
    forget_memories();
    check((bist_pass === 1'b1) ^ wrong("bist_load"), "bist_pass low after a test that met a waiting load");
    control.read_check(BIST_ADDR, 32'h6 ^ wrong("bist_load"), OKAY, "BIST after a test that met a waiting load");
    check(source.accepted % 2 == wrong("bist_load"), $sformatf("intake stopped after %0d beats, inside a block",
                                                               source.accepted));
    check(sink.taken == source.accepted + wrong("bist_load"), $sformatf("%0d beats in before the test, %0d out",
                                                                        source.accepted, sink.taken));
    read_status_masked(32'h1FF, 32'h0C0 ^ (wrong("bist_load") << 4), "both sets free and the pointer kept at set 0");
    source.stop();
    $display("bist: intake stopped after %0d beats of bist_load", source.accepted);

    // the loaded word reads 0 after the test
    run_case("bist_load_zero");
  endtask

  // BIST_LOAD_WAIT: bist_run against a load of first-stage codebook 3 entry
  // 0, whose bank also serves every first-stage lookup of an all-index-0
  // stream
  int wait_set;   // set of the next tensor

  // One load and one start by the pin, offset cycles after the load's
  // request is raised (before it when negative). With held set, the output
  // is held low until 4 cycles after the pin rises. Returns the load's
  // response and the cycles from raising its request to its response.
  task automatic load_meets_pin(input bit held, input int phase, input int offset, input int bound,
                                output logic [1:0] resp, output int crossing);
    longint pin_cycle;
    longint done_cycle;
    longint took;
    int     latency;
    int     load_delay;
    int     pin_delay;
    string  what;

    what = $sformatf("%s output, load raised in cfg phase %0d, bist_run %0d cycles after it", held ? "held" : "flowing",
                     phase, offset);

    open_case("bist_load");
    tensor_set[0] = wait_set;
    sink.expect_beats(0, case_out);
    sink.ready_mode = held ? sink.HELD_LOW : sink.ALWAYS_READY;
    arm_tensor(0);
    source.start(0, case_in);
    source.stop_at = held ? 40 : case_in;
    while (source.accepted < 40) begin
      @(negedge core_clk);
    end
    if (held) begin
      cycles(40);
    end

    // The load is raised at the falling edge after next_access_now, and the
    // pin a third of a cycle after a falling edge.
    load_delay = offset < 0 ? -offset - 1 : 0;
    pin_delay  = offset < 0 ? 0 : offset + 1;
    while (cfg_phase != (phase[0] ^ load_delay[0] ^ 1'b1)) begin
      @(negedge core_clk);
    end
    fork
      begin
        cycles(pin_delay);
        #(period_ns * 0.3);
        bist_run  = 1'b1;
        pin_cycle = cycle;
        cycles(4);
        sink.ready_mode = sink.ALWAYS_READY;
        source.stop_at  = case_in;

        // the start clears bist_done, the drain ends and the test runs
        while (bist_done !== 1'b0 && cycle - pin_cycle < 10) begin
          @(negedge core_clk);
        end
        check(bist_done === 1'b0, {what, ": bist_done still high 10 cycles after bist_run rose"});
        wait_bist(took, pin_cycle);
        done_cycle = cycle;
      end
      begin
        cycles(load_delay);
        next_access_now();
        control.write(codebook_addr(0, 3, 0), codebook_word(0, 3, 0), 4'hF, resp);
        control.parity = 1'b0;
      end
    join
    bist_run = 1'b0;
    crossing = int'(control.response_cycle - control.raise_cycle);
    latency  = int'(control.response_cycle - control.request_cycle);
    check(pin_cycle - control.raise_cycle == offset, $sformatf("%s: the pin rose %0d cycles after the load", what,
                                                               pin_cycle - control.raise_cycle));

    // A start by the pin has no fixed latency at the core, so a load raised
    // near it may be taken or refused. One that answered before the pin rose
    // was taken, and a taken one answers within its bound and before the
    // test ends.
    check((resp === OKAY || resp === SLVERR) ^ wrong("load_wait"), $sformatf("%s: response %0d", what, resp));
    check(resp === OKAY || pin_cycle < control.response_cycle,
          $sformatf("%s: refused, though it answered before the pin rose", what));
    check(resp !== OKAY || latency <= bound, $sformatf("%s: answered in %0d cycles, bound %0d", what, latency, bound));
    check(resp !== OKAY || control.response_cycle < done_cycle, {what, ": answered after the test ended"});
    check(bist_pass === 1'b1, {what, ": bist_pass low"});
    control.read_check(BIST_ADDR, 32'h6, OKAY, {what, ": BIST after the test"});
    check(source.accepted % 2 == 0, $sformatf("%s: intake stopped after %0d beats, inside a block", what,
                                              source.accepted));
    check(sink.taken == source.accepted, $sformatf("%s: %0d beats in before the test, %0d out", what, source.accepted,
                                                   sink.taken));
    read_status_masked(32'h1FF, 32'h0C0 | (wait_set << 4), {what, ": sets free and the pointer kept"});
    source.stop();

    // the entry reads 0 whether the load was taken or refused
    open_case("bist_load_zero");
    tensor_set[0] = wait_set;
    sink.expect_beats(0, case_out);
    arm_tensor(0);
    source.start(0, case_in);
    wait_done({what, ", entry read back"});
    wait_set = 1 - wait_set;
  endtask

  task automatic test_bist_load_wait();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      took;
    int          bound;
    int          crossing;
    int          last;
    int          first_taken;
    int          last_refused;
    int          longest;

    // Every run is a whole March test, so the sweep outlasts the usual watchdog.
    limit = limit > 2000000 ? limit : 2000000;

    // zeroed memories, then the load bound from a load with idle banks
    control.write_check(BIST_ADDR, 1, OKAY, "BIST.START before the sweep");
    wait_bist(took, control.response_cycle);
    check(bist_pass === 1'b1, "bist_pass low before the sweep");
    forget_memories();
    load_entry(0, 3, 4, 1'b0, OKAY, "load with idle banks");
    bound = int'(control.response_cycle - control.request_cycle) + LOAD_BOUND;
    $display("bist_load_wait: a load with idle banks answers %0d cycles after its request is raised, bound %0d",
             control.response_cycle - control.raise_cycle, bound);
    control.read_value(STATUS_ADDR, data);
    wait_set = data[4];

    for (int held = 1; held >= 0; held--) begin
      for (int phase = 0; phase < 2; phase++) begin
        // a pin well after the response gives the load's own crossing
        load_meets_pin(held[0], phase, bound + 4, bound, resp, crossing);
        check(resp === OKAY, "a load before any start was refused");
        last         = crossing + 1;
        first_taken  = 1000;
        last_refused = -1000;
        longest      = crossing;
        for (int offset = -6; offset <= last; offset++) begin
          load_meets_pin(held[0], phase, offset, bound, resp, crossing);
          if (resp === OKAY) begin
            first_taken = offset < first_taken ? offset : first_taken;
            longest     = crossing > longest ? crossing : longest;
          end else begin
            last_refused = offset > last_refused ? offset : last_refused;
          end
        end
        $display("bist_load_wait: %s output, cfg phase %0d: pin at -6 to %0d of a %0d-cycle load, refused to %0d, %s",
                 held ? "held" : "flowing", phase, last, last - 1, last_refused,
                 $sformatf("taken from %0d, longest taken %0d cycles", first_taken, longest));
      end
    end
  endtask

  // RESET_CORE: core reset alone, mid-tensor and mid-load
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    int          target;
    int          requests;
    longint      reset_cycle;
    int          taken;
    string       access;
    int          first_refused = 100;
    int          last_refused  = -100;
    bit          garbage;
    bit          is_read;
    int          duration;
    int          raises;

    prepare("rc_a");
    prepare("rc_b");
    prepare("rc_c");
    prepare("rc_d");
    prepare("rc_e");

    // mid-tensor with the pipeline paused on a first beat
    open_case("rc_a");
    sink.ready_mode    = sink.RANDOM_READY;
    sink.ready_percent = 70;
    stream_case();
    target = 40 + $urandom_range(120);
    target = target | 1;
    source.stop_at = target;
    while (source.accepted < target) begin
      @(negedge core_clk);
    end
    control.write_check(CONTROL_ADDR, SNAPSHOT, OKAY, "SNAPSHOT before the core reset");
    control.read_value(IN_ADDR, data);
    check(data == target, $sformatf("CNT_BEATS_IN %0d before the reset, %0d sent", data, target));
    sink.ready_mode = sink.HELD_LOW;
    cycles(12);
    $display("reset_core: reset after %0d beats, %0d out", target, sink.taken);
    source.stop_at = case_in;
    core_reset(8);

    // an arm and a beat offered in the first cycle after the reset
    open_case("rc_b");
    sink.ready_mode = sink.ALWAYS_READY;
    sink.expect_beats(0, case_out);
    source.start(0, case_in);
    next_access_now();
    control.write_check(desc_addr(0, ARM), 1, OKAY, "DESC_ARM in the first cycle after the core reset");
    control.parity = 1'b0;
    control.read_check(desc_addr(0, MODE), tensor_mode[0], OKAY, "DESC_MODE kept through the core reset");
    control.read_check(desc_addr(0, SCALE), tensor_scale[0], OKAY, "DESC_SCALE kept through the core reset");
    control.read_check(desc_addr(0, ROWLEN), tensor_rowlen[0], OKAY, "DESC_ROWLEN kept through the core reset");
    control.read_check(IN_ADDR, 0, OKAY, "snapshot cleared by the core reset");
    wait_done("rc_b");

    // mid-load: a load waiting behind an all-index-0 stream
    open_case("rc_c");
    stream_case();
    while (source.accepted < 30) begin
      @(negedge core_clk);
    end
    requests = control.requests;
    fork
      begin
        load_entry(0, 3, 8, 1'b1, SLVERR, "load cut by a core reset");
      end
      begin
        while (control.requests == requests) begin
          @(negedge core_clk);
        end
        cycles(2);
        core_reset(8);
      end
    join
    source.stop();
    read_status_masked(32'h1FF, 32'h000, "sets free and pointer at 0 after the core reset");
    control.read_check(desc_addr(1, MODE), tensor_mode[0], OKAY, "set 1 DESC_MODE kept through the core reset");
    run_case("rc_d");

    // a long core reset with control accesses inside it
    core_rst_n = 1'b0;
    sink.silence();
    cycles(16);
    control.read_check(STATUS_ADDR, 0, SLVERR, "STATUS read in core reset");
    control.read_check(CYCLES_ADDR, 0, SLVERR, "counter read in core reset");
    control.write_check(desc_addr(0, ARM), 1, SLVERR, "DESC_ARM in core reset");
    load_entry(0, 3, 9, 1'b1, SLVERR, "codebook load in core reset");
    control.read_check(ID_ADDR, ID_VALUE, OKAY, "ID in core reset");
    control.read_check(desc_addr(0, MODE), tensor_mode[0], OKAY, "DESC_MODE in core reset");
    cycles(4);
    core_rst_n = 1'b1;
    cycles(1);
    run_case("rc_e");

    // accesses across core resets of minimum length, started from 5 cycles
    // before the reset to 8 cycles into it, in both cfg_clk phases. The core
    // logic is in reset from edge 3 of the reset to edge 4 after it, so an
    // access whose address is taken at edges 3 to 11 of an 8-cycle reset must
    // be refused; at other edges it may be served or refused. A refused read
    // returns 0.
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = -5; k <= 8; k++) begin
        while (cfg_phase != phase[0]) begin
          @(negedge core_clk);
        end
        garbage = k >= 2 && k <= 4;
        is_read = !garbage && k % 2 == 0;
        fork
          begin
            cycles(k < 0 ? -k : 0);
            reset_cycle = cycle;
            core_reset(8);
          end
          begin
            cycles(k > 0 ? k : 0);
            next_access_now();
            if (garbage) begin
              control.write(codebook_addr(0, 3, 9), ~codebook_word(0, 3, 9), 4'hF, resp);
            end else if (is_read) begin
              control.read(STATUS_ADDR, data, resp);
            end else begin
              control.write(desc_addr(0, ARM), 1, 4'hF, resp);
            end
          end
        join
        taken  = int'(control.request_cycle - reset_cycle);
        access = $sformatf("access started %0d cycles from an 8-cycle core reset, taken at edge %0d", k, taken);
        if (resp === SLVERR) begin
          first_refused = taken < first_refused ? taken : first_refused;
          last_refused  = taken > last_refused ? taken : last_refused;
        end
        if (taken >= 3 && taken <= 11) begin
          check((resp === SLVERR) ^ wrong("reset_access"), {access, $sformatf(": response %0d", resp)});
        end else begin
          check((resp === OKAY || resp === SLVERR) ^ wrong("reset_access"),
                {access, $sformatf(": response %0d", resp)});
        end
        check((!garbage || resp === SLVERR) ^ wrong("reset_access"), {access, ": a codebook load was not refused"});
        check((!is_read || resp !== SLVERR || data === 0) ^ wrong("reset_access"),
              {access, $sformatf(": a refused read returned 0x%08h", data)});
        control.parity = 1'b0;
        cycles(12);
      end
    end
    $display("reset_core: accesses taken at edges %0d to %0d of an 8-cycle reset were refused", first_refused,
             last_refused);
    read_status_masked(32'h01F, wrong("reset_access"), "sets free after the resets of minimum length");

    // a core reset starting in each cycle of a codebook load, in both
    // cfg_clk phases: the load gets one response, OKAY or SLVERR, and the
    // same load once the reset is over completes
    load_entry(0, 3, 4, 1'b0, OKAY, "load before the core reset sweep");
    duration = int'(control.response_cycle - control.raise_cycle);
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k <= duration + 1; k++) begin
        while (cfg_phase != phase[0]) begin
          @(negedge core_clk);
        end
        raises = control.raises;
        fork
          begin
            control.write(codebook_addr(0, 3, 4 * (k % 16)), codebook_word(0, 3, 4 * (k % 16)), 4'hF, resp);
          end
          begin
            while (control.raises == raises) begin
              @(negedge core_clk);
            end
            cycles(k);
            core_reset(8);
          end
        join
        check((resp === OKAY || resp === SLVERR) ^ wrong("reset_load"),
              $sformatf("load with a core reset %0d cycles after its request: response %0d", k, resp));
        cycles(12);
        load_entry(0, 3, 4 * (k % 16), 1'b0, OKAY, $sformatf("load again after the core reset at %0d", k));
      end
    end
    $display("reset_core: a core reset in each of %0d cycles of a load, both phases", duration + 2);

    // the refused loads left entry 9 of codebook 3 as it was
    run_case("rc_f");
  endtask

  // RESET_CFG: cfg reset alone in mid-tensor and across control transfers
  task automatic sweep_cfg_reset(input int kind, input int duration);
    logic [31:0] data;
    logic [1:0]  resp;
    int          raises;
    for (int k = 0; k <= duration + 1; k++) begin
      raises = control.raises;
      fork
        begin
          case (kind)
            0: control.write(codebook_addr(0, 3, 4 * (k % 16)), codebook_word(0, 3, 4 * (k % 16)), 4'hF, resp);
            1: control.write(desc_addr(1, SCALE), 32'h77, 4'hF, resp);
            2: control.read(STATUS_ADDR, data, resp);
            default: control.write(CONTROL_ADDR, SNAPSHOT, 4'hF, resp);
          endcase
        end
        begin
          while (control.raises == raises) begin
            @(negedge core_clk);
          end
          cycles(k);
          cfg_reset(16);
        end
      join
      next_access_now();
      if (k % 2 == 0) begin
        control.read_check(ID_ADDR, ID_VALUE, OKAY, $sformatf("first access after cfg reset %0d:%0d", kind, k));
      end else begin
        control.write_check(desc_addr(1, SCALE), 32'h10 + k, OKAY, $sformatf("first access after cfg reset %0d:%0d", kind, k));
        control.read_check(desc_addr(1, SCALE), 32'h10 + k, OKAY, "second access after a cfg reset");
      end
      control.parity = 1'b0;
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      start;
    int          target;
    int          duration [4];

    prepare("rf_a");
    prepare("rf_c");
    prepare("rf_d");
    load_codebook(0, 3);

    // an error response of each kind followed by an access of the other
    // kind, then a cfg reset that must clear both responses
    control.write_check(ID_ADDR, 32'h1, SLVERR, "write to ID before a cfg reset");
    control.read_check(desc_addr(1, SCALE), 32'h0, OKAY, "read after a refused write");
    cfg_reset(16);
    cycles(12);
    control.read_check(CONTROL_ADDR, 32'h0, SLVERR, "read of CONTROL before a cfg reset");
    control.write_check(desc_addr(1, SCALE), 32'h5, OKAY, "write after a refused read");
    cfg_reset(16);
    cycles(12);

    // both sets armed, cfg reset in mid-tensor
    open_case("rf_a");
    sink.ready_mode    = sink.RANDOM_READY;
    sink.ready_percent = 70;
    sink.expect_beats(0, case_out);
    arm_tensor(0);
    arm_tensor(1);
    source.start(0, case_in);
    target = 30 + $urandom_range(90);
    while (source.accepted < target) begin
      @(negedge core_clk);
    end
    cfg_reset(16);
    for (int s = 0; s < 2; s++) begin
      control.read_check(desc_addr(s, MODE), 0, OKAY, "DESC_MODE cleared by the cfg reset");
      control.read_check(desc_addr(s, SCALE), 0, OKAY, "DESC_SCALE cleared by the cfg reset");
      control.read_check(desc_addr(s, ROWLEN), 0, OKAY, "DESC_ROWLEN cleared by the cfg reset");
    end
    read_status_masked(32'h00F, 32'h006, "set 1 armed and set 0 active through the cfg reset");
    wait_done("rf_a");

    // a cfg reset in each cycle of a transfer
    open_case("rf_c");
    sink.ready_mode = sink.ALWAYS_READY;
    stream_case();
    while (source.accepted < 20) begin
      @(negedge core_clk);
    end
    load_entry(0, 3, 0, 1'b0, OKAY, "load during an all-index-0 stream");
    duration[0] = int'(control.response_cycle - control.raise_cycle);
    control.write(desc_addr(1, SCALE), 32'h77, 4'hF, resp);
    duration[1] = int'(control.response_cycle - control.raise_cycle);
    control.read(STATUS_ADDR, data, resp);
    duration[2] = int'(control.response_cycle - control.raise_cycle);
    control.write(CONTROL_ADDR, SNAPSHOT, 4'hF, resp);
    duration[3] = int'(control.response_cycle - control.raise_cycle);
    $display("reset_cfg: transfers take %0d, %0d, %0d and %0d cycles", duration[0], duration[1], duration[2],
             duration[3]);
    sweep_cfg_reset(0, duration[0]);
    check(!source.done(), "the all-index-0 stream ended before the load sweep");
    for (int kind = 1; kind < 4; kind++) begin
      sweep_cfg_reset(kind, duration[kind]);
    end
    wait_done("rf_c");

    // a sign high half with no low half since the cfg reset; rf_d expects
    // the low signs of that word to be 0
    control.write_check(sign_addr(1, 1, 1), sign_words[128 + 1][63:32], OKAY, "sign high half alone");

    // a new descriptor after the cfg resets
    run_case("rf_d");
  endtask

  // RESET_BOTH: both resets at several offsets across a control transfer
  task automatic test_reset_both();
    logic [31:0] data;
    logic [1:0]  resp;
    int          duration;
    int          raises;
    int          offsets [3] = '{0, 3, -5};

    prepare("rb_t");
    control.read(STATUS_ADDR, data, resp);
    duration = int'(control.response_cycle - control.raise_cycle);

    for (int k = 0; k <= duration + 1; k++) begin
      foreach (offsets[o]) begin
        open_case("rb_t");
        sink.ready_mode    = sink.RANDOM_READY;
        sink.ready_percent = 80;
        arm_tensor(0);
        sink.expect_beats(0, case_out);
        source.start(0, case_in);
        while (source.accepted < 2 + $urandom_range(16)) begin
          @(negedge core_clk);
        end
        raises = control.raises;
        fork
          begin
            control.read(STATUS_ADDR, data, resp);
          end
          begin
            while (control.raises == raises) begin
              @(negedge core_clk);
            end
            cycles(k);
            fork
              begin
                if (offsets[o] > 0) begin
                  cycles(offsets[o]);
                end
                core_reset(8);
              end
              begin
                if (offsets[o] < 0) begin
                  cycles(-offsets[o]);
                end
                cfg_reset(16);
              end
            join
          end
        join
        source.stop();
        cycles(6);
      end
    end

    open_case("rb_t");
    sink.ready_mode = sink.ALWAYS_READY;
    run_case("rb_t");
  endtask

  // ===================================================================
  // RUN
  // ===================================================================
  always @(posedge core_clk) begin
    if (cycle > limit) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $error("watchdog");
      $finish;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("limit=%d", limit));
    control.monitor_delay = period_ns / 4.0;
    sink.monitor_delay    = period_ns / 4.0;

    start_up();
    sink.stalls     = 0;
    sink.ready_mode = sink.ALWAYS_READY;
    case (test_name)
      "stream":         test_stream();
      "workload":       test_workload();
      "partial":        test_partial();
      "idle":           test_idle();
      "idle_full":      test_idle_full();
      "backpressure":   test_backpressure();
      "switch":         test_switch();
      "control":        test_control();
      "bist_load_wait": test_bist_load_wait();
      "reset_core":     test_reset_core();
      "reset_cfg":      test_reset_cfg();
      "reset_both":     test_reset_both();
      // Sign-off takes twelve runs at most, so the BIST run also sweeps the load.
      "bist": begin
        test_bist();
        test_bist_load_wait();
      end
      default:          fail({"unknown test ", test_name});
    endcase
    cycles(20);
    failures += control.failures + sink.failures;
    if (failures == 0) begin
      $display("%s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
