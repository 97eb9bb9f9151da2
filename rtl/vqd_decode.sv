// Lane decode: sign flips with implied parity, shift and the scaled residual.
module vqd_decode (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         root_en,
  input  logic         adv,

  // WINDOW RETIRE
  input  logic         window_soon,      // the window may retire next cycle
  input  logic         retire,
  input  logic [127:0] retire_base1,
  input  logic [27:0]  retire_sign1,
  input  logic [3:0]   retire_shift1,
  input  logic [127:0] retire_base2,
  input  logic [27:0]  retire_sign2,
  input  logic [3:0]   retire_shift2,
  input  logic         retire_two_stage,
  input  logic         retire_set,
  input  logic         retire_first,
  input  logic         retire_last,
  input  logic         retire_half,

  // SHADOW FIELDS
  input  logic [15:0]  sh_scale,

  // DECODED BEAT
  output logic         dc_valid,
  output logic [511:0] dc_lane,
  output logic         dc_set,
  output logic         dc_first,
  output logic         dc_last,
  output logic         dc_half
);

  // STAGE VALIDS
  logic fetch_valid;
  logic element_valid;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fetch_valid   <= 1'b0;
      element_valid <= 1'b0;
      dc_valid      <= 1'b0;
    end else if (adv) begin
      fetch_valid   <= retire;
      element_valid <= fetch_valid;
      dc_valid      <= element_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      root_en <= 1'b0;
    end else begin
      root_en <= window_soon | fetch_valid | element_valid | retire;
    end
  end

  // SIDEBAND
  logic fetch_two_stage;
  logic fetch_set;
  logic fetch_first;
  logic fetch_last;
  logic fetch_half;
  logic element_two_stage;
  logic element_set;
  logic element_first;
  logic element_last;
  logic element_half;
  logic [7:0] fetch_scale;               // SCALE of the beat's set, held locally

  // LANE GROUPS
  // Group g decodes code g of the beat: lanes 8g to 8g+7. The residual half of
  // each stage has its own gate, closed for single-stage beats.
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic fetch_clk;
    logic fetch_residual_clk;
    logic element_clk;
    logic element_residual_clk;
    logic lane_clk;

    vqd_icg u_fetch_gate (
      .clk  (clk),
      .en   (retire | rst),
      .se   (scan_en),
      .gclk (fetch_clk)
    );

    vqd_icg u_fetch_residual_gate (
      .clk  (clk),
      .en   ((retire & retire_two_stage) | rst),
      .se   (scan_en),
      .gclk (fetch_residual_clk)
    );

    vqd_icg u_element_gate (
      .clk  (clk),
      .en   ((fetch_valid & adv) | rst),
      .se   (scan_en),
      .gclk (element_clk)
    );

    vqd_icg u_element_residual_gate (
      .clk  (clk),
      .en   ((fetch_valid & adv & fetch_two_stage) | rst),
      .se   (scan_en),
      .gclk (element_residual_clk)
    );

    vqd_icg u_lane_gate (
      .clk  (clk),
      .en   ((element_valid & adv) | rst),
      .se   (scan_en),
      .gclk (lane_clk)
    );

    // STAGE 1: RETIRED FIELDS
    logic [31:0] base1;
    logic [6:0]  sign1;
    logic        shift1;
    logic [31:0] base2;
    logic [6:0]  sign2;
    logic        shift2;

    always_ff @(posedge fetch_clk) begin
      base1  <= retire_base1[32*group +: 32];
      sign1  <= retire_sign1[7*group +: 7];
      shift1 <= retire_shift1[group];
    end

    always_ff @(posedge fetch_residual_clk) begin
      base2  <= retire_base2[32*group +: 32];
      sign2  <= retire_sign2[7*group +: 7];
      shift2 <= retire_shift2[group];
    end

    // STAGE 2: ELEMENTS AND RESIDUAL PRODUCT
    // v = (s ? -2b : 2b) + (h ? 1 : -1) is kept for the first stage. Of the
    // residual only SCALE * b is formed here; its sign and the shift term are
    // added in stage 3.
    logic [7:0]              full_sign1;
    logic [7:0]              full_sign2;
    logic signed [5:0]       element [8];
    logic [11:0]             product [8];
    logic [7:0]              negate;
    logic signed [8:0]       scale_term;

    assign full_sign1 = {^sign1, sign1};
    assign full_sign2 = {^sign2, sign2};

    for (genvar lane = 0; lane < 8; lane++) begin : g_element
      logic [3:0]        base;
      logic signed [5:0] doubled;
      logic signed [5:0] value;

      assign base    = base1[4*lane +: 4];
      assign doubled = signed'({1'b0, base, 1'b0});
      assign value   = (full_sign1[lane] ? -doubled : doubled) + (shift1 ? 6'sd1 : -6'sd1);

      always_ff @(posedge element_clk) begin
        element[lane] <= value;
      end

      always_ff @(posedge element_residual_clk) begin
        product[lane] <= fetch_scale * base2[4*lane +: 4];
        negate[lane]  <= full_sign2[lane];
      end
    end

    always_ff @(posedge element_residual_clk) begin
      scale_term <= shift2 ? signed'({1'b0, fetch_scale}) : -signed'({1'b0, fetch_scale});
    end

    // STAGE 3: LANE VALUE
    // w = 256 v1 + SCALE v2 = 256 v1 + (s ? -2 SCALE b : 2 SCALE b) + (h ? SCALE : -SCALE)

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic signed [14:0] twice;
      logic signed [15:0] high;
      logic signed [15:0] residual;
      logic signed [15:0] value;
      logic [15:0]        lane_q;

      assign twice    = signed'({2'b00, product[lane], 1'b0});
      assign high     = {{2{element[lane][5]}}, element[lane], 8'd0};
      assign residual = element_two_stage ? 16'(negate[lane] ? -twice : twice) + 16'(scale_term) : 16'sd0;
      assign value    = high + residual;

      always_ff @(posedge lane_clk) begin
        lane_q <= value;
      end

      assign dc_lane[16*(8*group+lane) +: 16] = lane_q;
    end

    // SIDEBAND REGISTERS
    if (group == 0) begin : g_sideband
      always_ff @(posedge fetch_clk) begin
        fetch_two_stage <= retire_two_stage;
        fetch_set       <= retire_set;
        fetch_first     <= retire_first;
        fetch_last      <= retire_last;
        fetch_half      <= retire_half;
        fetch_scale     <= retire_set ? sh_scale[15:8] : sh_scale[7:0];
      end

      always_ff @(posedge element_clk) begin
        element_two_stage <= fetch_two_stage;
        element_set       <= fetch_set;
        element_first     <= fetch_first;
        element_last      <= fetch_last;
        element_half      <= fetch_half;
      end

      always_ff @(posedge lane_clk) begin
        dc_set   <= element_set;
        dc_first <= element_first;
        dc_last  <= element_last;
        dc_half  <= element_half;
      end
    end
  end

endmodule
