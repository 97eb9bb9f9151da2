module vqd_out_checker #(
  parameter int DEPTH = 4096
) (
  input  logic         core_clk,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [511:0] out_data,
  input  logic         out_last
);


  localparam int ALWAYS_READY = 0;
  localparam int RANDOM_READY = 1;
  localparam int HELD_LOW     = 2;

  // EXPECTED BEATS
  logic [512:0] expected [DEPTH];   // {out_last, out_data}
  longint       take_cycle [DEPTH];
  longint       valid_cycle [DEPTH];
  int           first;
  int           last;
  int           taken;
  bit           checking = 1'b0;    // beats are expected
  bit           quiet    = 1'b1;    // no beat may be taken
  string        label    = "";

  // SETTINGS
  int     ready_mode    = HELD_LOW;   // until reset has acted, since out_valid is unknown before
  int     ready_percent = 100;
  bit     exempt        = 1'b1;     // handshake rules off (reset window)
  longint cycle         = 0;
  real    monitor_delay = 0.25;
  int     stalls        = 0;        // cycles with out_valid high and out_ready low

  initial begin
    out_ready = 1'b0;
    first = 0;
    last  = 0;
    taken = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL output at cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  task automatic load(input string path, input string name);
    $readmemh(path, expected);
    label = name;
  endtask

  task automatic expect_beats(input int start_index, input int stop_index);
    first    = start_index;
    last     = stop_index;
    taken    = 0;
    for (int i = start_index; i < stop_index; i++) begin
      valid_cycle[i] = -1;
    end
    checking = 1'b1;
    quiet    = 1'b0;
  endtask

  task automatic silence();
    checking = 1'b0;
    quiet    = 1'b1;
  endtask

  function automatic bit done();
    return taken == last - first;
  endfunction

  function automatic string describe(input logic [512:0] seen, input logic [512:0] want);
    string text;
    int    shown;
    text  = "";
    shown = 0;
    if (seen[512] !== want[512]) begin
      text = $sformatf(" out_last %b expected %b;", seen[512], want[512]);
    end
    for (int j = 0; j < 32; j++) begin
      if (seen[16*j +: 16] !== want[16*j +: 16]) begin
        if (shown < 4) begin
          text = {text, $sformatf(" weight %0d 0x%04h expected 0x%04h;", j, seen[16*j +: 16], want[16*j +: 16])};
        end
        shown++;
      end
    end
    if (shown > 4) begin
      text = {text, $sformatf(" %0d weights differ", shown)};
    end
    return text;
  endfunction

  // READY AND COMPARE
  always @(negedge core_clk) begin
    case (ready_mode)
      RANDOM_READY: out_ready = $urandom_range(99) < ready_percent;
      HELD_LOW:     out_ready = 1'b0;
      default:      out_ready = 1'b1;
    endcase
    if (checking && first + taken < last && out_valid === 1'b1 && valid_cycle[first + taken] < 0) begin
      valid_cycle[first + taken] = cycle + 1;
    end
    if (out_valid === 1'b1 && !out_ready) begin
      stalls++;
    end
    if (out_valid === 1'b1 && out_ready) begin
      if (quiet) begin
        fail($sformatf("beat taken while none is expected (%s)", label));
      end else if (!checking || first + taken >= last) begin
        fail($sformatf("beat beyond the %0d expected of %s", last - first, label));
      end else begin
        if ({out_last, out_data} !== expected[first + taken]) begin
          fail($sformatf("%s beat %0d:%s", label, first + taken,
                         describe({out_last, out_data}, expected[first + taken])));
        end
        take_cycle[first + taken] = cycle + 1;
        taken++;
      end
    end
  end

  // HANDSHAKE RULES
  // A beat offered stays, unchanged, until taken; while out_valid is low
  // out_data and out_last hold the last beat offered.
  logic         previous_valid;
  logic         previous_ready;
  logic [512:0] previous_beat;

  initial begin
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_beat  = 'x;
  end

  always @(negedge core_clk) begin
    #(monitor_delay);
    if (!exempt) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid unknown");
      end
      if (previous_valid === 1'b1 && !previous_ready) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid dropped before the beat was taken");
        end else if ({out_last, out_data} !== previous_beat) begin
          fail("out_data or out_last changed before the beat was taken");
        end
      end else if (out_valid !== 1'b1 && {out_last, out_data} !== previous_beat) begin
        fail("out_data or out_last changed while out_valid was low");
      end
    end
    previous_valid = out_valid;
    previous_ready = out_ready;
    previous_beat  = {out_last, out_data};
  end

endmodule
