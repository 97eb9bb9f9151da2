// Event counters of the core domain and the snapshot that the control port reads.
module vqd_counters (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_in,
  input  logic        beat_out,
  input  logic        out_stall,
  input  logic        bank_wait,
  input  logic        snapshot,
  input  logic        clear,

  output logic [31:0] snap_cycles,
  output logic [31:0] snap_beats_in,
  output logic [31:0] snap_beats_out,
  output logic [31:0] snap_out_stall,
  output logic [31:0] snap_bank_wait
);

  // CYCLE COUNTER
  // The cycle count runs on the free clock, because it counts while the
  // rest of control is gated off.
  logic [31:0] cycles;

  always_ff @(posedge core_clk) begin
    if (rst || clear) begin
      cycles <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  // EVENT COUNTERS
  // Each counter has its own gate, opened by its event, so the counters
  // draw no clock while a set waits for input.
  logic [3:0]   event_hit;
  logic [127:0] count;                 // beats in, beats out, output stalls, bank waits

  assign event_hit = {bank_wait, out_stall, beat_out, beat_in};

  for (genvar index = 0; index < 4; index++) begin : g_event
    logic        count_clk;
    logic [31:0] value;

    vqd_icg u_count_icg (
      .clk  (clk),
      .en   (event_hit[index] | clear | rst),
      .se   (scan_en),
      .gclk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || clear) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[32*index +: 32] = value;
  end

  // SNAPSHOT
  logic snap_clk;

  vqd_icg u_snap_icg (
    .clk  (clk),
    .en   (snapshot | rst),
    .se   (scan_en),
    .gclk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      snap_cycles    <= 32'd0;
      snap_beats_in  <= 32'd0;
      snap_beats_out <= 32'd0;
      snap_out_stall <= 32'd0;
      snap_bank_wait <= 32'd0;
    end else begin
      snap_cycles    <= cycles;
      snap_beats_in  <= count[31:0];
      snap_beats_out <= count[63:32];
      snap_out_stall <= count[95:64];
      snap_bank_wait <= count[127:96];
    end
  end

endmodule
