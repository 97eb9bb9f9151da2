// Reorder window: whole beats from dispatch to in-order retire.
module vqd_window #(
  parameter int Beats     = 8,
  parameter int EntryBits = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   adv,

  // ALLOCATION
  input  logic                   offer,          // a beat is offered for dispatch
  input  logic                   dispatch,
  output logic                   ready,          // tail entry free, or freed this cycle
  output logic [EntryBits-1:0]   tail,
  input  logic [31:0]            fields1,        // code[15:8] of the first-stage lookups
  input  logic [31:0]            fields2,        // code[15:8] of the residual lookups
  input  logic                   two_stage,
  input  logic                   set,
  input  logic                   first,
  input  logic                   last,
  input  logic                   half,

  // BANK RETURNS, BANK 4s+b
  input  logic [7:0]             return_valid,
  input  logic [8*EntryBits-1:0] return_entry,
  input  logic [15:0]            return_lookup,
  input  logic [255:0]           return_data,

  // RETIRE
  output logic                   busy,
  output logic                   retire,
  output logic [127:0]           retire_base1,
  output logic [27:0]            retire_sign1,
  output logic [3:0]             retire_shift1,
  output logic [127:0]           retire_base2,
  output logic [27:0]            retire_sign2,
  output logic [3:0]             retire_shift2,
  output logic                   retire_two_stage,
  output logic                   retire_set,
  output logic                   retire_first,
  output logic                   retire_last,
  output logic                   retire_half
);

  // POINTERS
  logic [EntryBits-1:0] head;
  logic [Beats-1:0]     entry_busy;
  logic [Beats-1:0]     complete;

  assign retire = adv & entry_busy[head] & complete[head];
  assign ready  = ~entry_busy[tail] | retire;
  assign busy   = |entry_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (retire) begin
        head <= (head == EntryBits'(Beats - 1)) ? '0 : head + 1'b1;
      end
      if (dispatch) begin
        tail <= (tail == EntryBits'(Beats - 1)) ? '0 : tail + 1'b1;
      end
    end
  end

  // ENTRIES
  logic [255:0] entry_base [Beats];
  logic [31:0]  entry_fields1 [Beats];
  logic [31:0]  entry_fields2 [Beats];
  logic [4:0]   entry_side [Beats];

  for (genvar e = 0; e < Beats; e++) begin : g_entry
    logic        allocate;
    logic        load;
    logic        fields_clk;
    logic        residual_clk;
    logic [7:0]  filled;
    logic [7:0]  fill;
    logic [31:0] fields1_q;
    logic [31:0] fields2_q;
    logic [4:0]  side_q;

    // The fields are loaded whenever the tail entry is free and a beat is
    // offered; they count only once the beat is dispatched.
    assign allocate = dispatch & (tail == EntryBits'(e));
    assign load     = offer & ready & (tail == EntryBits'(e));

    // STATE
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_busy[e] <= 1'b0;
        filled        <= 8'd0;
      end else if (allocate) begin
        entry_busy[e] <= 1'b1;
        filled        <= 8'd0;
      end else begin
        if (retire & (head == EntryBits'(e))) begin
          entry_busy[e] <= 1'b0;
        end
        filled <= filled | fill;
      end
    end

    assign complete[e] = (&filled[3:0]) & (~entry_side[e][4] | (&filled[7:4]));

    // CODE FIELDS
    vqd_icg u_fields_gate (
      .clk  (clk),
      .en   (load | rst),
      .se   (scan_en),
      .gclk (fields_clk)
    );

    vqd_icg u_residual_gate (
      .clk  (clk),
      .en   ((load & two_stage) | rst),
      .se   (scan_en),
      .gclk (residual_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields1_q <= fields1;
      side_q    <= {two_stage, set, first, last, half};
    end

    always_ff @(posedge residual_clk) begin
      fields2_q <= fields2;
    end

    assign entry_fields1[e] = fields1_q;
    assign entry_fields2[e] = fields2_q;
    assign entry_side[e]    = side_q;

    // RETURNED VECTORS
    // Slot 4s+k takes the word of whichever bank of stage s returns lookup k
    // of this entry. The selects come from registered return tags and settle
    // while the macro is still reading, so the cycle holds only the access,
    // this AND-OR and the register setup.
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      localparam int Stage  = slot / 4;
      localparam int Lookup = slot % 4;

      logic [3:0]  select;
      logic [31:0] word;
      logic [31:0] stored;
      logic        slot_clk;

      for (genvar bank = 0; bank < 4; bank++) begin : g_select
        localparam int Port = 4 * Stage + bank;

        assign select[bank] = return_valid[Port]
                              & (return_entry[EntryBits*Port +: EntryBits] == EntryBits'(e))
                              & (return_lookup[2*Port +: 2] == 2'(Lookup));
      end

      always_comb begin
        word = 32'd0;
        for (int bank = 0; bank < 4; bank++) begin
          word = word | ({32{select[bank]}} & return_data[32*(4*Stage+bank) +: 32]);
        end
      end

      assign fill[slot] = |select;

      vqd_icg u_gate (
        .clk  (clk),
        .en   (fill[slot] | rst),
        .se   (scan_en),
        .gclk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= word;
      end

      assign entry_base[e][32*slot +: 32] = stored;
    end
  end

  // RETIRE MUX
  logic [31:0] head_fields1;
  logic [31:0] head_fields2;

  assign head_fields1 = entry_fields1[head];
  assign head_fields2 = entry_fields2[head];

  for (genvar k = 0; k < 4; k++) begin : g_fields
    assign retire_sign1[7*k +: 7] = head_fields1[8*k +: 7];
    assign retire_shift1[k]       = head_fields1[8*k + 7];
    assign retire_sign2[7*k +: 7] = head_fields2[8*k +: 7];
    assign retire_shift2[k]       = head_fields2[8*k + 7];
  end

  assign retire_base1     = entry_base[head][127:0];
  assign retire_base2     = entry_base[head][255:128];
  assign retire_two_stage = entry_side[head][4];
  assign retire_set       = entry_side[head][3];
  assign retire_first     = entry_side[head][2];
  assign retire_last      = entry_side[head][1];
  assign retire_half      = entry_side[head][0];

endmodule
