// Clock gates and reset synchronizers of the slice.
module vqd_clkrst (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic       cfg_phase,
  input  logic       scan_en,
  input  logic [8:0] root_en,        // intake, gather, decode, hadamard, signflip, bf16, outbuf, ctrl, bist
  input  logic       bist_clock_on,  // memory test owns the macros
  output logic [8:0] root_clk,
  output logic       cfg_clk,
  output logic       core_rst,
  output logic       core_rst_early,
  output logic       cfg_rst,
  output logic       cfg_rst_early,
  output logic       phase_q
);

  // CFG CLOCK
  always_ff @(posedge core_clk) begin
    phase_q <= cfg_phase;
  end

  vqd_icg u_cfg_icg (
    .clk  (core_clk),
    .en   (phase_q),
    .se   (scan_en),
    .gclk (cfg_clk)
  );

  // CORE RESET
  logic core_rst_n_sync;

  vqd_sync #(.STAGES(2)) u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_rst_early = ~core_rst_n_sync;

  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_early;
  end

  // CFG RESET
  logic cfg_rst_n_sync;

  vqd_sync #(.STAGES(2)) u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign cfg_rst_early = ~cfg_rst_n_sync;

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= cfg_rst_early;
  end

  // UNIT ROOT GATES
  // The early reset opens every root gate one cycle before the reset is
  // applied, so port registers cleared by it get their edge. The memory test
  // keeps the units with macros clocked, because their wrappers register
  // the test commands.
  logic       reset_open;
  logic [8:0] root_open;

  assign reset_open = core_rst_early | core_rst;

  always_comb begin
    root_open    = root_en | {9{reset_open}};
    root_open[0] = root_open[0] | bist_clock_on;
    root_open[1] = root_open[1] | bist_clock_on;
    root_open[4] = root_open[4] | bist_clock_on;
  end

  for (genvar unit = 0; unit < 9; unit++) begin : g_root
    vqd_icg u_root_icg (
      .clk  (core_clk),
      .en   (root_open[unit]),
      .se   (scan_en),
      .gclk (root_clk[unit])
    );
  end

endmodule
