// Unit testbench of intake, gather and decode against the decode formulas.
module tb_vqd_gather;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;
  bit   running = 1'b0;                  // first reset over
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ROOT GATES
  logic intake_root_en;
  logic gather_root_en;
  logic decode_root_en;
  logic intake_clk;
  logic gather_clk;
  logic decode_clk;

  vqd_icg u_intake_root (.clk(core_clk), .en(intake_root_en | rst), .se(scan_en), .gclk(intake_clk));
  vqd_icg u_gather_root (.clk(core_clk), .en(gather_root_en | rst), .se(scan_en), .gclk(gather_clk));
  vqd_icg u_decode_root (.clk(core_clk), .en(decode_root_en | rst), .se(scan_en), .gclk(decode_clk));

  // CONTROL SIDE
  logic [1:0]  armed = 2'b00;
  logic [1:0]  active = 2'b00;
  logic [1:0]  sh_two_stage = 2'b00;
  logic [3:0]  sh_cb1 = 4'd0;
  logic [3:0]  sh_cb2 = 4'd0;
  logic [15:0] sh_scale = 16'd0;
  logic        bist_busy = 1'b0;
  logic        set_ptr;
  logic        tensor_start;
  logic        tensor_start_set;
  logic        frame_err;
  logic        beat_in;
  logic        bank_wait;

  logic        cl_valid = 1'b0;
  logic        cl_stage = 1'b0;
  logic [1:0]  cl_cb = 2'd0;
  logic [7:0]  cl_index = 8'd0;
  logic [31:0] cl_data = 32'd0;
  logic        cl_done;

  logic        bist_sel = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = 8'd0;
  logic        bist_bit = 1'b0;
  logic [1:0]  fifo_bist_err;
  logic [7:0]  bank_bist_err;

  // STREAM AND OUTPUT
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         adv = 1'b1;

  logic         dc_valid;
  logic [511:0] dc_lane;
  logic         dc_set;
  logic         dc_first;
  logic         dc_last;
  logic         dc_half;

  // UNITS
  logic         issue_valid;
  logic [63:0]  issue_stage1;
  logic [63:0]  issue_residual;
  logic         issue_two_stage;
  logic         issue_set;
  logic         issue_first;
  logic         issue_last;
  logic         issue_half;
  logic         issue_take;
  logic         issue_soon;

  logic         window_soon;
  logic         retire;
  logic [127:0] retire_base1;
  logic [27:0]  retire_sign1;
  logic [3:0]   retire_shift1;
  logic [127:0] retire_base2;
  logic [27:0]  retire_sign2;
  logic [3:0]   retire_shift2;
  logic         retire_two_stage;
  logic         retire_set;
  logic         retire_first;
  logic         retire_last;
  logic         retire_half;

  vqd_intake u_intake (
    .core_clk         (core_clk),
    .clk              (intake_clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .scan_en          (scan_en),
    .root_en          (intake_root_en),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tlast     (s_axis_tlast),
    .armed            (armed),
    .sh_two_stage     (sh_two_stage),
    .bist_busy        (bist_busy),
    .set_ptr          (set_ptr),
    .tensor_start     (tensor_start),
    .tensor_start_set (tensor_start_set),
    .frame_err        (frame_err),
    .beat_in          (beat_in),
    .issue_valid      (issue_valid),
    .issue_stage1     (issue_stage1),
    .issue_residual   (issue_residual),
    .issue_two_stage  (issue_two_stage),
    .issue_set        (issue_set),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_half       (issue_half),
    .issue_take       (issue_take),
    .issue_soon       (issue_soon),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_bit         (bist_bit),
    .bist_err         (fifo_bist_err)
  );

  vqd_gather u_gather (
    .core_clk         (core_clk),
    .clk              (gather_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .root_en          (gather_root_en),
    .adv              (adv),
    .issue_valid      (issue_valid),
    .issue_stage1     (issue_stage1),
    .issue_residual   (issue_residual),
    .issue_two_stage  (issue_two_stage),
    .issue_set        (issue_set),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_half       (issue_half),
    .issue_take       (issue_take),
    .issue_soon       (issue_soon),
    .sh_cb1           (sh_cb1),
    .sh_cb2           (sh_cb2),
    .cl_valid         (cl_valid),
    .cl_stage         (cl_stage),
    .cl_cb            (cl_cb),
    .cl_index         (cl_index),
    .cl_data          (cl_data),
    .cl_done          (cl_done),
    .bank_wait        (bank_wait),
    .window_soon      (window_soon),
    .retire           (retire),
    .retire_base1     (retire_base1),
    .retire_sign1     (retire_sign1),
    .retire_shift1    (retire_shift1),
    .retire_base2     (retire_base2),
    .retire_sign2     (retire_sign2),
    .retire_shift2    (retire_shift2),
    .retire_two_stage (retire_two_stage),
    .retire_set       (retire_set),
    .retire_first     (retire_first),
    .retire_last      (retire_last),
    .retire_half      (retire_half),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_bit         (bist_bit),
    .bist_err         (bank_bist_err)
  );

  vqd_decode u_decode (
    .core_clk         (core_clk),
    .clk              (decode_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .root_en          (decode_root_en),
    .adv              (adv),
    .window_soon      (window_soon),
    .retire           (retire),
    .retire_base1     (retire_base1),
    .retire_sign1     (retire_sign1),
    .retire_shift1    (retire_shift1),
    .retire_base2     (retire_base2),
    .retire_sign2     (retire_sign2),
    .retire_shift2    (retire_shift2),
    .retire_two_stage (retire_two_stage),
    .retire_set       (retire_set),
    .retire_first     (retire_first),
    .retire_last      (retire_last),
    .retire_half      (retire_half),
    .sh_scale         (sh_scale),
    .dc_valid         (dc_valid),
    .dc_lane          (dc_lane),
    .dc_set           (dc_set),
    .dc_first         (dc_first),
    .dc_last          (dc_last),
    .dc_half          (dc_half)
  );

  // CODEBOOK IMAGE
  // The bench keeps its own copy of every codebook, indexed as the
  // specification names it, and writes the macros through their models.
  logic [31:0] codebook [2][4][256];   // stage, codebook, index

  function automatic logic [31:0] random_vector();
    return $urandom();
  endfunction

  for (genvar stage = 0; stage < 2; stage++) begin : g_image
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      initial begin
        wait (running);
        for (int cb = 0; cb < 4; cb++) begin
          for (int high = 0; high < 64; high++) begin
            u_gather.g_stage[stage].g_bank[bank].u_ram.u_macro.mem[cb*64 + high] = codebook[stage][cb][high*4 + bank];
          end
        end
      end
    end
  end

  initial begin
    for (int stage = 0; stage < 2; stage++) begin
      for (int cb = 0; cb < 4; cb++) begin
        for (int index = 0; index < 256; index++) begin
          codebook[stage][cb][index] = random_vector();
        end
      end
    end
  end

  // DESCRIPTORS
  typedef struct {
    bit       two_stage;
    bit [1:0] cb1;
    bit [1:0] cb2;
    bit [7:0] scale;
  } descriptor_t;

  descriptor_t descriptor [2];

  // EXPECTED BEATS
  typedef struct {
    logic [511:0] lanes;
    bit           set;
    bit           first;
    bit           last;
    bit           half;
    longint       accepted;
  } beat_t;

  beat_t expected [$];

  function automatic int element(logic [15:0] code, logic [31:0] word, int i);
    int base;
    bit sign;
    base = int'(word[4*i +: 4]);
    sign = (i == 7) ? ^code[14:8] : code[8+i];
    return (sign ? -2 * base : 2 * base) + (code[15] ? 1 : -1);
  endfunction

  function automatic logic [511:0] lanes_of(logic [63:0] stage1, logic [63:0] residual, descriptor_t d);
    logic [511:0] lanes;
    for (int k = 0; k < 4; k++) begin
      logic [15:0] code1;
      logic [15:0] code2;
      code1 = stage1[16*k +: 16];
      code2 = residual[16*k +: 16];
      for (int i = 0; i < 8; i++) begin
        int w;
        w = 256 * element(code1, codebook[0][d.cb1][code1[7:0]], i);
        if (d.two_stage) begin
          w = w + int'(d.scale) * element(code2, codebook[1][d.cb2][code2[7:0]], i);
        end
        lanes[16*(8*k+i) +: 16] = 16'(w);
      end
    end
    return lanes;
  endfunction

  // PORT-SIDE TENSOR TRACKING
  bit bench_ptr = 1'b0;
  bit bench_in_tensor = 1'b0;
  bit bench_parity = 1'b0;
  int frame_errors_expected = 0;
  int frame_errors_seen = 0;
  bit starts [$];                        // set of each tensor start still to be signalled
  int start_errors = 0;

  always @(posedge core_clk) begin
    if (running && s_axis_tvalid && s_axis_tready) begin
      descriptor_t d;
      bit          honoured;
      beat_t       beat;
      d = descriptor[bench_ptr];
      honoured = s_axis_tlast && (!d.two_stage || bench_parity);
      if (s_axis_tlast && !honoured) begin
        frame_errors_expected++;
      end
      beat.set      = bench_ptr;
      beat.accepted = cycle;
      if (!bench_in_tensor) begin
        starts.push_back(bench_ptr);
      end
      if (d.two_stage) begin
        beat.lanes = lanes_of(s_axis_tdata[63:0], s_axis_tdata[127:64], d);
        beat.first = !bench_in_tensor;
        beat.last  = honoured;
        beat.half  = bench_parity;
        expected.push_back(beat);
      end else begin
        beat.lanes = lanes_of(s_axis_tdata[63:0], 64'd0, d);
        beat.first = !bench_in_tensor;
        beat.last  = 1'b0;
        beat.half  = 1'b0;
        expected.push_back(beat);
        beat.lanes = lanes_of(s_axis_tdata[127:64], 64'd0, d);
        beat.first = 1'b0;
        beat.last  = honoured;
        beat.half  = 1'b1;
        expected.push_back(beat);
      end
      bench_parity    = d.two_stage && !bench_parity && !honoured;
      bench_in_tensor = !honoured;
      if (honoured) begin
        bench_ptr = !bench_ptr;
      end
    end
    if (running && frame_err) begin
      frame_errors_seen++;
    end
    if (running && !rst && tensor_start) begin
      if (starts.size() == 0 || starts[0] != tensor_start_set) begin
        $display("ERROR cycle %0d: tensor start on set %b not expected", cycle, tensor_start_set);
        start_errors++;
      end else begin
        void'(starts.pop_front());
      end
    end
  end

  // CONTROL EMULATION
  // Arming clears one edge after tensor_start, as a registered control unit
  // would; a set is free again when its last beat leaves decode.
  always @(posedge core_clk) begin
    if (running && tensor_start) begin
      armed[tensor_start_set]  <= 1'b0;
      active[tensor_start_set] <= 1'b1;
    end
    if (running && dc_valid && adv && dc_last) begin
      active[dc_set] <= 1'b0;
    end
  end

  // OUTPUT CHECK
  int      errors = 0;
  int      checks = 0;
  longint  received = 0;
  longint  first_out = -1;
  longint  last_out = -1;
  longint  latency_first = -1;

  always @(posedge core_clk) begin
    if (running && !rst && dc_valid && adv) begin
      beat_t want;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: decoded beat with none expected", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        checks++;
        if (dc_lane !== want.lanes || dc_set !== want.set || dc_first !== want.first
            || dc_last !== want.last || dc_half !== want.half) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR cycle %0d beat %0d: set %b/%b first %b/%b last %b/%b half %b/%b",
                     cycle, received, dc_set, want.set, dc_first, want.first, dc_last, want.last,
                     dc_half, want.half);
            for (int lane = 0; lane < 32; lane++) begin
              if (dc_lane[16*lane +: 16] !== want.lanes[16*lane +: 16]) begin
                $display("  lane %0d: got %0d want %0d", lane, $signed(dc_lane[16*lane +: 16]),
                         $signed(want.lanes[16*lane +: 16]));
              end
            end
          end
        end
        if (latency_first < 0) begin
          latency_first = cycle - want.accepted;
        end
      end
      if (first_out < 0) begin
        first_out = cycle;
      end
      last_out = cycle;
      received++;
    end
  end

  // RULE CHECKS
  // Bank queues never hold more than eight requests, and the FIFO is never
  // written while full or read while empty.
  for (genvar stage = 0; stage < 2; stage++) begin : g_check
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      always @(posedge core_clk) begin
        if (running && u_gather.g_stage[stage].g_bank[bank].u_queue.count > 4'd8) begin
          $display("ERROR cycle %0d: queue %0d.%0d holds %0d", cycle, stage, bank,
                   u_gather.g_stage[stage].g_bank[bank].u_queue.count);
          errors++;
        end
      end
    end
  end

  // GATHER RULES
  // Restated from the rules, on the queue counts, window state and load
  // state: a beat dispatches exactly when the tail entry is free or retires
  // this cycle and every bank's count, less a pop that is not held by a
  // load, plus its demand is at most 8; a load takes its bank exactly when
  // the queue is empty or it has waited 16 cycles, and the queue then holds;
  // a return fills a busy entry's used slot that is still empty.
  localparam int Beats = 8;               // the gather's REORDER_BEATS

  logic [3:0] bank_count [8];
  logic       bank_take [8];
  logic       bank_return [8];
  logic [2:0] bank_entry [8];
  logic [1:0] bank_lookup [8];
  logic [7:0] entry_filled [Beats];

  for (genvar stage = 0; stage < 2; stage++) begin : g_rule_bank
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_count[4*stage+bank]  = u_gather.g_stage[stage].g_bank[bank].u_queue.count;
      assign bank_take[4*stage+bank]   = u_gather.g_stage[stage].g_bank[bank].u_queue.take;
      assign bank_return[4*stage+bank] = u_gather.g_stage[stage].g_bank[bank].u_queue.return_valid;
      assign bank_entry[4*stage+bank]  = u_gather.g_stage[stage].g_bank[bank].u_queue.return_entry;
      assign bank_lookup[4*stage+bank] = u_gather.g_stage[stage].g_bank[bank].u_queue.return_lookup;
    end
  end

  for (genvar e = 0; e < Beats; e++) begin : g_rule_entry
    assign entry_filled[e] = u_gather.u_window.g_entry[e].filled;
  end

  int load_waited = 0;

  always @(posedge core_clk) begin
    if (running && !rst) begin
      bit       fits;
      bit       complete;
      bit       retire_now;
      logic [2:0] head;
      logic [2:0] tail;
      logic [7:0] busy;
      int       target;
      head = u_gather.u_window.head;
      tail = u_gather.u_window.tail;
      busy = u_gather.u_window.entry_busy;

      // window
      complete = &entry_filled[head][3:0] && (!u_gather.u_window.entry_side[head][4] || &entry_filled[head][7:4]);
      retire_now = adv && busy[head] && complete;
      if (retire !== retire_now) begin
        $display("ERROR cycle %0d: retire %b, the rule gives %b", cycle, retire, retire_now);
        errors++;
      end

      // dispatch
      fits = issue_valid && (!busy[tail] || retire_now);
      for (int port = 0; port < 8; port++) begin
        int demand;
        int pop;
        demand = 0;
        for (int k = 0; k < 4; k++) begin
          logic [15:0] code;
          code = (port < 4) ? issue_stage1[16*k +: 16] : issue_residual[16*k +: 16];
          if ((port < 4 || issue_two_stage) && code[1:0] == 2'(port % 4)) begin
            demand++;
          end
        end
        pop = (bank_count[port] != 0 && !bank_take[port]) ? 1 : 0;
        if (int'(bank_count[port]) - pop + demand > 8) begin
          fits = 1'b0;
        end
      end
      if (issue_take !== fits) begin
        $display("ERROR cycle %0d: dispatch %b, the rule gives %b", cycle, issue_take, fits);
        errors++;
      end

      // loads
      target = 4 * int'(cl_stage) + int'(cl_index[1:0]);
      for (int port = 0; port < 8; port++) begin
        bit due;
        due = u_gather.load_request && port == target && (bank_count[port] == 0 || load_waited == 16);
        if (bank_take[port] !== due) begin
          $display("ERROR cycle %0d: bank %0d take %b, the rule gives %b (waited %0d)", cycle, port,
                   bank_take[port], due, load_waited);
          errors++;
        end
      end
      if (load_waited > 16) begin
        $display("ERROR cycle %0d: load waited %0d cycles", cycle, load_waited);
        errors++;
      end
      load_waited = (u_gather.load_request && !bank_take[target]) ? load_waited + 1 : 0;

      // returns
      for (int port = 0; port < 8; port++) begin
        if (bank_return[port]) begin
          int e;
          int slot;
          e = int'(bank_entry[port]);
          slot = 4 * (port / 4) + int'(bank_lookup[port]);
          if (!busy[e] || (slot >= 4 && !u_gather.u_window.entry_side[e][4]) || entry_filled[e][slot]) begin
            $display("ERROR cycle %0d: bank %0d returns into entry %0d slot %0d (busy %b filled %b)", cycle,
                     port, e, slot, busy[e], entry_filled[e]);
            errors++;
          end
        end
      end
    end
  end

  // FILL AND STALL TIMES
  // A request is queued the cycle after dispatch, has at most seven ahead
  // of it, which pop one a cycle but for one cycle a load may hold, then
  // pops itself, spends a cycle in the address register and one in the read,
  // and shows as filled in the next: every entry must be complete within
  // 1+7+1+1+1+1 = 12 cycles of the cycle it was dispatched in. The stall time of an
  // offered beat, leaving out cycles with a full window and adv low, is
  // measured and printed.
  longint dispatched_at [Beats];
  bit     timed [Beats];
  int     fill_worst = 0;
  int     stall_worst = 0;
  int     stall = 0;

  always @(posedge core_clk) begin
    if (running && !rst) begin
      for (int e = 0; e < Beats; e++) begin
        bit done;
        done = &entry_filled[e][3:0] && (!u_gather.u_window.entry_side[e][4] || &entry_filled[e][7:4]);
        if (u_gather.u_window.entry_busy[e] && !timed[e] && done) begin
          timed[e] = 1'b1;
          if (int'(cycle - dispatched_at[e]) > fill_worst) begin
            fill_worst = int'(cycle - dispatched_at[e]);
          end
        end
      end
      if (issue_take) begin
        dispatched_at[u_gather.u_window.tail] = cycle;
        timed[u_gather.u_window.tail] = 1'b0;
      end
      if (issue_valid && !issue_take && !(u_gather.u_window.entry_busy[u_gather.u_window.tail] && !adv)) begin
        stall++;
        stall_worst = stall > stall_worst ? stall : stall_worst;
      end else if (!issue_valid || issue_take) begin
        stall = 0;
      end
    end
  end

  // No beat is taken while the intake is in reset, or once a test has held
  // it for a cycle (tready is a register, so the first held cycle may take one).
  bit bist_held = 1'b0;

  always @(posedge core_clk) begin
    bist_held <= bist_busy;
    if (running && s_axis_tvalid && s_axis_tready && (rst || bist_held)) begin
      $display("ERROR cycle %0d: beat taken while %s", cycle, rst ? "in reset" : "held for the test");
      errors++;
    end
  end

  always @(posedge core_clk) begin
    if (running && u_intake.fifo_write && u_intake.fifo_count == 8'd128) begin
      $display("ERROR cycle %0d: FIFO written while full", cycle);
      errors++;
    end
    if (running && u_intake.fifo_count > 8'd128) begin
      $display("ERROR cycle %0d: FIFO count %0d", cycle, u_intake.fifo_count);
      errors++;
    end
  end

  // STREAM SOURCE
  typedef struct {
    logic [127:0] data;
    bit           last;
  } input_t;

  input_t source [$];
  int     gap_percent = 0;
  int     stall_percent = 0;
  bit     took = 1'b0;

  always @(posedge core_clk) begin
    took <= s_axis_tvalid && s_axis_tready;
  end

  always @(negedge core_clk) begin
    if (took) begin
      void'(source.pop_front());
    end
    if (s_axis_tvalid && !took) begin
      // keep the offered beat
    end else if (source.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= source[0].data;
      s_axis_tlast  <= source[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    adv <= ($urandom_range(99) >= stall_percent);
  end

  // CODE MAKERS
  function automatic logic [15:0] random_code();
    return 16'($urandom());
  endfunction

  // Four codes in four different banks: a random row and a permuted bank.
  function automatic logic [63:0] spread_codes();
    logic [63:0] codes;
    int          order [4];
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int k = 0; k < 4; k++) begin
      logic [15:0] code;
      code = random_code();
      code[1:0] = 2'(order[k]);
      codes[16*k +: 16] = code;
    end
    return codes;
  endfunction

  // TENSOR SEQUENCE
  typedef enum { CODES_RANDOM, CODES_SPREAD, CODES_ZERO, CODES_BANK0 } codes_t;

  codes_t kind_list [2] = '{CODES_SPREAD, CODES_ZERO};
  bit     arm_next = 1'b0;

  task automatic add_tensor(bit two_stage, int beats, codes_t kind);
    for (int n = 0; n < beats; n++) begin
      input_t beat;
      if (kind == CODES_SPREAD) begin
        beat.data = {spread_codes(), spread_codes()};
      end else begin
        beat.data = {$urandom(), $urandom(), $urandom(), $urandom()};
        for (int k = 0; k < 8; k++) begin
          if (kind == CODES_ZERO) begin
            beat.data[16*k +: 8] = 8'd0;
          end
          if (kind == CODES_BANK0) begin
            beat.data[16*k +: 2] = 2'd0;
          end
        end
      end
      beat.last = (n == beats - 1);
      source.push_back(beat);
    end
  endtask

  // Arms the set of the next tensor once it is free, as software would.
  task automatic arm(bit set, descriptor_t d);
    while (armed[set] || active[set]) begin
      @(negedge core_clk);
    end
    descriptor[set] = d;
    sh_two_stage[set] = d.two_stage;
    sh_cb1[2*set +: 2] = d.cb1;
    sh_cb2[2*set +: 2] = d.cb2;
    sh_scale[8*set +: 8] = d.scale;
    @(negedge core_clk);
    armed[set] = 1'b1;
  endtask

  // Arms the next set and queues the tensor's beats behind those already queued.
  task automatic tensor(descriptor_t d, int beats, codes_t kind);
    arm(arm_next, d);
    arm_next = !arm_next;
    add_tensor(d.two_stage, beats, kind);
  endtask

  bit low_codebooks = 1'b0;              // tensors read codebooks 0 and 1 only

  function automatic descriptor_t random_descriptor(bit two_stage);
    descriptor_t d;
    d.two_stage = two_stage;
    d.cb1 = low_codebooks ? 2'($urandom_range(1)) : 2'($urandom());
    d.cb2 = low_codebooks ? 2'($urandom_range(1)) : 2'($urandom());
    d.scale = 8'($urandom());
    return d;
  endfunction

  task automatic drain(int limit);
    int quiet;
    quiet = 0;
    while ((source.size() != 0 || expected.size() != 0) && quiet < limit) begin
      @(posedge core_clk);
      quiet = (dc_valid && adv) ? 0 : quiet + 1;
    end
    if (source.size() != 0 || expected.size() != 0) begin
      $display("ERROR: stream stuck with %0d beats unsent and %0d beats expected", source.size(),
               expected.size());
      errors++;
    end
    repeat (5) @(posedge core_clk);
  endtask

  // Clears what the bench expects, as a core reset clears the units.
  function automatic void forget_stream();
    source.delete();
    expected.delete();
    starts.delete();
    s_axis_tvalid <= 1'b0;
    bench_ptr       = 1'b0;
    bench_in_tensor = 1'b0;
    bench_parity    = 1'b0;
    arm_next        = 1'b0;
    armed           = 2'b00;
    active          = 2'b00;
  endfunction

  task automatic reset_units();
    rst_early = 1'b1;
    @(negedge core_clk);
    rst = 1'b1;
    forget_stream();
    repeat (8) @(negedge core_clk);
    rst_early = 1'b0;
    @(negedge core_clk);
    rst = 1'b0;
    repeat (2) @(negedge core_clk);
    running = 1'b1;
  endtask

  function automatic void start_rate();
    first_out = -1;
    last_out = -1;
    received = 0;
  endfunction

  function automatic real rate();
    if (received < 2) begin
      return 0.0;
    end
    return 32.0 * real'(received - 1) / real'(last_out - first_out);
  endfunction

  // CODEBOOK LOADS
  int load_worst = 0;

  task automatic load_word(bit stage, bit [1:0] cb, bit [7:0] index, logic [31:0] data);
    longint start;
    int     took_cycles;
    @(negedge core_clk);
    cl_valid = 1'b1;
    cl_stage = stage;
    cl_cb    = cb;
    cl_index = index;
    cl_data  = data;
    start    = cycle;
    do begin
      @(posedge core_clk);
    end while (!cl_done);
    took_cycles = int'(cycle - start);
    if (took_cycles > load_worst) begin
      load_worst = took_cycles;
    end
    codebook[stage][cb][index] = data;
    @(negedge core_clk);
    cl_valid = 1'b0;
  endtask

  // MACRO ENABLES
  function automatic longint residual_enables();
    return u_gather.g_stage[1].g_bank[0].u_ram.u_macro.enable_cycles
         + u_gather.g_stage[1].g_bank[1].u_ram.u_macro.enable_cycles
         + u_gather.g_stage[1].g_bank[2].u_ram.u_macro.enable_cycles
         + u_gather.g_stage[1].g_bank[3].u_ram.u_macro.enable_cycles;
  endfunction

  function automatic longint fifo_enables();
    return u_intake.u_fifo_low.u_macro.enable_cycles + u_intake.u_fifo_high.u_macro.enable_cycles;
  endfunction

  // CONTROL OUTPUTS AFTER RESET
  function automatic bit outputs_known();
    return !$isunknown({s_axis_tready, set_ptr, tensor_start, frame_err, beat_in, issue_valid,
                        issue_soon, issue_take, bank_wait, cl_done, window_soon, retire, dc_valid,
                        intake_root_en, gather_root_en, decode_root_en});
  endfunction

  // TESTS
  string test;
  int    failures = 0;
  int    passes = 0;

  task automatic verdict(string name, bit ok);
    errors += start_errors;
    start_errors = 0;
    if (ok && errors == 0) begin
      $display("PASS %s", name);
      passes++;
    end else begin
      $display("FAIL %s (%0d data errors)", name, errors);
      failures++;
    end
    errors = 0;
  endtask

  // One block into an empty pipeline: the first beat must show on dc_valid
  // nine cycles after the cycle it was accepted in.
  task automatic test_latency();
    longint fifo_start;
    fifo_start = fifo_enables();
    latency_first = -1;
    tensor(random_descriptor(1'b1), 2, CODES_SPREAD);
    drain(200);
    $display("latency two-stage %0d cycles", latency_first);
    verdict("latency_two_stage", latency_first == 9);
    latency_first = -1;
    tensor(random_descriptor(1'b0), 1, CODES_SPREAD);
    drain(200);
    $display("latency single-stage %0d cycles", latency_first);
    verdict("latency_single_stage", latency_first == 9);
    verdict("fifo_bypass_only", fifo_enables() == fifo_start);
  endtask

  task automatic stream_rate(string name, bit two_stage, int beats, codes_t kind, real floor);
    real measured;
    start_rate();
    tensor(random_descriptor(two_stage), beats, kind);
    drain(500);
    measured = rate();
    $display("rate %s %0.2f weights a cycle over %0d beats", name, measured, received);
    verdict(name, measured >= floor);
  endtask

  task automatic test_single_stage();
    longint earlier;
    earlier = residual_enables();
    stream_rate("single_stage", 1'b0, 1000, CODES_RANDOM, 15.9);
    $display("residual bank enables during single-stage %0d", residual_enables() - earlier);
    verdict("residual_banks_idle", residual_enables() == earlier);
  endtask

  // Random tensors of both kinds, random gaps and random back-pressure,
  // with loads into the two codebooks that no tensor reads meanwhile.
  bit loading = 1'b0;

  task automatic background_loads();
    while (loading) begin
      repeat ($urandom_range(30)) @(negedge core_clk);
      load_word(1'($urandom()), 2'd2 + 2'($urandom_range(1)), 8'($urandom()), random_vector());
    end
  endtask

  task automatic test_mixed();
    gap_percent = 30;
    stall_percent = 30;
    low_codebooks = 1'b1;
    loading = 1'b1;
    fork
      background_loads();
    join_none
    for (int t = 0; t < 12; t++) begin
      bit two_stage;
      int beats;
      two_stage = 1'($urandom());
      beats = two_stage ? 2 * $urandom_range(1, 60) : $urandom_range(1, 60);
      tensor(random_descriptor(two_stage), beats, t % 3 == 0 ? CODES_SPREAD : CODES_RANDOM);
      while (source.size() > 40) begin
        @(negedge core_clk);
      end
    end
    drain(2000);
    loading = 1'b0;
    wait fork;
    low_codebooks = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    verdict("mixed_backpressure", expected.size() == 0 && starts.size() == 0);
  endtask

  // A two-stage tlast on the first beat of a block is ignored and counted.
  task automatic test_frame_err();
    int seen;
    seen = frame_errors_seen;
    tensor(random_descriptor(1'b1), 4, CODES_RANDOM);
    source[0].last = 1'b1;
    drain(300);
    repeat (3) @(posedge core_clk);
    verdict("frame_err", frame_errors_seen == seen + 1 && frame_errors_expected == frame_errors_seen);
  endtask

  // Loads into codebooks the running tensor does not read, under a
  // conflict-free stream and under an all-zero index stream, where bank 0 of
  // the first stage is never idle; then a tensor reads the loaded words.
  task automatic test_load();
    descriptor_t d;
    int idle_worst;
    d.two_stage = 1'b1;
    d.cb1 = 2'd0;
    d.cb2 = 2'd1;
    d.scale = 8'd77;

    // idle slice: the request is registered, takes the empty bank, writes
    load_worst = 0;
    for (int n = 0; n < 8; n++) begin
      repeat ($urandom_range(3)) @(negedge core_clk);
      load_word(1'(n / 4), 2'd2, 8'(n), random_vector());
    end
    idle_worst = load_worst;
    load_worst = 0;
    $display("load into an idle slice %0d cycles", idle_worst);
    verdict("load_idle", idle_worst <= 4);
    foreach (kind_list[n]) begin
      tensor(d, 600, kind_list[n]);
      repeat (40) @(negedge core_clk);
      for (int n2 = 0; n2 < 20; n2++) begin
        repeat ($urandom_range(7)) @(negedge core_clk);
        load_word(1'($urandom()), 2'd2 + 2'($urandom_range(1)), 8'(4 * $urandom_range(63)), random_vector());
      end
      drain(1000);
    end
    // In the all-zero stream bank 0 is never idle, so a load is registered
    // (1 cycle), waits 16, takes the bank and writes (2) before cl_done.
    $display("load worst case %0d cycles from request to completion", load_worst);
    verdict("load_bound", load_worst == 19);
    d.cb1 = 2'd2;
    d.cb2 = 2'd3;
    tensor(d, 400, CODES_BANK0);
    drain(1000);
    verdict("load_data", 1'b1);
  endtask

  // A core reset in mid-stream, with gaps and back-pressure; the tensors
  // after it start again on set 0 and must decode exactly.
  task automatic test_reset();
    gap_percent = 20;
    stall_percent = 20;
    tensor(random_descriptor(1'b1), 400, CODES_RANDOM);
    tensor(random_descriptor(1'b0), 200, CODES_RANDOM);
    repeat ($urandom_range(60, 400)) @(negedge core_clk);
    reset_units();
    verdict("known_after_reset", outputs_known());
    tensor(random_descriptor(1'b1), 60, CODES_RANDOM);
    tensor(random_descriptor(1'b0), 30, CODES_SPREAD);
    drain(2000);
    gap_percent = 0;
    stall_percent = 0;
    verdict("reset_mid_stream", expected.size() == 0 && starts.size() == 0);
  endtask

  // A memory test started in mid-tensor: intake stops, what it took drains,
  // and after the test the next tensor starts on the same set as a new one.
  task automatic test_bist_abort();
    tensor(random_descriptor(1'b1), 300, CODES_RANDOM);
    repeat ($urandom_range(40, 200)) @(negedge core_clk);
    bist_busy = 1'b1;
    repeat (60) @(negedge core_clk);
    source.delete();
    s_axis_tvalid <= 1'b0;
    drain(500);
    bist_sel = 1'b1;
    repeat (20) @(negedge core_clk);
    bist_sel = 1'b0;
    repeat (4) @(negedge core_clk);
    bist_busy = 1'b0;
    bench_in_tensor = 1'b0;
    bench_parity    = 1'b0;
    arm_next        = bench_ptr;
    armed           = 2'b00;
    active          = 2'b00;
    tensor(random_descriptor(1'b1), 40, CODES_RANDOM);
    tensor(random_descriptor(1'b0), 20, CODES_RANDOM);
    drain(1000);
    verdict("bist_abort", expected.size() == 0 && starts.size() == 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    reset_units();
    verdict("known_after_first_reset", outputs_known());
    if (test == "all" || test == "latency") begin
      test_latency();
    end
    if (test == "all" || test == "rate") begin
      stream_rate("conflict_free", 1'b1, 2000, CODES_SPREAD, 31.9);
      stream_rate("random_two_stage", 1'b1, 4000, CODES_RANDOM, 24.0);
    end
    if (test == "all" || test == "single") begin
      test_single_stage();
    end
    if (test == "all" || test == "frame_err") begin
      test_frame_err();
    end
    if (test == "all" || test == "load") begin
      test_load();
    end
    if (test == "all" || test == "mixed") begin
      test_mixed();
    end
    if (test == "all" || test == "reset") begin
      test_reset();
    end
    if (test == "all" || test == "bist") begin
      test_bist_abort();
    end
    $display("entry fill worst case %0d cycles after dispatch, stall worst case %0d cycles", fill_worst,
             stall_worst);
    verdict("fill_bound", fill_worst <= 12);
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

  initial begin
    #50000000;
    $display("ERROR: time-out");
    $display("%0d passed, %0d failed", passes, failures + 1);
    $finish;
  end

endmodule
