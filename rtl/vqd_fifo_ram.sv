// Half of the intake FIFO, 128 words of 64 bits, shared with the memory test.
module vqd_fifo_ram (
  input  logic        clk,

  // FUNCTIONAL PORT
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // BIST PORT
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bit,
  output logic        bist_err
);

  // BIST COMMAND REGISTERS
  logic       test_sel;
  logic       test_wen;
  logic       test_ren;
  logic [6:0] test_addr;
  logic       test_bit;

  always_ff @(posedge clk) begin
    test_sel  <= bist_sel;
    test_wen  <= bist_sel & bist_ce & ~bist_addr[7] & bist_we;
    test_ren  <= bist_sel & bist_ce & ~bist_addr[7] & ~bist_we;
    test_addr <= bist_addr[6:0];
    test_bit  <= bist_bit;
  end

  // MACRO
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  assign macro_wen   = test_sel ? test_wen : wen;
  assign macro_waddr = test_sel ? test_addr : waddr;
  assign macro_wdata = test_sel ? {64{test_bit}} : wdata;
  assign macro_ren   = test_sel ? test_ren : ren;
  assign macro_raddr = test_sel ? test_addr : raddr;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // READ CHECK
  logic check;
  logic expect_bit;

  always_ff @(posedge clk) begin
    check      <= test_ren;
    expect_bit <= test_bit;
    bist_err   <= check & (rdata != {64{expect_bit}});
  end

endmodule
