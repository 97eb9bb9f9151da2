// Codebook gather: dispatch, bank queues, codebook banks and the reorder window.
module vqd_gather #(
  parameter int REORDER_BEATS = 8
) (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         root_en,
  input  logic         adv,

  // ISSUED BEAT
  input  logic         issue_valid,
  input  logic [63:0]  issue_stage1,
  input  logic [63:0]  issue_residual,
  input  logic         issue_two_stage,
  input  logic         issue_set,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_half,
  output logic         issue_take,
  input  logic         issue_soon,

  // SHADOW FIELDS
  input  logic [3:0]   sh_cb1,
  input  logic [3:0]   sh_cb2,

  // CODEBOOK LOAD
  input  logic         cl_valid,
  input  logic         cl_stage,
  input  logic [1:0]   cl_cb,
  input  logic [7:0]   cl_index,
  input  logic [31:0]  cl_data,
  output logic         cl_done,

  // COUNTER EVENT
  output logic         bank_wait,

  // WINDOW RETIRE
  output logic         window_soon,
  output logic         retire,
  output logic [127:0] retire_base1,
  output logic [27:0]  retire_sign1,
  output logic [3:0]   retire_shift1,
  output logic [127:0] retire_base2,
  output logic [27:0]  retire_sign2,
  output logic [3:0]   retire_shift2,
  output logic         retire_two_stage,
  output logic         retire_set,
  output logic         retire_first,
  output logic         retire_last,
  output logic         retire_half,

  // BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bit,
  output logic [7:0]   bist_err
);

  localparam int EntryBits = $clog2(REORDER_BEATS);
  localparam int LoadWait  = 16;

  // LOOKUPS OF THE ISSUED BEAT
  logic [63:0] codes [2];
  logic [1:0]  stage_used;

  assign codes[0]   = issue_stage1;
  assign codes[1]   = issue_residual;
  assign stage_used = {issue_two_stage, 1'b1};

  // CODEBOOK LOAD
  // The request is registered here, one cycle after cl_valid, so that the
  // control unit's wires stay off the dispatch path. cl_valid stays high
  // until u_ctrl has seen cl_done, so a load that has taken its bank is not
  // taken again until cl_valid falls; one that u_ctrl drops is not written.
  logic       load_request;
  logic [7:0] load_target;
  logic       load_taken;
  logic [4:0] load_wait;
  logic       load_due;
  logic [7:0] take;
  logic [7:0] write_done;

  assign load_due = load_wait == 5'(LoadWait);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_request <= 1'b0;
      load_taken   <= 1'b0;
      load_wait    <= 5'd0;
    end else begin
      load_request <= cl_valid & ~load_taken & ~(|take);
      load_taken   <= (load_taken | (|take)) & cl_valid;
      load_wait    <= (load_request & ~(|take)) ? load_wait + 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    load_target <= 8'(1) << {cl_stage, cl_index[1:0]};
  end

  // DISPATCH
  // A beat enters the queues and the window whole, or not at all.
  logic                 window_ready;
  logic [EntryBits-1:0] window_tail;
  logic [7:0]           fits;
  logic                 dispatch;

  assign dispatch   = issue_valid & window_ready & (&fits);
  assign issue_take = dispatch;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      bank_wait <= 1'b0;
      cl_done   <= 1'b0;
    end else begin
      bank_wait <= issue_valid & ~dispatch;
      cl_done   <= |write_done;
    end
  end

  // BANKS
  // Bank 4s+b serves stage s (0 first, 1 residual), indices with index[1:0] = b.
  logic [7:0]             bank_busy;
  logic [7:0]             return_valid;
  logic [8*EntryBits-1:0] return_entry;
  logic [15:0]            return_lookup;
  logic [255:0]           return_data;

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int Port = 4 * stage + bank;

      logic [3:0]  demand;
      logic [23:0] rows;
      logic        load_hit;
      logic        port_read;
      logic        port_write;
      logic [7:0]  port_row;

      for (genvar k = 0; k < 4; k++) begin : g_lookup
        assign demand[k]      = issue_valid & stage_used[stage] & (codes[stage][16*k +: 2] == 2'(bank));
        assign rows[6*k +: 6] = codes[stage][16*k+2 +: 6];
      end

      assign load_hit = load_request & load_target[Port];

      vqd_bank_queue #(
        .EntryBits (EntryBits)
      ) u_queue (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .demand        (demand),
        .dispatch      (dispatch),
        .entry         (window_tail),
        .set           (issue_set),
        .rows          (rows),
        .fits          (fits[Port]),
        .load_hit      (load_hit),
        .load_due      (load_due),
        .load_row      ({cl_cb, cl_index[7:2]}),
        .take          (take[Port]),
        .codebooks     ((stage == 0) ? sh_cb1 : sh_cb2),
        .port_read     (port_read),
        .port_write    (port_write),
        .port_row      (port_row),
        .return_valid  (return_valid[Port]),
        .return_entry  (return_entry[EntryBits*Port +: EntryBits]),
        .return_lookup (return_lookup[2*Port +: 2]),
        .busy          (bank_busy[Port])
      );

      // A load cancelled by u_ctrl after it took the bank is not written.
      assign write_done[Port] = port_write & cl_valid;

      vqd_codebook_ram u_ram (
        .clk       (clk),
        .ce        (port_read | write_done[Port]),
        .we        (port_write),
        .addr      (port_row),
        .wd        (cl_data),
        .rd        (return_data[32*Port +: 32]),
        .bist_sel  (bist_sel),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_bit  (bist_bit),
        .bist_err  (bist_err[Port])
      );
    end
  end

  // WINDOW
  logic [31:0] fields1;
  logic [31:0] fields2;
  logic        window_busy;

  for (genvar k = 0; k < 4; k++) begin : g_fields
    assign fields1[8*k +: 8] = issue_stage1[16*k+8 +: 8];
    assign fields2[8*k +: 8] = issue_residual[16*k+8 +: 8];
  end

  vqd_window #(
    .Beats     (REORDER_BEATS),
    .EntryBits (EntryBits)
  ) u_window (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .adv              (adv),
    .offer            (issue_valid),
    .dispatch         (dispatch),
    .ready            (window_ready),
    .tail             (window_tail),
    .fields1          (fields1),
    .fields2          (fields2),
    .two_stage        (issue_two_stage),
    .set              (issue_set),
    .first            (issue_first),
    .last             (issue_last),
    .half             (issue_half),
    .return_valid     (return_valid),
    .return_entry     (return_entry),
    .return_lookup    (return_lookup),
    .return_data      (return_data),
    .busy             (window_busy),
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
    .retire_half      (retire_half)
  );

  assign window_soon = window_busy | dispatch;

  // ROOT CLOCK ENABLE
  always_ff @(posedge core_clk) begin
    if (rst) begin
      root_en <= 1'b0;
    end else begin
      root_en <= issue_soon | window_busy | (|bank_busy) | cl_valid | load_request | load_taken | bist_sel;
    end
  end

endmodule
