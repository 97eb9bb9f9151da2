// BF16 conversion of 32 lanes with the exponent offset of each beat's set.
module vqd_bf16 (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         root_en,
  input  logic         adv,

  // SIGN FLIP SIDE
  input  logic         sf_busy,
  input  logic         sf_valid,
  input  logic [671:0] sf_lane,
  input  logic         sf_set,
  input  logic         sf_last,

  // SHADOW FIELDS
  input  logic [11:0]  sh_exp,

  // OUTPUT BUFFER SIDE
  output logic         bf_busy,
  output logic         bf_valid,
  output logic [511:0] bf_data,
  output logic         bf_set,
  output logic         bf_last
);

  // CONTROL
  logic norm_load;
  logic pack_load;
  logic norm_valid;

  assign norm_load = sf_valid & adv;
  assign pack_load = norm_valid & adv;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
      bf_valid   <= 1'b0;
    end else if (adv) begin
      norm_valid <= sf_valid;
      bf_valid   <= norm_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      root_en <= 1'b0;
    end else begin
      root_en <= sf_busy | norm_valid;
    end
  end

  assign bf_busy = sf_valid | norm_valid | bf_valid;

  // STAGE CLOCK GATES
  logic [3:0] norm_clk;
  logic [3:0] pack_clk;

  for (genvar group = 0; group < 4; group++) begin : g_gate
    vqd_icg u_norm_gate (
      .clk  (clk),
      .en   (norm_load | rst),
      .se   (scan_en),
      .gclk (norm_clk[group])
    );

    vqd_icg u_pack_gate (
      .clk  (clk),
      .en   (pack_load | rst),
      .se   (scan_en),
      .gclk (pack_clk[group])
    );
  end

  // EXPONENT BASE
  // The biased exponent is 127 + p - 10 + offset with p = 19 - shift, so the
  // base carries 136 and each lane subtracts its normalizing shift.
  logic       norm_set;
  logic       norm_last;
  logic [5:0] offset;
  logic [7:0] exponent_base;

  always_ff @(posedge norm_clk[0]) begin
    norm_set  <= sf_set;
    norm_last <= sf_last;
  end

  assign offset        = norm_set ? sh_exp[11:6] : sh_exp[5:0];
  assign exponent_base = 8'd136 + {{2{offset[5]}}, offset};

  // LANES
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic        sign;
    logic [19:0] magnitude;
    logic [4:0]  shift;
    logic [19:0] normalized;

    assign sign      = sf_lane[21*lane + 20];
    assign magnitude = sf_lane[21*lane +: 20];

    // Leading zeros
    always_comb begin
      shift = 5'd0;
      for (int position = 0; position < 20; position++) begin
        if (magnitude[position]) begin
          shift = 5'(19 - position);
        end
      end
    end

    assign normalized = magnitude << shift;

    // Normalize stage
    logic       norm_sign;
    logic       norm_zero;
    logic [4:0] norm_shift;
    logic [6:0] norm_fraction;
    logic       norm_guard;
    logic       norm_sticky;

    always_ff @(posedge norm_clk[lane / 8]) begin
      norm_sign     <= sign;
      norm_zero     <= ~normalized[19];
      norm_shift    <= shift;
      norm_fraction <= normalized[18:12];
      norm_guard    <= normalized[11];
      norm_sticky   <= |normalized[10:0];
    end

    // Round to nearest even
    logic       round_up;
    logic [7:0] rounded;
    logic [7:0] exponent;

    assign round_up = norm_guard & (norm_sticky | norm_fraction[0]);
    assign rounded  = {1'b0, norm_fraction} + 8'(round_up);
    assign exponent = exponent_base - 8'(norm_shift) + 8'(rounded[7]);

    logic [15:0] pack_q;

    always_ff @(posedge pack_clk[lane / 8]) begin
      pack_q <= norm_zero ? 16'h0000 : {norm_sign, exponent, rounded[6:0]};
    end

    assign bf_data[16*lane +: 16] = pack_q;
  end

  always_ff @(posedge pack_clk[0]) begin
    bf_set  <= norm_set;
    bf_last <= norm_last;
  end

endmodule
