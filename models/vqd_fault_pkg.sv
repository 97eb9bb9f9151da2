// Fault that a testbench plants in one macro model, found by instance path.
package vqd_fault_pkg;

  // STUCK-AT BIT
  // verilator lint_off UNUSEDSIGNAL
  bit    stuck_on     = 1'b0;
  string stuck_where  = "";     // part of the macro instance path, as %m prints it
  int    stuck_word   = -1;     // -1 for every word
  int    stuck_bit    = 0;
  bit    stuck_value  = 1'b0;
  int    stuck_change = 0;      // bumped on every change, so models can cache their match
  // verilator lint_on UNUSEDSIGNAL

  function automatic void plant_stuck(string where, int word, int bit_index, bit value);
    stuck_on     = 1'b1;
    stuck_where  = where;
    stuck_word   = word;
    stuck_bit    = bit_index;
    stuck_value  = value;
    stuck_change = stuck_change + 1;
  endfunction

  function automatic void clear_stuck();
    stuck_on     = 1'b0;
    stuck_change = stuck_change + 1;
  endfunction

  function automatic bit path_has(string path, string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // MACRO CLOCK EDGES
  // Each macro model enters its clock pins here at time 0 and reports every
  // rising edge. Edges are counted only while the testbench holds the window
  // open, and edges while it marks scan shift are counted apart.
  // verilator lint_off UNUSEDSIGNAL
  bit     clock_window = 1'b0;
  bit     clock_shift  = 1'b0;
  string  clock_path [$];
  string  clock_pin [$];
  longint clock_edges [$];
  longint clock_idle [$];      // enable low at the edge
  longint clock_unknown [$];   // enable neither high nor low
  longint clock_shifted [$];
  // verilator lint_on UNUSEDSIGNAL

  function automatic int clock_enter(string path, string pin);
    clock_path.push_back(path);
    clock_pin.push_back(pin);
    clock_edges.push_back(0);
    clock_idle.push_back(0);
    clock_unknown.push_back(0);
    clock_shifted.push_back(0);
    return clock_path.size() - 1;
  endfunction

  function automatic void clock_edge(int pin, logic enable);
    if (!clock_window) begin
      return;
    end
    if (clock_shift) begin
      clock_shifted[pin]++;
    end else begin
      clock_edges[pin]++;
      if (enable === 1'b0) begin
        clock_idle[pin]++;
      end else if (enable !== 1'b1) begin
        clock_unknown[pin]++;
      end
    end
  endfunction

endpackage
