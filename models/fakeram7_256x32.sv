// Simulation model of the 256x32 single-port macro with a one-cycle read.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  // FAULT MATCH
  string path;
  int    seen_change = -1;
  bit    fault_here  = 1'b0;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [31:0] faulty(logic [31:0] word, logic [7:0] address);
    logic [31:0] value;
    value = word;
    if (seen_change != vqd_fault_pkg::stuck_change) begin
      seen_change = vqd_fault_pkg::stuck_change;
      fault_here  = vqd_fault_pkg::stuck_on & vqd_fault_pkg::path_has(path, vqd_fault_pkg::stuck_where);
    end
    if (fault_here && (vqd_fault_pkg::stuck_word < 0 || vqd_fault_pkg::stuck_word == int'(address))) begin
      value[vqd_fault_pkg::stuck_bit] = vqd_fault_pkg::stuck_value;
    end
    return value;
  endfunction

  // ACCESS
  longint enable_cycles;
  longint reads;
  longint writes;

  initial begin
    enable_cycles = 0;
    reads         = 0;
    writes        = 0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      enable_cycles <= enable_cycles + 1;
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        writes <= writes + 1;
      end else if (we_in === 1'b0) begin
        rd_out <= faulty(mem[addr_in], addr_in);
        reads <= reads + 1;
      end else begin
        mem[addr_in] <= 'x;
        rd_out <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

  // CLOCK EDGES
  int clk_pin;

  initial begin
    clk_pin = vqd_fault_pkg::clock_enter($sformatf("%m"), "clk");
  end

  always @(posedge clk) begin
    vqd_fault_pkg::clock_edge(clk_pin, ce_in);
  end

  final begin
    $display("MACRO %m enable_cycles %0d reads %0d writes %0d", enable_cycles, reads, writes);
  end

endmodule
