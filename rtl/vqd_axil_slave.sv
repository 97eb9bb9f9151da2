// Control port slave in the cfg clock domain, with the descriptor registers and the request to the core domain.
module vqd_axil_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_early,
  input  logic        scan_en,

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

  // DESCRIPTORS
  output logic [1:0]  desc_two_stage,
  output logic [3:0]  desc_cb1,
  output logic [3:0]  desc_cb2,
  output logic [15:0] desc_scale,
  output logic [15:0] desc_rowlen,
  output logic [11:0] desc_exp,

  // CORE REQUEST
  output logic        req,
  output logic [2:0]  req_op,
  output logic [15:2] req_addr,
  output logic [31:0] req_data,
  output logic [31:0] sign_low,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] core_rdata,
  input  logic        core_down
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [2:0] OP_READ      = 3'd0;
  localparam logic [2:0] OP_CONTROL   = 3'd1;
  localparam logic [2:0] OP_BIST      = 3'd2;
  localparam logic [2:0] OP_ARM       = 3'd3;
  localparam logic [2:0] OP_CODEBOOK  = 3'd4;
  localparam logic [2:0] OP_SIGN_LOW  = 3'd5;
  localparam logic [2:0] OP_SIGN_HIGH = 3'd6;

  localparam logic [31:0] ID_VALUE = 32'h5644_0001;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    REQUEST,
    WRITE_RESP,
    READ_RESP
  } state_t;

  state_t state;
  logic   port_rst;

  assign port_rst = cfg_rst_early | cfg_rst;

  // ACCESS CAPTURE
  logic       is_write;
  logic       strobe_ok;
  logic       take_write;
  logic       take_read;

  logic [3:0] unused_addr_bits;

  assign take_write       = (state == IDLE) & ~port_rst & s_axil_awvalid & s_axil_wvalid;
  assign take_read        = (state == IDLE) & ~port_rst & ~take_write & s_axil_arvalid;
  assign unused_addr_bits = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  always_ff @(posedge cfg_clk) begin
    if (take_write) begin
      req_addr  <= s_axil_awaddr[15:2];
      req_data  <= s_axil_wdata;
      strobe_ok <= (s_axil_wstrb == 4'hF);
      is_write  <= 1'b1;
    end else if (take_read) begin
      req_addr  <= s_axil_araddr[15:2];
      is_write  <= 1'b0;
    end
  end

  // ADDRESS DECODE
  logic [15:0] byte_addr;
  logic        hit_id;
  logic        hit_status;
  logic        hit_control;
  logic        hit_bist;
  logic        hit_desc;
  logic        hit_counter;
  logic        hit_codebook;
  logic        hit_sign;
  logic        desc_set;
  logic [1:0]  desc_reg;

  assign byte_addr    = {req_addr, 2'b00};
  assign hit_id       = byte_addr == 16'h0000;
  assign hit_status   = byte_addr == 16'h0004;
  assign hit_control  = byte_addr == 16'h0008;
  assign hit_bist     = byte_addr == 16'h000C;
  assign hit_desc     = byte_addr[15:5] == 11'h008;
  assign hit_counter  = (byte_addr[15:5] == 11'h010) & (byte_addr[4:2] <= 3'd4);
  assign hit_codebook = byte_addr[15:13] == 3'b001;
  assign hit_sign     = byte_addr[15:11] == 5'b01000;
  assign desc_set     = byte_addr[4];
  assign desc_reg     = byte_addr[3:2];

  // ACCESS OUTCOME
  // Decided in the cycle after the handshake, from the captured access.
  logic        decoded;
  logic        local_ok;
  logic        to_core;
  logic [2:0]  core_op;
  logic        desc_write;
  logic        rowlen_ok;
  logic [31:0] local_rdata;

  assign rowlen_ok = (req_data[7:0] != 8'd0) & (req_data[7:0] <= 8'd128);

  always_comb begin
    decoded     = hit_id | hit_status | hit_control | hit_bist | hit_desc | hit_counter
                | hit_codebook | hit_sign;
    local_ok    = 1'b0;
    to_core     = 1'b0;
    core_op     = OP_READ;
    desc_write  = 1'b0;
    local_rdata = 32'd0;

    if (is_write) begin
      if (hit_control) begin
        to_core = 1'b1;
        core_op = OP_CONTROL;
      end else if (hit_bist) begin
        to_core = 1'b1;
        core_op = OP_BIST;
      end else if (hit_desc && desc_reg == 2'd3) begin
        to_core = 1'b1;
        core_op = OP_ARM;
      end else if (hit_desc) begin
        local_ok   = (desc_reg != 2'd2) | rowlen_ok;
        desc_write = local_ok & strobe_ok;
      end else if (hit_codebook) begin
        to_core = 1'b1;
        core_op = OP_CODEBOOK;
      end else if (hit_sign) begin
        to_core = 1'b1;
        core_op = byte_addr[2] ? OP_SIGN_HIGH : OP_SIGN_LOW;
      end
      to_core  = to_core & strobe_ok;
      local_ok = local_ok & strobe_ok;
    end else begin
      if (hit_id) begin
        local_ok    = 1'b1;
        local_rdata = ID_VALUE;
      end else if (hit_desc && desc_reg != 2'd3) begin
        local_ok = 1'b1;
        case (desc_reg)
          2'd0:    local_rdata = desc_set ? {10'd0, desc_exp[11:6], 6'd0, desc_cb2[3:2], 2'd0, desc_cb1[3:2], 3'd0, desc_two_stage[1]}
                                          : {10'd0, desc_exp[5:0], 6'd0, desc_cb2[1:0], 2'd0, desc_cb1[1:0], 3'd0, desc_two_stage[0]};
          2'd1:    local_rdata = {24'd0, desc_set ? desc_scale[15:8] : desc_scale[7:0]};
          default: local_rdata = {24'd0, desc_set ? desc_rowlen[15:8] : desc_rowlen[7:0]};
        endcase
      end else if (hit_status || hit_bist || hit_desc || hit_counter) begin
        to_core = 1'b1;
        core_op = OP_READ;
      end
    end
  end

  // SEQUENCE
  logic       respond;
  logic [1:0] resp_code;
  logic [31:0] resp_data;
  logic       sign_low_write;

  always_comb begin
    respond        = 1'b0;
    resp_code      = RESP_OKAY;
    resp_data      = 32'd0;
    sign_low_write = 1'b0;

    if (state == ACCEPT) begin
      if (!decoded) begin
        respond   = 1'b1;
        resp_code = RESP_DECERR;
      end else if (to_core && core_down) begin
        respond   = 1'b1;
        resp_code = RESP_SLVERR;
      end else if (!to_core) begin
        respond   = 1'b1;
        resp_code = local_ok ? RESP_OKAY : RESP_SLVERR;
        resp_data = local_ok ? local_rdata : 32'd0;
      end
    end else if (state == REQUEST) begin
      if (req && ack) begin
        respond        = 1'b1;
        resp_code      = ack_err ? RESP_SLVERR : RESP_OKAY;
        resp_data      = (ack_err || is_write) ? 32'd0 : core_rdata;
        sign_low_write = ~ack_err & (req_op == OP_SIGN_LOW);
      end else if (core_down) begin
        respond   = 1'b1;
        resp_code = RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write || take_read) begin
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          if (respond) begin
            state <= is_write ? WRITE_RESP : READ_RESP;
          end else begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          // A new request waits for the completion of the last one to fall.
          if (respond) begin
            req   <= 1'b0;
            state <= is_write ? WRITE_RESP : READ_RESP;
          end else if (!ack) begin
            req <= 1'b1;
          end
        end
        WRITE_RESP: begin
          if (s_axil_bready) begin
            state <= IDLE;
          end
        end
        default: begin
          if (s_axil_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == ACCEPT) begin
      req_op <= core_op;
    end
  end

  // PORT HANDSHAKES
  always_ff @(posedge cfg_clk) begin
    if (port_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_awready <= take_write;
      s_axil_wready  <= take_write;
      s_axil_arready <= take_read;
      if (respond && is_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (respond && !is_write) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // RESPONSE REGISTERS
  // Reset so that no control output is unknown after a cfg reset, although
  // they are read only behind bvalid and rvalid.
  logic resp_clk;

  vqd_icg u_resp_icg (
    .clk  (cfg_clk),
    .en   (respond | cfg_rst),
    .se   (scan_en),
    .gclk (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (cfg_rst) begin
      s_axil_bresp <= 2'd0;
      s_axil_rresp <= 2'd0;
      s_axil_rdata <= 32'd0;
    end else if (is_write) begin
      s_axil_bresp <= resp_code;
    end else begin
      s_axil_rresp <= resp_code;
      s_axil_rdata <= resp_data;
    end
  end

  // DESCRIPTOR REGISTERS
  logic desc_clk;

  vqd_icg u_desc_icg (
    .clk  (cfg_clk),
    .en   ((state == ACCEPT) & desc_write | sign_low_write | cfg_rst),
    .se   (scan_en),
    .gclk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (cfg_rst) begin
      desc_two_stage <= 2'd0;
      desc_cb1       <= 4'd0;
      desc_cb2       <= 4'd0;
      desc_exp       <= 12'd0;
      desc_scale     <= 16'd0;
      desc_rowlen    <= 16'd0;
      sign_low       <= 32'd0;
    end else if (sign_low_write) begin
      sign_low <= req_data;
    end else begin
      case (desc_reg)
        2'd0: begin
          if (desc_set) begin
            desc_two_stage[1] <= req_data[0];
            desc_cb1[3:2]     <= req_data[5:4];
            desc_cb2[3:2]     <= req_data[9:8];
            desc_exp[11:6]    <= req_data[21:16];
          end else begin
            desc_two_stage[0] <= req_data[0];
            desc_cb1[1:0]     <= req_data[5:4];
            desc_cb2[1:0]     <= req_data[9:8];
            desc_exp[5:0]     <= req_data[21:16];
          end
        end
        2'd1: begin
          if (desc_set) begin
            desc_scale[15:8] <= req_data[7:0];
          end else begin
            desc_scale[7:0] <= req_data[7:0];
          end
        end
        default: begin
          if (desc_set) begin
            desc_rowlen[15:8] <= req_data[7:0];
          end else begin
            desc_rowlen[7:0] <= req_data[7:0];
          end
        end
      endcase
    end
  end

endmodule
