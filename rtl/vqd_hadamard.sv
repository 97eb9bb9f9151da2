// 64-point Walsh-Hadamard butterfly over the two beats of a block.
module vqd_hadamard (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         root_en,
  input  logic         adv,

  // DECODE SIDE
  input  logic         dc_root_en,     // decode loads its output register next edge
  input  logic         dc_valid,
  input  logic [511:0] dc_lane,
  input  logic         dc_set,
  input  logic         dc_first,
  input  logic         dc_last,
  input  logic         dc_half,

  // SIGN FLIP SIDE
  output logic         hd_busy,
  output logic         hd_next_valid,  // beat that becomes hd_* on the next advance
  output logic         hd_next_set,
  output logic         hd_next_first,
  output logic         hd_next_half,
  output logic         hd_valid,
  output logic [671:0] hd_lane,
  output logic         hd_set,
  output logic         hd_last,
  output logic         hd_half
);

  // Widths follow the bound |w| <= 15,841 of the decoded weights, under which
  // every partial sum fits exactly. Each add grows the value by one bit.
  localparam int InWidth     = 16;
  localparam int CrossWidth  = 17;
  localparam int MiddleWidth = 19;
  localparam int OutWidth    = 21;

  // CONTROL
  logic first_load;
  logic second_load;
  logic cross_load;
  logic middle_load;
  logic result_load;
  logic diff_pending;
  logic cross_valid;
  logic middle_valid;
  logic result_valid;

  assign first_load  = dc_valid & ~dc_half & adv;
  assign second_load = dc_valid & dc_half & adv;
  assign cross_load  = second_load | (diff_pending & adv);
  assign middle_load = cross_valid & adv;
  assign result_load = middle_valid & adv;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      diff_pending <= 1'b0;
      cross_valid  <= 1'b0;
      middle_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (adv) begin
      diff_pending <= second_load;
      cross_valid  <= second_load | diff_pending;
      middle_valid <= cross_valid;
      result_valid <= middle_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      root_en <= 1'b0;
    end else begin
      root_en <= dc_root_en | dc_valid | diff_pending | cross_valid | middle_valid;
    end
  end

  assign hd_busy = cross_valid | middle_valid | result_valid;

  // STAGE CLOCK GATES
  logic [3:0] first_clk;
  logic [3:0] second_clk;
  logic [3:0] cross_clk;
  logic [3:0] middle_clk;
  logic [3:0] result_clk;

  for (genvar group = 0; group < 4; group++) begin : g_gate
    vqd_icg u_first_gate (
      .clk  (clk),
      .en   (first_load | rst),
      .se   (scan_en),
      .gclk (first_clk[group])
    );

    vqd_icg u_second_gate (
      .clk  (clk),
      .en   (second_load | rst),
      .se   (scan_en),
      .gclk (second_clk[group])
    );

    vqd_icg u_cross_gate (
      .clk  (clk),
      .en   (cross_load | rst),
      .se   (scan_en),
      .gclk (cross_clk[group])
    );

    vqd_icg u_middle_gate (
      .clk  (clk),
      .en   (middle_load | rst),
      .se   (scan_en),
      .gclk (middle_clk[group])
    );

    vqd_icg u_result_gate (
      .clk  (clk),
      .en   (result_load | rst),
      .se   (scan_en),
      .gclk (result_clk[group])
    );
  end

  // BEAT HOLD
  // The first half waits here for the second. The second half is kept for
  // the difference, which leaves one cycle after the sum.
  logic signed [InWidth-1:0] first_half  [32];
  logic signed [InWidth-1:0] second_half [32];
  logic                      first_set;
  logic                      first_first;
  logic                      second_last;

  for (genvar lane = 0; lane < 32; lane++) begin : g_hold
    logic signed [InWidth-1:0] first_q;
    logic signed [InWidth-1:0] second_q;

    always_ff @(posedge first_clk[lane / 8]) begin
      first_q <= dc_lane[InWidth*lane +: InWidth];
    end

    always_ff @(posedge second_clk[lane / 8]) begin
      second_q <= dc_lane[InWidth*lane +: InWidth];
    end

    assign first_half[lane]  = first_q;
    assign second_half[lane] = second_q;
  end

  always_ff @(posedge first_clk[0]) begin
    first_set   <= dc_set;
    first_first <= dc_first;
  end

  always_ff @(posedge second_clk[0]) begin
    second_last <= dc_last;
  end

  // CROSS-BEAT STAGE AND STRIDE 1
  logic signed [InWidth-1:0]    operand   [32];
  logic signed [InWidth-1:0]    cross_sum [32];
  logic signed [CrossWidth-1:0] cross_next [32];
  logic signed [CrossWidth-1:0] crossed    [32];
  logic                         cross_set;
  logic                         cross_first;  // block starts the tensor, on both halves
  logic                         cross_last;
  logic                         cross_half;

  for (genvar lane = 0; lane < 32; lane++) begin : g_cross_sum
    assign operand[lane]   = diff_pending ? ~second_half[lane] : dc_lane[InWidth*lane +: InWidth];
    assign cross_sum[lane] = first_half[lane] + operand[lane] + InWidth'(diff_pending);
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_stride1
    if (lane % 2 == 0) begin : g_sum
      assign cross_next[lane] = CrossWidth'(cross_sum[lane]) + CrossWidth'(cross_sum[lane + 1]);
    end else begin : g_difference
      assign cross_next[lane] = CrossWidth'(cross_sum[lane - 1]) - CrossWidth'(cross_sum[lane]);
    end

    logic signed [CrossWidth-1:0] crossed_q;

    always_ff @(posedge cross_clk[lane / 8]) begin
      crossed_q <= cross_next[lane];
    end

    assign crossed[lane] = crossed_q;
  end

  always_ff @(posedge cross_clk[0]) begin
    cross_set   <= first_set;
    cross_first <= first_first;
    cross_last  <= second_last & diff_pending;
    cross_half  <= diff_pending;
  end

  // STRIDES 2 AND 4
  logic signed [MiddleWidth-2:0] stride2 [32];
  logic signed [MiddleWidth-1:0] stride4 [32];
  logic signed [MiddleWidth-1:0] middle  [32];
  logic                          middle_set;
  logic                          middle_first;
  logic                          middle_last;
  logic                          middle_half;

  for (genvar lane = 0; lane < 32; lane++) begin : g_stride2
    if (lane % 4 < 2) begin : g_sum
      assign stride2[lane] = (MiddleWidth-1)'(crossed[lane]) + (MiddleWidth-1)'(crossed[lane + 2]);
    end else begin : g_difference
      assign stride2[lane] = (MiddleWidth-1)'(crossed[lane - 2]) - (MiddleWidth-1)'(crossed[lane]);
    end
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_stride4
    if (lane % 8 < 4) begin : g_sum
      assign stride4[lane] = MiddleWidth'(stride2[lane]) + MiddleWidth'(stride2[lane + 4]);
    end else begin : g_difference
      assign stride4[lane] = MiddleWidth'(stride2[lane - 4]) - MiddleWidth'(stride2[lane]);
    end

    logic signed [MiddleWidth-1:0] middle_q;

    always_ff @(posedge middle_clk[lane / 8]) begin
      middle_q <= stride4[lane];
    end

    assign middle[lane] = middle_q;
  end

  always_ff @(posedge middle_clk[0]) begin
    middle_set   <= cross_set;
    middle_first <= cross_first;
    middle_last  <= cross_last;
    middle_half  <= cross_half;
  end

  assign hd_next_valid = middle_valid;
  assign hd_next_set   = middle_set;
  assign hd_next_first = middle_first;
  assign hd_next_half  = middle_half;

  // STRIDES 8 AND 16
  logic signed [OutWidth-2:0] stride8  [32];
  logic signed [OutWidth-1:0] stride16 [32];

  for (genvar lane = 0; lane < 32; lane++) begin : g_stride8
    if (lane % 16 < 8) begin : g_sum
      assign stride8[lane] = (OutWidth-1)'(middle[lane]) + (OutWidth-1)'(middle[lane + 8]);
    end else begin : g_difference
      assign stride8[lane] = (OutWidth-1)'(middle[lane - 8]) - (OutWidth-1)'(middle[lane]);
    end
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_stride16
    if (lane < 16) begin : g_sum
      assign stride16[lane] = OutWidth'(stride8[lane]) + OutWidth'(stride8[lane + 16]);
    end else begin : g_difference
      assign stride16[lane] = OutWidth'(stride8[lane - 16]) - OutWidth'(stride8[lane]);
    end

    logic signed [OutWidth-1:0] result_q;

    always_ff @(posedge result_clk[lane / 8]) begin
      result_q <= stride16[lane];
    end

    assign hd_lane[OutWidth*lane +: OutWidth] = result_q;
  end

  always_ff @(posedge result_clk[0]) begin
    hd_set  <= middle_set;
    hd_last <= middle_last;
    hd_half <= middle_half;
  end

  assign hd_valid = result_valid;

  // CHECKS
  // A second half must never meet a difference still waiting to leave.
  always_ff @(posedge core_clk) begin
    assert (rst !== 1'b0 || $isunknown({second_load, diff_pending}) || !(second_load && diff_pending));
  end

endmodule
