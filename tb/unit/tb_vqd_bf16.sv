// Exhaustive testbench of the BF16 conversion over every lane magnitude.
module tb_vqd_bf16;

  timeunit 1ns;
  timeprecision 1ps;

  import vqd_outpath_ref::*;

  // CLOCK, RESET AND ROOT GATE
  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic root_en;
  logic root_clk;

  always #0.5 core_clk = ~core_clk;

  vqd_icg u_root_gate (
    .clk  (core_clk),
    .en   (root_en | rst),
    .se   (1'b0),
    .gclk (root_clk)
  );

  // DUT
  logic         adv = 1'b1;
  logic         sf_valid = 1'b0;
  logic [671:0] sf_lane;
  logic         sf_set;
  logic         sf_last;
  logic         staged_valid = 1'b0;
  logic [11:0]  sh_exp;
  logic         bf_busy;
  logic         bf_valid;
  logic [511:0] bf_data;
  logic         bf_set;
  logic         bf_last;

  vqd_bf16 u_bf16 (
    .core_clk (core_clk),
    .clk      (root_clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .root_en  (root_en),
    .adv      (adv),
    .sf_busy  (staged_valid | sf_valid),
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

  // STIMULUS AND CHECK
  // Every magnitude from 0 to 2^20 - 1 is sent with both signs under each
  // pair of offsets, on a random set, with random pauses of adv.
  typedef struct {
    logic [671:0] lanes;
    logic         set;
    logic         last;
  } beat_t;

  int          offsets [2];
  beat_t       source_queue [$];
  beat_t       sent_queue [$];
  int          errors = 0;
  int          beats_checked = 0;
  int          advance_percent = 100;
  logic [11:0] exp_pair;

  assign sh_exp = exp_pair;

  beat_t staged;

  always @(posedge core_clk) begin
    if (rst) begin
      sf_valid     <= 1'b0;
      staged_valid <= 1'b0;
    end else if (adv) begin
      if (sf_valid) begin
        sent_queue.push_back('{sf_lane, sf_set, sf_last});
      end
      sf_valid <= staged_valid;
      sf_lane  <= staged.lanes;
      sf_set   <= staged.set;
      sf_last  <= staged.last;
      if (source_queue.size() > 0) begin
        staged       <= source_queue.pop_front();
        staged_valid <= 1'b1;
      end else begin
        staged_valid <= 1'b0;
      end
    end
    adv <= $urandom_range(99) < advance_percent;
  end

  always @(posedge core_clk) begin
    if (!rst && bf_valid && adv) begin
      if (sent_queue.size() == 0) begin
        errors++;
        $display("ERROR: output beat with nothing sent");
      end else begin
        beat_t beat;
        beat = sent_queue.pop_front();
        beats_checked++;
        for (int lane = 0; lane < 32; lane++) begin
          int          value;
          logic [15:0] expected;
          value    = int'(beat.lanes[21*lane +: 20]);
          value    = beat.lanes[21*lane + 20] ? -value : value;
          expected = bf16(value, offsets[beat.set]);
          if (bf_data[16*lane +: 16] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR: value %0d offset %0d: got %h, expected %h", value, offsets[beat.set],
                       bf_data[16*lane +: 16], expected);
            end
          end
        end
        if (bf_set !== beat.set || bf_last !== beat.last) begin
          errors++;
          $display("ERROR: set or last flag lost");
        end
      end
    end
  end

  // SEQUENCE
  int offset_pairs [2][2] = '{'{-32, 31}, '{0, -5}};

  initial begin
    repeat (4) @(posedge core_clk);
    rst <= 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      offsets         = offset_pairs[pass];
      exp_pair        = {6'(offsets[1]), 6'(offsets[0])};
      advance_percent = pass == 0 ? 100 : 70;
      for (int negative = 0; negative < 2; negative++) begin
        for (int base = 0; base < (1 << 20); base += 32) begin
          beat_t beat;
          for (int lane = 0; lane < 32; lane++) begin
            beat.lanes[21*lane +: 21] = {negative[0], 20'(base + lane)};
          end
          beat.set  = 1'($urandom_range(1));
          beat.last = $urandom_range(7) == 0;
          source_queue.push_back(beat);
        end
      end
      wait (source_queue.size() == 0 && !staged_valid && !sf_valid && sent_queue.size() == 0);
      repeat (5) @(posedge core_clk);
    end

    if (errors == 0 && beats_checked == 4 * 32768) begin
      $display("PASS tb_vqd_bf16: %0d beats, every magnitude with both signs", beats_checked);
    end else begin
      $error("FAIL tb_vqd_bf16: %0d errors in %0d beats", errors, beats_checked);
    end
    $finish;
  end

endmodule
