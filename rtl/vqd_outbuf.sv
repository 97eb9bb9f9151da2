// Weight output register with one skid register behind it.
module vqd_outbuf (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  output logic         root_en,

  // BF16 SIDE
  input  logic         bf_busy,
  input  logic         bf_valid,
  input  logic [511:0] bf_data,
  input  logic         bf_set,
  input  logic         bf_last,
  output logic         adv,

  // WEIGHT OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_last,

  // EVENTS
  output logic         tensor_done,
  output logic         tensor_done_set,
  output logic         beat_out,
  output logic         out_stall
);

  // HANDSHAKE
  // adv is the registered skid-empty flag, so a beat that arrives while the
  // output register waits goes to the skid register and the pipeline holds
  // from the next cycle.
  logic arrive;
  logic take;
  logic out_load;
  logic skid_load;
  logic skid_full;
  logic skid_full_next;
  logic skid_set;
  logic skid_last;
  logic out_set;

  assign arrive         = bf_valid & adv;
  assign take           = out_valid & out_ready;
  assign out_load       = (arrive & ~(out_valid & ~out_ready)) | (skid_full & take);
  assign skid_load      = arrive & out_valid & ~out_ready;
  assign skid_full_next = (skid_full & ~take) | skid_load;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      skid_full <= 1'b0;
      adv       <= 1'b1;
    end else begin
      skid_full <= skid_full_next;
      adv       <= ~skid_full_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_early | rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= arrive | skid_full | (out_valid & ~out_ready);
      if (out_load) begin
        out_last <= skid_full ? skid_last : bf_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      root_en <= 1'b0;
    end else begin
      root_en <= bf_busy | skid_full;
    end
  end

  // CLOCK GATES
  logic [3:0] out_clk;
  logic [3:0] skid_clk;

  for (genvar group = 0; group < 4; group++) begin : g_gate
    vqd_icg u_out_gate (
      .clk  (clk),
      .en   (out_load | rst),
      .se   (scan_en),
      .gclk (out_clk[group])
    );

    vqd_icg u_skid_gate (
      .clk  (clk),
      .en   (skid_load | rst),
      .se   (scan_en),
      .gclk (skid_clk[group])
    );
  end

  // DATA REGISTERS
  for (genvar group = 0; group < 4; group++) begin : g_lane_group
    logic [127:0] skid_q;
    logic [127:0] out_q;

    always_ff @(posedge skid_clk[group]) begin
      skid_q <= bf_data[128*group +: 128];
    end

    always_ff @(posedge out_clk[group]) begin
      out_q <= skid_full ? skid_q : bf_data[128*group +: 128];
    end

    assign out_data[128*group +: 128] = out_q;
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_set  <= bf_set;
    skid_last <= bf_last;
  end

  always_ff @(posedge out_clk[0]) begin
    out_set <= skid_full ? skid_set : bf_set;
  end

  // EVENTS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      tensor_done     <= 1'b0;
      tensor_done_set <= 1'b0;
      beat_out        <= 1'b0;
      out_stall       <= 1'b0;
    end else begin
      tensor_done <= take & out_last;
      beat_out    <= take;
      out_stall   <= out_valid & ~out_ready;
      if (take & out_last) begin
        tensor_done_set <= out_set;
      end
    end
  end

endmodule
