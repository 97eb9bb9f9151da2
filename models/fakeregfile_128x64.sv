// Simulation model of the 128x64 register file with one write and one read port.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // FAULT MATCH
  string path;
  int    seen_change = -1;
  bit    fault_here  = 1'b0;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [63:0] faulty(logic [63:0] word, logic [6:0] address);
    logic [63:0] value;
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

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      writes <= writes + 1;
    end else if (wen_in !== 1'b0) begin
      mem[waddr_in] <= 'x;
    end
  end

  // A read of the word written at the same edge returns X, because the
  // macro's views give no order between its two ports.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= faulty(mem[raddr_in], raddr_in);
      end
      reads <= reads + 1;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  always @(posedge rclk) begin
    if (wen_in === 1'b1 || ren_in === 1'b1) begin
      enable_cycles <= enable_cycles + 1;
    end
  end

  // CLOCK EDGES
  int wclk_pin;
  int rclk_pin;

  initial begin
    wclk_pin = vqd_fault_pkg::clock_enter($sformatf("%m"), "wclk");
    rclk_pin = vqd_fault_pkg::clock_enter($sformatf("%m"), "rclk");
  end

  always @(posedge wclk) begin
    vqd_fault_pkg::clock_edge(wclk_pin, wen_in);
  end

  always @(posedge rclk) begin
    vqd_fault_pkg::clock_edge(rclk_pin, ren_in);
  end

  final begin
    $display("MACRO %m enable_cycles %0d reads %0d writes %0d", enable_cycles, reads, writes);
  end

endmodule
