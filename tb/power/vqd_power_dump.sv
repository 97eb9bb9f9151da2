// Power dump harness: runs the top-level testbench and writes the slice's activity in a window to a VCD.
module vqd_power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  gurkha_vqd_tb bench ();

  // The marker changes at both ends of the window, so the dump spans
  // exactly the window even where the last cycles hold no other change.
  logic  marker = 1'b0;
  bit    done   = 1'b0;
  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file) || to_ns <= from_ns) begin
      $error("power dump: needs +dump_from_ns, +dump_to_ns and +dump_file, with the window's end after its start");
      $finish;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut, marker);
    marker = 1'b1;
    #(to_ns - from_ns);
    marker = 1'b0;
    #0;
    $dumpflush;
    done = 1'b1;
    $display("power dump: %0.1f to %0.1f ns written to %s", from_ns, to_ns, file);
    $finish;
  end

  // The bench can end before the window does, when the window came from
  // another run.
  final begin
    if (!done) begin
      $display("power dump: FAIL the run ended before the window did");
    end
  end

endmodule
