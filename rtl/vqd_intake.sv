// Code stream intake: input register, beat FIFO with bypass, tensor boundaries.
module vqd_intake (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  output logic         root_en,

  // CODE STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // DESCRIPTOR SETS
  input  logic [1:0]   armed,
  input  logic [1:0]   sh_two_stage,
  input  logic         bist_busy,        // test started: stop at the next block boundary
  output logic         set_ptr,
  output logic         tensor_start,
  output logic         tensor_start_set,
  output logic         frame_err,
  output logic         beat_in,

  // ISSUE TO GATHER
  output logic         issue_valid,
  output logic [63:0]  issue_stage1,     // four first-stage codes
  output logic [63:0]  issue_residual,   // four residual codes
  output logic         issue_two_stage,
  output logic         issue_set,
  output logic         issue_first,
  output logic         issue_last,
  output logic         issue_half,
  input  logic         issue_take,
  output logic         issue_soon,       // a beat may be issued next cycle

  // BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bit,
  output logic [1:0]   bist_err
);

  // TENSOR BOUNDARY AT THE PORT
  // The set pointer and tready see the beat's tlast in the accepting cycle,
  // so that the cycle after a tensor's end is already held for the next set.
  logic       accept;
  logic       two_stage_in;
  logic       last_in;
  logic       bad_last;
  logic       in_tensor;
  logic       in_parity;                 // next beat is the second of a two-stage block
  logic [1:0] armed_taken;               // set started here, armed flag not yet cleared
  logic       ptr_next;
  logic       in_tensor_next;
  logic       in_parity_next;
  logic [1:0] taken_next;
  logic       start_ok;

  assign accept       = s_axis_tvalid & s_axis_tready;
  assign two_stage_in = sh_two_stage[set_ptr];
  assign last_in      = s_axis_tlast & (~two_stage_in | in_parity);
  assign bad_last     = s_axis_tlast & two_stage_in & ~in_parity;

  always_comb begin
    ptr_next       = set_ptr;
    in_tensor_next = in_tensor;
    in_parity_next = in_parity;
    taken_next     = armed_taken & armed;
    if (accept) begin
      ptr_next       = set_ptr ^ last_in;
      in_tensor_next = ~last_in;
      in_parity_next = two_stage_in & ~in_parity & ~last_in;
      if (!in_tensor) begin
        taken_next[set_ptr] = 1'b1;
      end
    end
    if (bist_sel) begin
      in_tensor_next = 1'b0;
      in_parity_next = 1'b0;
    end
  end

  assign start_ok = in_tensor_next | (armed[ptr_next] & ~taken_next[ptr_next]);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      set_ptr     <= 1'b0;
      in_tensor   <= 1'b0;
      in_parity   <= 1'b0;
      armed_taken <= 2'b00;
    end else begin
      set_ptr     <= ptr_next;
      in_tensor   <= in_tensor_next;
      in_parity   <= in_parity_next;
      armed_taken <= taken_next;
    end
  end

  // EVENTS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      tensor_start <= 1'b0;
      frame_err    <= 1'b0;
      beat_in      <= 1'b0;
    end else begin
      tensor_start <= accept & ~in_tensor;
      frame_err    <= accept & bad_last;
      beat_in      <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    tensor_start_set <= set_ptr;
  end

  // READY
  // A beat accepted now is written two edges later at the latest, so tready
  // is kept low unless the FIFO has room for the input register, this beat
  // and one more.
  logic [7:0] fifo_count;
  logic       ir_valid;
  logic       room_now;
  logic       room_after;
  logic       ready_next;

  assign room_now   = ({1'b0, fifo_count} + {8'd0, ir_valid}) <= 9'd127;
  assign room_after = ({1'b0, fifo_count} + {8'd0, ir_valid}) <= 9'd126;
  // A memory test stops intake at a block boundary: a two-stage block whose
  // first beat is in still takes its second, or the drain would never end.
  assign ready_next = (~bist_busy | in_parity_next) & start_ok & (accept ? room_after : room_now);

  always_ff @(posedge core_clk) begin
    if (rst_early | rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // INPUT REGISTER
  logic         ir_clk_low;
  logic         ir_clk_high;
  logic [127:0] ir_data;
  logic         ir_last;
  logic         ir_set;

  vqd_icg u_ir_gate_low (
    .clk  (clk),
    .en   (accept | rst),
    .se   (scan_en),
    .gclk (ir_clk_low)
  );

  vqd_icg u_ir_gate_high (
    .clk  (clk),
    .en   (accept | rst),
    .se   (scan_en),
    .gclk (ir_clk_high)
  );

  always_ff @(posedge ir_clk_low) begin
    ir_data[63:0] <= s_axis_tdata[63:0];
    ir_last       <= last_in;
    ir_set        <= set_ptr;
  end

  always_ff @(posedge ir_clk_high) begin
    ir_data[127:64] <= s_axis_tdata[127:64];
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= accept;
    end
  end

  // FIFO CONTROL
  // The macros are used only when the bypass cannot be: the oldest beat is
  // either held on the macro read port (read_valid) or still in the FIFO.
  logic         issue_second;            // single-stage beat, second half next
  logic         issue_done;
  logic         issue_free;
  logic         bypass;
  logic         fifo_write;
  logic         fifo_read;
  logic         load_issue;
  logic         split;
  logic         read_valid;
  logic         read_last;
  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic [1:0]   last_valid;              // tensor ends held in the FIFO, by set
  logic [6:0]   last_addr [2];
  logic [1:0]   last_hit;
  logic [127:0] read_data;

  assign issue_done = issue_valid & issue_take & (issue_two_stage | issue_second);
  assign split      = issue_valid & issue_take & ~issue_two_stage & ~issue_second;
  assign issue_free = ~issue_valid | issue_done;
  assign bypass     = ir_valid & issue_free & ~read_valid & (fifo_count == 8'd0);
  assign fifo_write = ir_valid & ~bypass;
  assign fifo_read  = (fifo_count != 8'd0) & (~read_valid | issue_free);
  assign load_issue = issue_free & (read_valid | bypass);

  for (genvar set = 0; set < 2; set++) begin : g_last
    assign last_hit[set] = last_valid[set] & (last_addr[set] == read_ptr);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= 7'd0;
      read_ptr   <= 7'd0;
      fifo_count <= 8'd0;
      read_valid <= 1'b0;
      last_valid <= 2'b00;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (fifo_read) begin
        read_ptr <= read_ptr + 7'd1;
      end
      fifo_count <= fifo_count + {7'd0, fifo_write} - {7'd0, fifo_read};
      read_valid <= fifo_read | (read_valid & ~issue_free);
      for (int set = 0; set < 2; set++) begin
        if (fifo_read & last_hit[set]) begin
          last_valid[set] <= 1'b0;
        end
        if (fifo_write & ir_last & (ir_set == set[0])) begin
          last_valid[set] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write & ir_last) begin
      last_addr[ir_set] <= write_ptr;
    end
    if (fifo_read) begin
      read_last <= |last_hit;
    end
  end

  // FIFO MACROS
  vqd_fifo_ram u_fifo_low (
    .clk      (clk),
    .wen      (fifo_write),
    .waddr    (write_ptr),
    .wdata    (ir_data[63:0]),
    .ren      (fifo_read),
    .raddr    (read_ptr),
    .rdata    (read_data[63:0]),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr),
    .bist_bit (bist_bit),
    .bist_err (bist_err[0])
  );

  vqd_fifo_ram u_fifo_high (
    .clk      (clk),
    .wen      (fifo_write),
    .waddr    (write_ptr),
    .wdata    (ir_data[127:64]),
    .ren      (fifo_read),
    .raddr    (read_ptr),
    .rdata    (read_data[127:64]),
    .bist_sel (bist_sel),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr),
    .bist_bit (bist_bit),
    .bist_err (bist_err[1])
  );

  // ISSUE REGISTER
  // A single-stage beat is issued as two half-beats: after the first half
  // the high codes move down, so the gather always reads the low 64 bits.
  logic         issue_clk_low;
  logic         issue_clk_high;
  logic [127:0] issue_data;
  logic         issue_last_beat;
  logic         out_set;
  logic         out_first;
  logic         out_parity;

  vqd_icg u_issue_gate_low (
    .clk  (clk),
    .en   (load_issue | split | rst),
    .se   (scan_en),
    .gclk (issue_clk_low)
  );

  vqd_icg u_issue_gate_high (
    .clk  (clk),
    .en   (load_issue | rst),
    .se   (scan_en),
    .gclk (issue_clk_high)
  );

  always_ff @(posedge issue_clk_low) begin
    if (!load_issue) begin
      issue_data[63:0] <= issue_data[127:64];
    end else if (read_valid) begin
      issue_data[63:0] <= read_data[63:0];
    end else begin
      issue_data[63:0] <= ir_data[63:0];
    end
  end

  always_ff @(posedge issue_clk_high) begin
    issue_data[127:64] <= read_valid ? read_data[127:64] : ir_data[127:64];
    issue_last_beat    <= read_valid ? read_last : ir_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid  <= 1'b0;
      issue_second <= 1'b0;
    end else begin
      issue_valid  <= (issue_valid & ~issue_done) | load_issue;
      issue_second <= split | (issue_second & ~issue_done);
    end
  end

  // ISSUE SIDEBAND
  // Set, first flag and block half are tracked again on this side of the
  // FIFO, in step with the port side, so only the tensor end is stored.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_set    <= 1'b0;
      out_first  <= 1'b1;
      out_parity <= 1'b0;
    end else if (bist_sel) begin
      out_first  <= 1'b1;
      out_parity <= 1'b0;
    end else if (issue_valid & issue_take) begin
      out_set    <= out_set ^ issue_last;
      out_first  <= issue_last;
      out_parity <= issue_two_stage & ~out_parity & ~issue_last;
    end
  end

  assign issue_stage1    = issue_data[63:0];
  assign issue_residual  = issue_data[127:64];
  assign issue_two_stage = sh_two_stage[out_set];
  assign issue_set       = out_set;
  assign issue_first     = out_first;
  assign issue_last      = issue_last_beat & (issue_two_stage | issue_second);
  assign issue_half      = issue_two_stage ? out_parity : issue_second;
  assign issue_soon      = issue_valid | ir_valid | read_valid;

  // ROOT CLOCK ENABLE
  always_ff @(posedge core_clk) begin
    if (rst) begin
      root_en <= 1'b0;
    end else begin
      root_en <= ready_next | accept | ir_valid | (fifo_count != 8'd0) | read_valid | issue_valid
                 | bist_sel;
    end
  end

endmodule
