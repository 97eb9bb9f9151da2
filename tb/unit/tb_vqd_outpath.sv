// Unit testbench of the Hadamard, sign flip, BF16 and output buffer chain.
module tb_vqd_outpath;

  timeunit 1ns;
  timeprecision 1ps;

  import vqd_outpath_ref::*;

  localparam int MaxWeight = 15841;

  // CLOCK, RESET AND ROOT GATES
  logic       core_clk = 1'b0;
  logic       rst = 1'b1;
  logic       rst_early = 1'b1;
  logic       scan_en = 1'b0;
  logic [3:0] root_en;
  logic [3:0] root_clk;

  always #0.5 core_clk = ~core_clk;

  for (genvar unit = 0; unit < 4; unit++) begin : g_root
    vqd_icg u_root_gate (
      .clk  (core_clk),
      .en   (root_en[unit] | rst),
      .se   (scan_en),
      .gclk (root_clk[unit])
    );
  end

  // DUT
  logic         adv;
  logic         dc_root_en;
  logic         dc_valid = 1'b0;
  logic [511:0] dc_lane;
  logic         dc_set;
  logic         dc_first;
  logic         dc_last;
  logic         dc_half;

  logic         hd_busy;
  logic         hd_next_valid;
  logic         hd_next_set;
  logic         hd_next_first;
  logic         hd_next_half;
  logic         hd_valid;
  logic [671:0] hd_lane;
  logic         hd_set;
  logic         hd_last;
  logic         hd_half;

  logic [15:0]  sh_rowlen;
  logic [11:0]  sh_exp;
  logic         sl_valid = 1'b0;
  logic         sl_set;
  logic [6:0]   sl_addr;
  logic [63:0]  sl_data;
  logic         sl_done;
  logic [1:0]   bist_err;

  logic         sf_busy;
  logic         sf_valid;
  logic [671:0] sf_lane;
  logic         sf_set;
  logic         sf_last;

  logic         bf_busy;
  logic         bf_valid;
  logic [511:0] bf_data;
  logic         bf_set;
  logic         bf_last;

  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [511:0] out_data;
  logic         out_last;
  logic         tensor_done;
  logic         tensor_done_set;
  logic         beat_out;
  logic         out_stall;

  vqd_hadamard u_hadamard (
    .core_clk      (core_clk),
    .clk           (root_clk[0]),
    .rst           (rst),
    .scan_en       (scan_en),
    .root_en       (root_en[0]),
    .adv           (adv),
    .dc_root_en    (dc_root_en),
    .dc_valid      (dc_valid),
    .dc_lane       (dc_lane),
    .dc_set        (dc_set),
    .dc_first      (dc_first),
    .dc_last       (dc_last),
    .dc_half       (dc_half),
    .hd_busy       (hd_busy),
    .hd_next_valid (hd_next_valid),
    .hd_next_set   (hd_next_set),
    .hd_next_first (hd_next_first),
    .hd_next_half  (hd_next_half),
    .hd_valid      (hd_valid),
    .hd_lane       (hd_lane),
    .hd_set        (hd_set),
    .hd_last       (hd_last),
    .hd_half       (hd_half)
  );

  vqd_signflip u_signflip (
    .core_clk      (core_clk),
    .clk           (root_clk[1]),
    .rst           (rst),
    .scan_en       (scan_en),
    .root_en       (root_en[1]),
    .adv           (adv),
    .hd_busy       (hd_busy),
    .hd_next_valid (hd_next_valid),
    .hd_next_set   (hd_next_set),
    .hd_next_first (hd_next_first),
    .hd_next_half  (hd_next_half),
    .hd_valid      (hd_valid),
    .hd_lane       (hd_lane),
    .hd_set        (hd_set),
    .hd_last       (hd_last),
    .hd_half       (hd_half),
    .sh_rowlen     (sh_rowlen),
    .sl_valid      (sl_valid),
    .sl_set        (sl_set),
    .sl_addr       (sl_addr),
    .sl_data       (sl_data),
    .sl_done       (sl_done),
    .bist_sel      (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (8'd0),
    .bist_bit      (1'b0),
    .bist_err      (bist_err),
    .sf_busy       (sf_busy),
    .sf_valid      (sf_valid),
    .sf_lane       (sf_lane),
    .sf_set        (sf_set),
    .sf_last       (sf_last)
  );

  vqd_bf16 u_bf16 (
    .core_clk (core_clk),
    .clk      (root_clk[2]),
    .rst      (rst),
    .scan_en  (scan_en),
    .root_en  (root_en[2]),
    .adv      (adv),
    .sf_busy  (sf_busy),
    .sf_valid (sf_valid),
    .sf_lane  (sf_lane),
    .sf_set   (sf_set),
    .sf_last  (sf_last),
    .sh_exp   (sh_exp),
    .bf_busy  (bf_busy),
    .bf_valid (bf_valid),
    .bf_data  (bf_data),
    .bf_set   (bf_set),
    .bf_last  (bf_last)
  );

  vqd_outbuf u_outbuf (
    .core_clk        (core_clk),
    .clk             (root_clk[3]),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .root_en         (root_en[3]),
    .bf_busy         (bf_busy),
    .bf_valid        (bf_valid),
    .bf_data         (bf_data),
    .bf_set          (bf_set),
    .bf_last         (bf_last),
    .adv             (adv),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .tensor_done     (tensor_done),
    .tensor_done_set (tensor_done_set),
    .beat_out        (beat_out),
    .out_stall       (out_stall)
  );

  // SCOREBOARD STATE
  typedef struct {
    logic [511:0] lanes;
    logic         set;
    logic         first;
    logic         last;
    logic         half;
  } beat_t;

  typedef struct {
    logic [511:0] data;
    logic         last;
    logic         set;
  } expect_t;

  beat_t   source_queue [$];
  expect_t expect_queue [$];
  int      errors = 0;
  int      beats_checked = 0;
  int      in_use [2] = '{0, 0};
  int      blocks_sent [2] = '{0, 0};
  int      words_loaded [2] = '{0, 0};
  int      offer_percent = 100;
  int      ready_percent = 100;
  bit      plant_fault = 1'b0;

  logic [7:0]  rowlen [2];
  int          exp_offset [2];
  logic [63:0] signs [2][128];

  assign sh_rowlen = {rowlen[1], rowlen[0]};
  assign sh_exp    = {6'(exp_offset[1]), 6'(exp_offset[0])};

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // DECODE SIDE
  // The source keeps one beat staged ahead of dc_*, which is what the
  // decode's own root enable announces one cycle early.
  beat_t staged;
  logic  staged_valid = 1'b0;

  assign dc_root_en = staged_valid;

  always @(posedge core_clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      dc_valid     <= 1'b0;
    end else if (adv) begin
      dc_valid <= staged_valid;
      dc_lane  <= staged.lanes;
      dc_set   <= staged.set;
      dc_first <= staged.first;
      dc_last  <= staged.last;
      dc_half  <= staged.half;
      if (source_queue.size() > 0 && $urandom_range(99) < offer_percent) begin
        staged       <= source_queue.pop_front();
        staged_valid <= 1'b1;
      end else begin
        staged_valid <= 1'b0;
      end
    end
  end

  // ENGINE SIDE
  always @(posedge core_clk) begin
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // OUTPUT CHECKS
  // Data registers load during reset, so the hold checks start one cycle
  // after the reset has ended.
  logic         held_valid = 1'b0;
  logic         held_ready = 1'b0;
  logic [511:0] held_data;
  logic         held_last;
  logic [1:0]   reset_recent = 2'b10;           // no cycle before the first edge
  logic         last_taken = 1'b0;
  logic         last_set = 1'b0;
  logic         taken = 1'b0;
  logic         stalled = 1'b0;
  int           idle_cycles = 0;

  always @(posedge core_clk) begin
    if (reset_recent[0] && out_valid) begin
      fail("out_valid high in reset or in the cycle after it");
    end
    if (reset_recent == 2'b00) begin
      if (held_valid && !held_ready && !out_valid) begin
        fail("out_valid fell before the beat was taken");
      end
      if ((held_valid && !held_ready) || !out_valid) begin
        if (out_data !== held_data || out_last !== held_last) begin
          fail("out_data or out_last changed while a beat waited or out_valid was low");
        end
      end
    end

    if (!rst) begin
      if (tensor_done !== last_taken) begin
        fail("tensor_done does not follow the taken out_last beat");
      end
      if (tensor_done && tensor_done_set !== last_set) begin
        fail("tensor_done_set differs from the set of the last beat");
      end
      if (beat_out !== taken) begin
        fail("beat_out does not follow the taken beat");
      end
      if (out_stall !== stalled) begin
        fail("out_stall does not follow out_valid without out_ready");
      end
    end

    last_taken <= 1'b0;
    if (out_valid && out_ready && !rst_early && !rst) begin
      if (expect_queue.size() == 0) begin
        fail("output beat with nothing expected");
      end else begin
        expect_t expected;
        expected = expect_queue.pop_front();
        beats_checked++;
        if (out_data !== expected.data) begin
          for (int lane = 0; lane < 32; lane++) begin
            if (out_data[16*lane +: 16] !== expected.data[16*lane +: 16]) begin
              fail($sformatf("beat %0d lane %0d: got %h, expected %h", beats_checked, lane,
                             out_data[16*lane +: 16], expected.data[16*lane +: 16]));
              break;
            end
          end
        end
        if (out_last !== expected.last) begin
          fail($sformatf("beat %0d: out_last %b, expected %b", beats_checked, out_last, expected.last));
        end
        if (expected.last) begin
          in_use[expected.set]--;
        end
        last_taken <= out_last;
        last_set   <= expected.set;
      end
    end

    held_valid   <= out_valid;
    held_ready   <= out_ready;
    held_data    <= out_data;
    held_last    <= out_last;
    reset_recent <= {reset_recent[0], rst_early | rst};
    taken        <= out_valid & out_ready & !rst;
    stalled      <= out_valid & !out_ready & !rst;

    idle_cycles <= (out_valid && out_ready) || expect_queue.size() == 0 ? 0 : idle_cycles + 1;
    if (idle_cycles > 20000) begin
      $fatal(1, "no output for 20000 cycles with %0d beats expected", expect_queue.size());
    end
  end

  // LATENCY AND RATE
  // After each reset the first beat in and the first beat out are timed.
  // The latency through the four units is 8 cycles: the wait for the second
  // half, three Hadamard stages, the sign flip, two BF16 stages and the
  // output register.
  int cycle = 0;
  int first_in_cycle = -1;
  int first_out_cycle = -1;
  int take_cycles [$];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      first_in_cycle  <= -1;
      first_out_cycle <= -1;
    end else begin
      if (dc_valid && first_in_cycle < 0) begin
        first_in_cycle <= cycle;
      end
      if (out_valid && first_out_cycle < 0) begin
        first_out_cycle <= cycle;
        if (cycle - first_in_cycle != 8) begin
          fail($sformatf("latency %0d cycles, expected 8", cycle - first_in_cycle));
        end
      end
      if (out_valid && out_ready) begin
        take_cycles.push_back(cycle);
      end
    end
  end

  // SIGN MEMORY ENABLES
  // A macro enable is only legal in a cycle whose root clock edge reaches
  // the macro. Reads are counted against the blocks sent.
  int enables [2] = '{0, 0};

  always @(posedge core_clk) begin
    logic [1:0] enable;
    enable = {u_signflip.u_sign1.ce, u_signflip.u_sign0.ce};
    for (int set = 0; set < 2; set++) begin
      if (enable[set] && !(root_en[1] || rst)) begin
        fail($sformatf("sign memory %0d enabled while its root clock is stopped", set));
      end
      if (enable[set] && !rst) begin
        enables[set]++;
      end
    end
  end

  // SIGN LOADS
  // Loads are held until sl_done and dropped for at least one cycle, as the
  // control unit does.
  typedef struct {
    logic        set;
    logic [6:0]  address;
    logic [63:0] word;
  } load_t;

  load_t load_queue [$];
  int    loads_outstanding = 0;

  always @(posedge core_clk) begin
    if (rst) begin
      sl_valid <= 1'b0;
    end else if (sl_valid) begin
      if (sl_done) begin
        sl_valid <= 1'b0;
        words_loaded[sl_set]++;
        loads_outstanding--;
      end
    end else if (load_queue.size() > 0 && $urandom_range(2) == 0) begin
      load_t load;
      load = load_queue.pop_front();
      sl_valid <= 1'b1;
      sl_set   <= load.set;
      sl_addr  <= load.address;
      sl_data  <= load.word;
    end
  end

  // STIMULUS
  task automatic load_signs(int set, int words);
    for (int address = 0; address < words; address++) begin
      signs[set][address] = {$urandom(), $urandom()};
      load_queue.push_back('{set[0], address[6:0], signs[set][address]});
      loads_outstanding++;
    end
    wait (loads_outstanding == 0);
  endtask

  function automatic void make_block(int kind, output int weights[64]);
    int pick;
    int value;
    int values [10] = '{1, 127, 128, 255, 257, 259, 511, 767, 1023, 15841};
    for (int column = 0; column < 64; column++) begin
      weights[column] = 0;
    end
    case (kind)
      0: begin
        for (int column = 0; column < 64; column++) begin
          weights[column] = $urandom_range(2 * MaxWeight) - MaxWeight;
        end
      end
      1: begin
        for (int column = 0; column < 64; column++) begin
          weights[column] = $urandom_range(1) != 0 ? MaxWeight : -MaxWeight;
        end
      end
      2: begin
        pick  = $urandom_range(63);
        value = $urandom_range(1) != 0 ? MaxWeight : -MaxWeight;
        for (int column = 0; column < 64; column++) begin
          weights[column] = $countones(pick & column) % 2 == 1 ? -value : value;
        end
      end
      3: begin
        value = $urandom_range(1) != 0 ? values[$urandom_range(9)] : $urandom_range(2000) + 1;
        weights[$urandom_range(63)] = $urandom_range(1) != 0 ? value : -value;
      end
      4: begin
      end
      default: begin
        repeat (3) begin
          weights[$urandom_range(63)] = $urandom_range(600) - 300;
        end
      end
    endcase
  endfunction

  task automatic queue_tensor(int set, int blocks);
    int      weights [64];
    int      row;
    int      column;
    int      result;
    logic    negate;
    beat_t   beat;
    expect_t expected;

    for (int block = 0; block < blocks; block++) begin
      make_block($urandom_range(5), weights);
      row = block % int'(rowlen[set]);
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 32; lane++) begin
          beat.lanes[16*lane +: 16] = 16'(weights[32*half + lane]);
          column = 32 * half + lane;
          result = hadamard(weights, column);
          negate = signs[set][row][column];
          expected.data[16*lane +: 16] = bf16(negate ? -result : result, exp_offset[set]);
        end
        beat.set      = set[0];
        beat.first    = block == 0 && half == 0;
        beat.last     = block == blocks - 1 && half == 1;
        beat.half     = half[0];
        expected.last = beat.last;
        expected.set  = set[0];
        source_queue.push_back(beat);
        expect_queue.push_back(expected);
      end
      blocks_sent[set]++;
    end
  endtask

  task automatic run_tensor(int set, int rows, int blocks);
    wait (in_use[set] == 0);
    rowlen[set]     = 8'(rows);
    exp_offset[set] = $urandom_range(63) - 32;
    load_signs(set, rows);
    in_use[set]++;
    queue_tensor(set, blocks);
  endtask

  task automatic reset_pulse(int cycles);
    @(posedge core_clk);
    rst_early <= 1'b1;
    @(posedge core_clk);
    rst <= 1'b1;
    load_queue.delete();
    loads_outstanding = 0;
    source_queue.delete();
    expect_queue.delete();
    in_use = '{0, 0};
    repeat (cycles) @(posedge core_clk);
    rst_early <= 1'b0;
    @(posedge core_clk);
    rst <= 1'b0;
    enables      = '{0, 0};
    blocks_sent  = '{0, 0};
    words_loaded = '{0, 0};
  endtask

  task automatic drain();
    wait (expect_queue.size() == 0);
    repeat (10) @(posedge core_clk);
  endtask

  // SEQUENCE
  int tensor_count;

  initial begin
    int rows;
    plant_fault = $test$plusargs("fault");
    rowlen     = '{8'd1, 8'd1};
    exp_offset = '{0, 0};
    repeat (3) @(posedge core_clk);
    rst_early <= 1'b0;
    @(posedge core_clk);
    rst <= 1'b0;
    repeat (3) @(posedge core_clk);

    // Back-pressure and gaps while tensors alternate between the sets
    tensor_count = 0;
    for (int phase = 0; phase < 4; phase++) begin
      offer_percent = phase == 0 ? 100 : $urandom_range(30, 100);
      ready_percent = phase == 0 ? 100 : $urandom_range(10, 100);
      for (int tensor = 0; tensor < 6; tensor++) begin
        rows = $urandom_range(1, 5);
        run_tensor(tensor_count % 2, rows, $urandom_range(1, 3 * rows));
        tensor_count++;
      end
    end
    drain();

    // Full row of 128 blocks, so the count wraps at the last word
    ready_percent = 70;
    run_tensor(tensor_count % 2, 128, 130);
    tensor_count++;
    drain();

    // Full rate, one beat a cycle in and out
    offer_percent = 100;
    ready_percent = 100;
    run_tensor(tensor_count % 2, 2, 64);
    tensor_count++;
    take_cycles.delete();
    drain();
    if (take_cycles.size() != 128 || take_cycles[127] - take_cycles[0] != 127) begin
      fail($sformatf("%0d beats taken over %0d cycles at full rate", take_cycles.size(),
                     take_cycles[take_cycles.size() - 1] - take_cycles[0] + 1));
    end

    // Core reset with the pipeline frozen while the Hadamard still owes the
    // difference half of a block. The engine takes one beat at a time until
    // that state is reached.
    run_tensor(tensor_count % 2, 3, 12);
    tensor_count++;
    repeat (9) @(posedge core_clk);
    ready_percent = 0;
    repeat (5) @(posedge core_clk);
    for (int step = 0; step < 8 && !(u_hadamard.diff_pending && !adv); step++) begin
      ready_percent = 100;
      @(posedge core_clk);
      ready_percent = 0;
      repeat (5) @(posedge core_clk);
    end
    if (!(u_hadamard.diff_pending && !adv)) begin
      fail("pipeline never froze with a difference half pending");
    end
    reset_pulse(8);
    ready_percent = 60;

    if (plant_fault) begin
      vqd_fault_pkg::plant_stuck("u_sign0", -1, 5, 1'b1);
    end

    for (int tensor = 0; tensor < 8; tensor++) begin
      rows = $urandom_range(1, 4);
      run_tensor(tensor_count % 2, rows, $urandom_range(1, 2 * rows));
      tensor_count++;
    end
    drain();

    for (int set = 0; set < 2; set++) begin
      if (enables[set] != blocks_sent[set] + words_loaded[set]) begin
        fail($sformatf("sign memory %0d enabled %0d cycles for %0d blocks and %0d loads", set,
                       enables[set], blocks_sent[set], words_loaded[set]));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_vqd_outpath: %0d beats in %0d tensors", beats_checked, tensor_count);
    end else begin
      $error("FAIL tb_vqd_outpath: %0d errors in %0d beats", errors, beats_checked);
    end
    $finish;
  end

endmodule
