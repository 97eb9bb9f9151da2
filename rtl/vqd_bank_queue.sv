// Request queue of one codebook bank, with its address and return registers.
module vqd_bank_queue #(
  parameter int EntryBits = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // DISPATCH
  input  logic [3:0]           demand,         // lookups of the issued beat in this bank
  input  logic                 dispatch,
  input  logic [EntryBits-1:0] entry,          // window entry of the issued beat
  input  logic                 set,
  input  logic [23:0]          rows,           // index[7:2] of lookups 0 to 3
  output logic                 fits,

  // CODEBOOK LOAD
  input  logic                 load_hit,       // a load waits for this bank
  input  logic                 load_due,       // and has waited its 16 cycles
  input  logic [7:0]           load_row,
  output logic                 take,

  input  logic [3:0]           codebooks,      // stage codebook of set 1 and set 0

  // BANK PORT
  output logic                 port_read,
  output logic                 port_write,
  output logic [7:0]           port_row,
  output logic                 return_valid,
  output logic [EntryBits-1:0] return_entry,
  output logic [1:0]           return_lookup,
  output logic                 busy
);

  localparam int Depth = 8;

  // ARBITRATION
  // A load takes the bank port when the queue is empty, or ahead of the head
  // once it is due; the head then stays for that cycle. A pop frees its slot
  // in the same cycle, so dispatch may count it.
  logic [3:0] count;
  logic [2:0] head;
  logic [2:0] tail;
  logic       pop;
  logic [2:0] demand_count;
  logic [4:0] need;

  assign take         = load_hit & ((count == 4'd0) | load_due);
  assign pop          = (count != 4'd0) & ~take;
  assign demand_count = 3'(demand[0]) + 3'(demand[1]) + 3'(demand[2]) + 3'(demand[3]);
  assign need         = 5'(count) - 5'(pop) + 5'(demand_count);
  assign fits         = need <= 5'(Depth);

  // SLOT POSITIONS
  logic [2:0] position [4];
  logic [3:0] slot_hit [Depth];
  logic [Depth-1:0] slot_write;

  assign position[0] = tail;
  assign position[1] = tail + 3'(demand[0]);
  assign position[2] = tail + 3'(demand[0]) + 3'(demand[1]);
  assign position[3] = tail + 3'(demand[0]) + 3'(demand[1]) + 3'(demand[2]);

  // A slot is written whenever this bank has room for the demand, even if
  // another bank holds the beat back: the slot is free, and the tail only
  // moves on dispatch. This keeps the dispatch decision off the gate enables.
  for (genvar slot = 0; slot < Depth; slot++) begin : g_hit
    for (genvar lookup = 0; lookup < 4; lookup++) begin : g_lookup
      assign slot_hit[slot][lookup] = demand[lookup] & (position[lookup] == 3'(slot));
    end
    assign slot_write[slot] = fits & (|slot_hit[slot]);
  end

  // QUEUE SLOTS
  logic [EntryBits-1:0] slot_entry [Depth];
  logic                 slot_set [Depth];
  logic [1:0]           slot_lookup [Depth];
  logic [5:0]           slot_row [Depth];

  for (genvar slot = 0; slot < Depth; slot++) begin : g_slot
    logic                 slot_clk;
    logic [1:0]           lookup;
    logic [5:0]           row;
    logic [EntryBits-1:0] entry_q;
    logic                 set_q;
    logic [1:0]           lookup_q;
    logic [5:0]           row_q;

    vqd_icg u_gate (
      .clk  (clk),
      .en   (slot_write[slot] | rst),
      .se   (scan_en),
      .gclk (slot_clk)
    );

    always_comb begin
      lookup = 2'd0;
      row    = 6'd0;
      for (int k = 0; k < 4; k++) begin
        if (slot_hit[slot][k]) begin
          lookup = lookup | 2'(k);
          row    = row | rows[6*k +: 6];
        end
      end
    end

    always_ff @(posedge slot_clk) begin
      entry_q  <= entry;
      set_q    <= set;
      lookup_q <= lookup;
      row_q    <= row;
    end

    assign slot_entry[slot]  = entry_q;
    assign slot_set[slot]    = set_q;
    assign slot_lookup[slot] = lookup_q;
    assign slot_row[slot]    = row_q;
  end

  // CONTROL AND PORT REGISTERS
  logic                 control_clk;
  logic [EntryBits-1:0] port_entry;
  logic [1:0]           port_lookup;
  logic [1:0]           head_codebook;

  vqd_icg u_control_gate (
    .clk  (clk),
    .en   ((count != 4'd0) | (|demand) | load_hit | port_read | port_write | return_valid | rst),
    .se   (scan_en),
    .gclk (control_clk)
  );

  assign head_codebook = slot_set[head] ? codebooks[3:2] : codebooks[1:0];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      count        <= 4'd0;
      head         <= 3'd0;
      tail         <= 3'd0;
      port_read    <= 1'b0;
      port_write   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      if (dispatch) begin
        tail <= tail + demand_count;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count        <= count - 4'(pop) + (dispatch ? 4'(demand_count) : 4'd0);
      port_read    <= pop;
      port_write   <= take;
      return_valid <= port_read;
    end
  end

  always_ff @(posedge control_clk) begin
    if (take) begin
      port_row <= load_row;
    end else if (pop) begin
      port_row <= {head_codebook, slot_row[head]};
    end
    if (pop) begin
      port_entry  <= slot_entry[head];
      port_lookup <= slot_lookup[head];
    end
    if (port_read) begin
      return_entry  <= port_entry;
      return_lookup <= port_lookup;
    end
  end

  assign busy = (count != 4'd0) | port_read | port_write | return_valid;

endmodule
