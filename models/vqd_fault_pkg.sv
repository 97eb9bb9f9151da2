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

endpackage
