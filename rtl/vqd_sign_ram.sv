// Sign memory of 128 words of 64 bits, shared with the memory test.
module vqd_sign_ram (
  input  logic        clk,

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd,

  // BIST PORT
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bit,
  output logic        bist_err
);

  // BIST COMMAND REGISTERS
  // Commands above word 127 are dropped here, so this macro idles while the
  // 256-word banks finish their pass.
  logic       test_sel;
  logic       test_ce;
  logic       test_we;
  logic [6:0] test_addr;
  logic       test_bit;

  always_ff @(posedge clk) begin
    test_sel  <= bist_sel;
    test_ce   <= bist_sel & bist_ce & ~bist_addr[7];
    test_we   <= bist_we;
    test_addr <= bist_addr[6:0];
    test_bit  <= bist_bit;
  end

  // MACRO
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wd;

  assign macro_ce   = test_sel ? test_ce : ce;
  assign macro_we   = test_sel ? test_we : we;
  assign macro_addr = test_sel ? test_addr : addr;
  assign macro_wd   = test_sel ? {64{test_bit}} : wd;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd)
  );

  // READ CHECK
  logic check;
  logic expect_bit;

  always_ff @(posedge clk) begin
    check      <= test_sel & test_ce & ~test_we;
    expect_bit <= test_bit;
    bist_err   <= check & (rd != {64{expect_bit}});
  end

endmodule
