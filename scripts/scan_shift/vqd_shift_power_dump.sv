// Shift power harness: the scan shift check's activity in a window of shift cycles, written to a VCD.
module vqd_shift_power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  vqd_scan_shift_tb bench ();

  // The marker toggles at both ends of the window, so the dump spans the
  // window exactly.
  logic  window_marker = 1'b0;
  real   start_ns;
  real   end_ns;
  string vcd;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", start_ns) || !$value$plusargs("dump_to_ns=%f", end_ns)
        || !$value$plusargs("dump_file=%s", vcd) || !(end_ns > start_ns)) begin
      $fatal(1, "FAIL shift power dump: +dump_from_ns, +dump_to_ns after it and +dump_file are needed");
    end
    #(start_ns);
    if (bench.scan_en !== 1'b1) begin
      $fatal(1, "FAIL shift power dump: scan_en is not high at %0.1f ns", start_ns);
    end
    $dumpfile(vcd);
    $dumpvars(0, bench.dut, window_marker);
    window_marker = 1'b1;
    #(end_ns - start_ns);
    if (bench.scan_en !== 1'b1) begin
      $fatal(1, "FAIL shift power dump: scan_en fell inside the window");
    end
    window_marker = 1'b0;
    #0;
    $dumpflush;
    $display("shift power dump: %0.1f to %0.1f ns, %0.0f shift cycles, written to %s", start_ns, end_ns,
             (end_ns - start_ns) / bench.PERIOD, vcd);
    $finish;
  end

endmodule
