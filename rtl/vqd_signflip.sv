// Column sign flip from the sign memory of each beat's descriptor set.
module vqd_signflip (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         root_en,
  input  logic         adv,

  // HADAMARD SIDE
  input  logic         hd_busy,
  input  logic         hd_next_valid,
  input  logic         hd_next_set,
  input  logic         hd_next_first,
  input  logic         hd_next_half,
  input  logic         hd_valid,
  input  logic [671:0] hd_lane,
  input  logic         hd_set,
  input  logic         hd_last,
  input  logic         hd_half,

  // SHADOW FIELDS
  input  logic [15:0]  sh_rowlen,

  // SIGN LOAD
  input  logic         sl_valid,
  input  logic         sl_set,
  input  logic [6:0]   sl_addr,
  input  logic [63:0]  sl_data,
  output logic         sl_done,

  // BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bit,
  output logic [1:0]   bist_err,

  // BF16 SIDE
  output logic         sf_busy,
  output logic         sf_valid,
  output logic [671:0] sf_lane,        // lane j: {sign, magnitude[19:0]}
  output logic         sf_set,
  output logic         sf_last
);

  // ROOT ENABLE
  always_ff @(posedge core_clk) begin
    if (rst) begin
      root_en <= 1'b0;
    end else begin
      root_en <= hd_busy | sl_valid | bist_sel;
    end
  end

  // SIGN WORD FETCH
  // The word of a block is read when its first half is one stage short of
  // this unit, so it waits at the macro output when that half arrives and
  // stays there through the second half.
  logic       fetch;
  logic [6:0] block;
  logic [6:0] block_count;
  logic [7:0] block_plus;
  logic [7:0] rowlen;

  assign fetch      = hd_next_valid & ~hd_next_half & adv;
  assign block      = hd_next_first ? 7'd0 : block_count;
  assign block_plus = {1'b0, block} + 8'd1;
  assign rowlen     = hd_next_set ? sh_rowlen[15:8] : sh_rowlen[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= 7'd0;
    end else if (fetch) begin
      block_count <= (block_plus == rowlen) ? 7'd0 : block_plus[6:0];
    end
  end

  // SIGN LOAD
  // The write needs a root clock edge, so it waits for root_en, which
  // sl_valid raises one cycle later.
  logic store;
  logic store_taken;

  assign store = sl_valid & root_en & ~store_taken;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      store_taken <= 1'b0;
      sl_done     <= 1'b0;
    end else begin
      store_taken <= sl_valid & (store_taken | store);
      sl_done     <= store;
    end
  end

  // SIGN MEMORIES
  logic [1:0]  read_set;
  logic [1:0]  write_set;
  logic [63:0] sign_word [2];

  assign read_set  = {fetch & hd_next_set, fetch & ~hd_next_set};
  assign write_set = {store & sl_set, store & ~sl_set};

  vqd_sign_ram u_sign0 (
    .clk       (clk),
    .ce        (read_set[0] | write_set[0]),
    .we        (write_set[0]),
    .addr      (write_set[0] ? sl_addr : block),
    .wd        (sl_data),
    .rd        (sign_word[0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit),
    .bist_err  (bist_err[0])
  );

  vqd_sign_ram u_sign1 (
    .clk       (clk),
    .ce        (read_set[1] | write_set[1]),
    .we        (write_set[1]),
    .addr      (write_set[1] ? sl_addr : block),
    .wd        (sl_data),
    .rd        (sign_word[1]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit),
    .bist_err  (bist_err[1])
  );

  // SIGN AND MAGNITUDE
  // The column sign only changes the sign bit, so the magnitude that BF16
  // needs is taken here from the butterfly output.
  logic        load;
  logic [3:0]  lane_clk;
  logic [63:0] set_word;
  logic [31:0] column_sign;

  assign load        = hd_valid & adv;
  assign set_word    = hd_set ? sign_word[1] : sign_word[0];
  assign column_sign = hd_half ? set_word[63:32] : set_word[31:0];

  for (genvar group = 0; group < 4; group++) begin : g_gate
    vqd_icg u_lane_gate (
      .clk  (clk),
      .en   (load | rst),
      .se   (scan_en),
      .gclk (lane_clk[group])
    );
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic        negative;
    logic [19:0] magnitude;

    assign negative  = hd_lane[21*lane + 20];
    assign magnitude = (hd_lane[21*lane +: 20] ^ {20{negative}}) + 20'(negative);

    logic [20:0] lane_q;

    always_ff @(posedge lane_clk[lane / 8]) begin
      lane_q <= {negative ^ column_sign[lane], magnitude};
    end

    assign sf_lane[21*lane +: 21] = lane_q;
  end

  always_ff @(posedge lane_clk[0]) begin
    sf_set  <= hd_set;
    sf_last <= hd_last;
  end

  // OUTPUT VALID
  always_ff @(posedge core_clk) begin
    if (rst) begin
      sf_valid <= 1'b0;
    end else if (adv) begin
      sf_valid <= hd_valid;
    end
  end

  assign sf_busy = hd_valid | sf_valid;

  // CHECKS
  // The control side never loads the sign memory of a set in use, so a load
  // never meets a fetch from the same memory.
  always_ff @(posedge core_clk) begin
    assert (rst !== 1'b0 || $isunknown({read_set, write_set}) || (read_set & write_set) == 2'b00);
  end

endmodule
