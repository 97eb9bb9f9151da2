// Lattice vector-quantized weight decoder slice, top level.
module gurkha_vqd (
  // CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,

  // CODE STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // WEIGHT OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_last,

  // CONTROL
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // BIST
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_pass
);

  // CLOCKS AND RESETS
  logic [8:0] root_en;                 // intake, gather, decode, hadamard, signflip, bf16, outbuf, ctrl, bist
  logic [8:0] root_clk;
  logic       cfg_clk;
  logic       core_rst;
  logic       core_rst_early;
  logic       cfg_rst;
  logic       cfg_rst_early;
  logic       phase_q;
  logic       bist_clock_on;

  vqd_clkrst u_clkrst (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .scan_en        (scan_en),
    .root_en        (root_en),
    .bist_clock_on  (bist_clock_on),
    .root_clk       (root_clk),
    .cfg_clk        (cfg_clk),
    .core_rst       (core_rst),
    .core_rst_early (core_rst_early),
    .cfg_rst        (cfg_rst),
    .cfg_rst_early  (cfg_rst_early),
    .phase_q        (phase_q)
  );

  // DESCRIPTOR SETS
  logic [1:0]  armed;
  logic [1:0]  sh_two_stage;
  logic [3:0]  sh_cb1;
  logic [3:0]  sh_cb2;
  logic [15:0] sh_scale;
  logic [15:0] sh_rowlen;
  logic [11:0] sh_exp;

  // MEMORY TEST BROADCAST
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_bit;
  logic [11:0] bist_err;               // FIFO halves, first-stage banks, residual banks, sign memories
  logic        bist_hold;

  // INTAKE
  logic         set_ptr;
  logic         tensor_start;
  logic         tensor_start_set;
  logic         frame_err;
  logic         beat_in;
  logic         issue_valid;
  logic [63:0]  issue_stage1;
  logic [63:0]  issue_residual;
  logic         issue_two_stage;
  logic         issue_set;
  logic         issue_first;
  logic         issue_last;
  logic         issue_half;
  logic         issue_take;
  logic         issue_soon;

  vqd_intake u_intake (
    .core_clk         (core_clk),
    .clk              (root_clk[0]),
    .rst              (core_rst),
    .rst_early        (core_rst_early),
    .scan_en          (scan_en),
    .root_en          (root_en[0]),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tlast     (s_axis_tlast),
    .armed            (armed),
    .sh_two_stage     (sh_two_stage),
    .bist_busy        (bist_hold),
    .set_ptr          (set_ptr),
    .tensor_start     (tensor_start),
    .tensor_start_set (tensor_start_set),
    .frame_err        (frame_err),
    .beat_in          (beat_in),
    .issue_valid      (issue_valid),
    .issue_stage1     (issue_stage1),
    .issue_residual   (issue_residual),
    .issue_two_stage  (issue_two_stage),
    .issue_set        (issue_set),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_half       (issue_half),
    .issue_take       (issue_take),
    .issue_soon       (issue_soon),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_bit         (bist_bit),
    .bist_err         (bist_err[1:0])
  );

  // GATHER
  logic         adv;
  logic         cl_valid;
  logic         cl_stage;
  logic [1:0]   cl_cb;
  logic [7:0]   cl_index;
  logic [31:0]  cl_data;
  logic         cl_done;
  logic         bank_wait;
  logic         window_soon;
  logic         retire;
  logic [127:0] retire_base1;
  logic [27:0]  retire_sign1;
  logic [3:0]   retire_shift1;
  logic [127:0] retire_base2;
  logic [27:0]  retire_sign2;
  logic [3:0]   retire_shift2;
  logic         retire_two_stage;
  logic         retire_set;
  logic         retire_first;
  logic         retire_last;
  logic         retire_half;

  vqd_gather u_gather (
    .core_clk         (core_clk),
    .clk              (root_clk[1]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .root_en          (root_en[1]),
    .adv              (adv),
    .issue_valid      (issue_valid),
    .issue_stage1     (issue_stage1),
    .issue_residual   (issue_residual),
    .issue_two_stage  (issue_two_stage),
    .issue_set        (issue_set),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_half       (issue_half),
    .issue_take       (issue_take),
    .issue_soon       (issue_soon),
    .sh_cb1           (sh_cb1),
    .sh_cb2           (sh_cb2),
    .cl_valid         (cl_valid),
    .cl_stage         (cl_stage),
    .cl_cb            (cl_cb),
    .cl_index         (cl_index),
    .cl_data          (cl_data),
    .cl_done          (cl_done),
    .bank_wait        (bank_wait),
    .window_soon      (window_soon),
    .retire           (retire),
    .retire_base1     (retire_base1),
    .retire_sign1     (retire_sign1),
    .retire_shift1    (retire_shift1),
    .retire_base2     (retire_base2),
    .retire_sign2     (retire_sign2),
    .retire_shift2    (retire_shift2),
    .retire_two_stage (retire_two_stage),
    .retire_set       (retire_set),
    .retire_first     (retire_first),
    .retire_last      (retire_last),
    .retire_half      (retire_half),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_bit         (bist_bit),
    .bist_err         (bist_err[9:2])
  );

  // DECODE
  logic         dc_valid;
  logic [511:0] dc_lane;
  logic         dc_set;
  logic         dc_first;
  logic         dc_last;
  logic         dc_half;

  vqd_decode u_decode (
    .core_clk         (core_clk),
    .clk              (root_clk[2]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .root_en          (root_en[2]),
    .adv              (adv),
    .window_soon      (window_soon),
    .retire           (retire),
    .retire_base1     (retire_base1),
    .retire_sign1     (retire_sign1),
    .retire_shift1    (retire_shift1),
    .retire_base2     (retire_base2),
    .retire_sign2     (retire_sign2),
    .retire_shift2    (retire_shift2),
    .retire_two_stage (retire_two_stage),
    .retire_set       (retire_set),
    .retire_first     (retire_first),
    .retire_last      (retire_last),
    .retire_half      (retire_half),
    .sh_scale         (sh_scale),
    .dc_valid         (dc_valid),
    .dc_lane          (dc_lane),
    .dc_set           (dc_set),
    .dc_first         (dc_first),
    .dc_last          (dc_last),
    .dc_half          (dc_half)
  );

  // HADAMARD
  logic         hd_busy;
  logic         hd_next_valid;
  logic         hd_next_set;
  logic         hd_next_first;
  logic         hd_next_half;
  logic         hd_valid;
  logic [671:0] hd_lane;
  logic         hd_set;
  logic         hd_last;
  logic         hd_half;

  vqd_hadamard u_hadamard (
    .core_clk      (core_clk),
    .clk           (root_clk[3]),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .root_en       (root_en[3]),
    .adv           (adv),
    .dc_root_en    (root_en[2]),
    .dc_valid      (dc_valid),
    .dc_lane       (dc_lane),
    .dc_set        (dc_set),
    .dc_first      (dc_first),
    .dc_last       (dc_last),
    .dc_half       (dc_half),
    .hd_busy       (hd_busy),
    .hd_next_valid (hd_next_valid),
    .hd_next_set   (hd_next_set),
    .hd_next_first (hd_next_first),
    .hd_next_half  (hd_next_half),
    .hd_valid      (hd_valid),
    .hd_lane       (hd_lane),
    .hd_set        (hd_set),
    .hd_last       (hd_last),
    .hd_half       (hd_half)
  );

  // SIGN FLIP
  logic         sl_valid;
  logic         sl_set;
  logic [6:0]   sl_addr;
  logic [63:0]  sl_data;
  logic         sl_done;
  logic         sf_busy;
  logic         sf_valid;
  logic [671:0] sf_lane;
  logic         sf_set;
  logic         sf_last;

  vqd_signflip u_signflip (
    .core_clk      (core_clk),
    .clk           (root_clk[4]),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .root_en       (root_en[4]),
    .adv           (adv),
    .hd_busy       (hd_busy),
    .hd_next_valid (hd_next_valid),
    .hd_next_set   (hd_next_set),
    .hd_next_first (hd_next_first),
    .hd_next_half  (hd_next_half),
    .hd_valid      (hd_valid),
    .hd_lane       (hd_lane),
    .hd_set        (hd_set),
    .hd_last       (hd_last),
    .hd_half       (hd_half),
    .sh_rowlen     (sh_rowlen),
    .sl_valid      (sl_valid),
    .sl_set        (sl_set),
    .sl_addr       (sl_addr),
    .sl_data       (sl_data),
    .sl_done       (sl_done),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bit      (bist_bit),
    .bist_err      (bist_err[11:10]),
    .sf_busy       (sf_busy),
    .sf_valid      (sf_valid),
    .sf_lane       (sf_lane),
    .sf_set        (sf_set),
    .sf_last       (sf_last)
  );

  // BF16
  logic         bf_busy;
  logic         bf_valid;
  logic [511:0] bf_data;
  logic         bf_set;
  logic         bf_last;

  vqd_bf16 u_bf16 (
    .core_clk (core_clk),
    .clk      (root_clk[5]),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .root_en  (root_en[5]),
    .adv      (adv),
    .sf_busy  (sf_busy),
    .sf_valid (sf_valid),
    .sf_lane  (sf_lane),
    .sf_set   (sf_set),
    .sf_last  (sf_last),
    .sh_exp   (sh_exp),
    .bf_busy  (bf_busy),
    .bf_valid (bf_valid),
    .bf_data  (bf_data),
    .bf_set   (bf_set),
    .bf_last  (bf_last)
  );

  // OUTPUT BUFFER
  logic tensor_done;
  logic tensor_done_set;
  logic beat_out;
  logic out_stall;

  vqd_outbuf u_outbuf (
    .core_clk        (core_clk),
    .clk             (root_clk[6]),
    .rst             (core_rst),
    .rst_early       (core_rst_early),
    .scan_en         (scan_en),
    .root_en         (root_en[6]),
    .bf_busy         (bf_busy),
    .bf_valid        (bf_valid),
    .bf_data         (bf_data),
    .bf_set          (bf_set),
    .bf_last         (bf_last),
    .adv             (adv),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .tensor_done     (tensor_done),
    .tensor_done_set (tensor_done_set),
    .beat_out        (beat_out),
    .out_stall       (out_stall)
  );

  // CONTROL
  logic        bist_start;
  logic        pipe_empty;
  logic        bist_busy;
  logic        bist_test_done;
  logic        bist_test_pass;
  logic [11:0] bist_fail;

  vqd_ctrl u_ctrl (
    .core_clk         (core_clk),
    .clk              (root_clk[7]),
    .cfg_clk          (cfg_clk),
    .rst              (core_rst),
    .rst_early        (core_rst_early),
    .cfg_rst          (cfg_rst),
    .cfg_rst_early    (cfg_rst_early),
    .phase_q          (phase_q),
    .scan_en          (scan_en),
    .root_en          (root_en[7]),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .set_ptr          (set_ptr),
    .tensor_start     (tensor_start),
    .tensor_start_set (tensor_start_set),
    .frame_err        (frame_err),
    .beat_in          (beat_in),
    .tensor_done      (tensor_done),
    .tensor_done_set  (tensor_done_set),
    .beat_out         (beat_out),
    .out_stall        (out_stall),
    .bank_wait        (bank_wait),
    .cl_valid         (cl_valid),
    .cl_stage         (cl_stage),
    .cl_cb            (cl_cb),
    .cl_index         (cl_index),
    .cl_data          (cl_data),
    .cl_done          (cl_done),
    .sl_valid         (sl_valid),
    .sl_set           (sl_set),
    .sl_addr          (sl_addr),
    .sl_data          (sl_data),
    .sl_done          (sl_done),
    .armed            (armed),
    .sh_two_stage     (sh_two_stage),
    .sh_cb1           (sh_cb1),
    .sh_cb2           (sh_cb2),
    .sh_scale         (sh_scale),
    .sh_rowlen        (sh_rowlen),
    .sh_exp           (sh_exp),
    .bist_start       (bist_start),
    .pipe_empty       (pipe_empty),
    .bist_busy        (bist_busy),
    .bist_done        (bist_test_done),
    .bist_pass        (bist_test_pass),
    .bist_fail        (bist_fail)
  );

  // MEMORY TEST
  vqd_bist u_bist (
    .core_clk      (core_clk),
    .clk           (root_clk[8]),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .root_en       (root_en[8]),
    .bist_run      (bist_run),
    .start         (bist_start),
    .pipe_empty    (pipe_empty),
    .bist_hold     (bist_hold),
    .bist_clock_on (bist_clock_on),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bit      (bist_bit),
    .bist_err      (bist_err),
    .busy          (bist_busy),
    .done          (bist_test_done),
    .pass          (bist_test_pass),
    .fail          (bist_fail)
  );

  assign bist_done = bist_test_done;
  assign bist_pass = bist_test_pass;

  // SCAN
  // The chains are stitched after placement, so the RTL drives the scan
  // outputs low and leaves the scan inputs open.
  logic [15:0] unused_scan_in;

  assign scan_out       = 16'd0;
  assign unused_scan_in = scan_in;

endmodule
