// Control unit: the control port, descriptor sets and their shadows, load sequencing, counters and memory test start.
module vqd_ctrl (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        cfg_rst,
  input  logic        cfg_rst_early,
  input  logic        phase_q,
  input  logic        scan_en,
  output logic        root_en,

  // CONTROL PORT
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // INTAKE
  input  logic        set_ptr,
  input  logic        tensor_start,
  input  logic        tensor_start_set,
  input  logic        frame_err,
  input  logic        beat_in,

  // OUTPUT
  input  logic        tensor_done,
  input  logic        tensor_done_set,
  input  logic        beat_out,
  input  logic        out_stall,

  // GATHER
  input  logic        bank_wait,
  output logic        cl_valid,
  output logic        cl_stage,
  output logic [1:0]  cl_cb,
  output logic [7:0]  cl_index,
  output logic [31:0] cl_data,
  input  logic        cl_done,

  // SIGN MEMORIES
  output logic        sl_valid,
  output logic        sl_set,
  output logic [6:0]  sl_addr,
  output logic [63:0] sl_data,
  input  logic        sl_done,

  // DESCRIPTOR SETS
  output logic [1:0]  armed,
  output logic [1:0]  sh_two_stage,
  output logic [3:0]  sh_cb1,
  output logic [3:0]  sh_cb2,
  output logic [15:0] sh_scale,
  output logic [15:0] sh_rowlen,
  output logic [11:0] sh_exp,

  // MEMORY TEST
  output logic        bist_start,
  output logic        pipe_empty,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [11:0] bist_fail
);

  localparam logic [2:0] OP_READ      = 3'd0;
  localparam logic [2:0] OP_CONTROL   = 3'd1;
  localparam logic [2:0] OP_BIST      = 3'd2;
  localparam logic [2:0] OP_ARM       = 3'd3;
  localparam logic [2:0] OP_CODEBOOK  = 3'd4;
  localparam logic [2:0] OP_SIGN_LOW  = 3'd5;
  localparam logic [2:0] OP_SIGN_HIGH = 3'd6;

  // CFG DOMAIN
  logic [1:0]  desc_two_stage;
  logic [3:0]  desc_cb1;
  logic [3:0]  desc_cb2;
  logic [15:0] desc_scale;
  logic [15:0] desc_rowlen;
  logic [11:0] desc_exp;
  logic        req;
  logic [2:0]  req_op;
  logic [15:2] req_addr;
  logic [31:0] req_data;
  logic [31:0] sign_low;
  logic        ack;
  logic        ack_err;
  logic [31:0] core_rdata;

  vqd_axil_slave u_slave (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .cfg_rst_early  (cfg_rst_early),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .desc_two_stage (desc_two_stage),
    .desc_cb1       (desc_cb1),
    .desc_cb2       (desc_cb2),
    .desc_scale     (desc_scale),
    .desc_rowlen    (desc_rowlen),
    .desc_exp       (desc_exp),
    .req            (req),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .sign_low       (sign_low),
    .ack            (ack),
    .ack_err        (ack_err),
    .core_rdata     (core_rdata),
    .core_down      (rst_early | rst)
  );

  // Load payloads come straight from the captured access, which the cfg
  // side holds until the completion is seen.
  assign cl_stage = req_addr[12];
  assign cl_cb    = req_addr[11:10];
  assign cl_index = req_addr[9:2];
  assign cl_data  = req_data;
  assign sl_set   = req_addr[10];
  assign sl_addr  = req_addr[9:3];
  assign sl_data  = {req_data, sign_low};

  // REQUEST EXECUTION
  // A request is taken once, in a cycle that begins with a cfg_clk edge
  // (phase_q low), so its completion is seen at the next cfg_clk edge. The
  // completion stays high until the cfg side drops the request.
  logic        cfg_down;
  logic        loading;
  logic        take;
  logic [1:0]  in_use;
  logic        arm_set;
  logic        codebook_busy;
  logic        refuse_arm;
  logic        refuse_codebook;
  logic        refuse_sign;
  logic [1:0]  arm_go;
  logic        snapshot_go;
  logic        clear_go;
  logic        clear_err;
  logic [1:0]  active;

  assign cfg_down = cfg_rst_early | cfg_rst;
  assign take     = ~phase_q & req & ~ack & ~loading & ~cfg_down & ~rst_early;
  assign in_use   = armed | active;
  assign arm_set  = req_addr[4];

  always_comb begin
    codebook_busy = 1'b0;
    for (int set = 0; set < 2; set++) begin
      if (cl_stage) begin
        codebook_busy = codebook_busy | (in_use[set] & sh_two_stage[set] & (sh_cb2[2*set +: 2] == cl_cb));
      end else begin
        codebook_busy = codebook_busy | (in_use[set] & (sh_cb1[2*set +: 2] == cl_cb));
      end
    end
  end

  assign refuse_arm      = bist_busy | in_use[arm_set] | ((arm_set ? desc_rowlen[15:8] : desc_rowlen[7:0]) == 8'd0);
  assign refuse_codebook = bist_busy | codebook_busy;
  assign refuse_sign     = bist_busy | in_use[sl_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack         <= 1'b0;
      ack_err     <= 1'b0;
      loading     <= 1'b0;
      cl_valid    <= 1'b0;
      sl_valid    <= 1'b0;
      arm_go      <= 2'd0;
      snapshot_go <= 1'b0;
      clear_go    <= 1'b0;
      clear_err   <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      arm_go      <= 2'd0;
      snapshot_go <= 1'b0;
      clear_go    <= 1'b0;
      clear_err   <= 1'b0;
      bist_start  <= 1'b0;

      if (cfg_down) begin
        ack      <= 1'b0;
        loading  <= 1'b0;
        cl_valid <= 1'b0;
        sl_valid <= 1'b0;
      end else if (take) begin
        ack     <= 1'b1;
        ack_err <= 1'b0;
        case (req_op)
          OP_CONTROL: begin
            snapshot_go <= req_data[0];
            clear_go    <= req_data[1];
            clear_err   <= req_data[2];
          end
          OP_BIST: begin
            bist_start <= req_data[0];
          end
          OP_ARM: begin
            if (req_data[0]) begin
              ack_err         <= refuse_arm;
              arm_go[arm_set] <= ~refuse_arm;
            end
          end
          OP_CODEBOOK: begin
            ack_err  <= refuse_codebook;
            ack      <= refuse_codebook;
            loading  <= ~refuse_codebook;
            cl_valid <= ~refuse_codebook;
          end
          OP_SIGN_LOW: begin
            ack_err <= refuse_sign;
          end
          OP_SIGN_HIGH: begin
            ack_err  <= refuse_sign;
            ack      <= refuse_sign;
            loading  <= ~refuse_sign;
            sl_valid <= ~refuse_sign;
          end
          OP_READ: begin
          end
          default: begin
          end
        endcase
      end else if (loading) begin
        if ((cl_valid && cl_done) || (sl_valid && sl_done)) begin
          ack      <= 1'b1;
          loading  <= 1'b0;
          cl_valid <= 1'b0;
          sl_valid <= 1'b0;
        end
      end else if (!req) begin
        ack <= 1'b0;
      end
    end
  end

  // DESCRIPTOR SETS
  logic bist_busy_q;
  logic bist_end;

  assign bist_end = bist_busy_q & ~bist_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 2'd0;
      active      <= 2'd0;
      bist_busy_q <= 1'b0;
    end else begin
      bist_busy_q <= bist_busy;
      for (int set = 0; set < 2; set++) begin
        if (bist_end) begin
          armed[set]  <= 1'b0;
          active[set] <= 1'b0;
        end else if (arm_go[set]) begin
          armed[set] <= 1'b1;
        end else if (tensor_start && tensor_start_set == set[0]) begin
          armed[set]  <= 1'b0;
          active[set] <= 1'b1;
        end else if (tensor_done && tensor_done_set == set[0]) begin
          active[set] <= 1'b0;
        end
      end
    end
  end

  // SHADOWS
  for (genvar set = 0; set < 2; set++) begin : g_shadow
    logic       shadow_clk;
    logic       two_stage_q;
    logic [1:0] cb1_q;
    logic [1:0] cb2_q;
    logic [7:0] scale_q;
    logic [7:0] rowlen_q;
    logic [5:0] exp_q;

    vqd_icg u_shadow_icg (
      .clk  (clk),
      .en   (arm_go[set] | rst),
      .se   (scan_en),
      .gclk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        two_stage_q <= 1'b0;
        cb1_q       <= 2'd0;
        cb2_q       <= 2'd0;
        scale_q     <= 8'd0;
        rowlen_q    <= 8'd0;
        exp_q       <= 6'd0;
      end else begin
        two_stage_q <= desc_two_stage[set];
        cb1_q       <= desc_cb1[2*set +: 2];
        cb2_q       <= desc_cb2[2*set +: 2];
        scale_q     <= desc_scale[8*set +: 8];
        rowlen_q    <= desc_rowlen[8*set +: 8];
        exp_q       <= desc_exp[6*set +: 6];
      end
    end

    assign sh_two_stage[set]     = two_stage_q;
    assign sh_cb1[2*set +: 2]    = cb1_q;
    assign sh_cb2[2*set +: 2]    = cb2_q;
    assign sh_scale[8*set +: 8]  = scale_q;
    assign sh_rowlen[8*set +: 8] = rowlen_q;
    assign sh_exp[6*set +: 6]    = exp_q;
  end

  // FRAME ERROR
  logic frame_err_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_err_q <= 1'b0;
    end else if (frame_err) begin
      frame_err_q <= 1'b1;
    end else if (clear_err) begin
      frame_err_q <= 1'b0;
    end
  end

  // BEATS IN FLIGHT
  // Output beats still owed for the beats taken in, two for each
  // single-stage beat. The memory test starts only when none is owed and no
  // load is waiting for its memory.
  logic       beat_set;
  logic [9:0] owed;
  logic [9:0] owed_in;
  logic       current_set;

  assign beat_set = tensor_start ? tensor_start_set : current_set;
  assign owed_in  = beat_in ? (sh_two_stage[beat_set] ? 10'd1 : 10'd2) : 10'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed        <= 10'd0;
      current_set <= 1'b0;
      pipe_empty  <= 1'b1;
    end else begin
      owed        <= owed + owed_in - {9'd0, beat_out};
      pipe_empty  <= (owed == 10'd0) & ~beat_in & ~loading;
      if (tensor_start) begin
        current_set <= tensor_start_set;
      end
    end
  end

  // COUNTERS
  logic [31:0] snap_cycles;
  logic [31:0] snap_beats_in;
  logic [31:0] snap_beats_out;
  logic [31:0] snap_out_stall;
  logic [31:0] snap_bank_wait;

  vqd_counters u_counters (
    .core_clk       (core_clk),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_in        (beat_in),
    .beat_out       (beat_out),
    .out_stall      (out_stall),
    .bank_wait      (bank_wait),
    .snapshot       (snapshot_go),
    .clear          (clear_go),
    .snap_cycles    (snap_cycles),
    .snap_beats_in  (snap_beats_in),
    .snap_beats_out (snap_beats_out),
    .snap_out_stall (snap_out_stall),
    .snap_bank_wait (snap_bank_wait)
  );

  // CORE REGISTER READS
  logic [15:0] read_addr;

  assign read_addr = {req_addr, 2'b00};

  always_comb begin
    case (read_addr)
      16'h0004: core_rdata = {23'd0, frame_err_q, bist_pass, bist_done, bist_busy, set_ptr, active, armed};
      16'h000C: core_rdata = {4'd0, bist_fail, 13'd0, bist_pass, bist_done, bist_busy};
      16'h010C: core_rdata = {30'd0, active[0], armed[0]};
      16'h011C: core_rdata = {30'd0, active[1], armed[1]};
      16'h0200: core_rdata = snap_cycles;
      16'h0204: core_rdata = snap_beats_in;
      16'h0208: core_rdata = snap_beats_out;
      16'h020C: core_rdata = snap_out_stall;
      16'h0210: core_rdata = snap_bank_wait;
      default:  core_rdata = 32'd0;
    endcase
  end

  // ROOT ENABLE
  // Events from the datapath come only while a set is in use, so the set
  // flags open the gate ahead of them. One more cycle is kept for the pulses
  // that end an operation.
  logic busy;
  logic busy_q;

  assign busy = req | ack | loading | (|in_use) | bist_busy | bist_busy_q | (|arm_go) | snapshot_go
              | clear_go | clear_err | bist_start | beat_in | beat_out | out_stall | bank_wait
              | frame_err | ~pipe_empty;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy_q  <= 1'b1;
      root_en <= 1'b1;
    end else begin
      busy_q  <= busy;
      root_en <= busy | busy_q;
    end
  end

endmodule
