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
  logic [31:0] beats_in;
  logic [31:0] beats_out;
  logic [31:0] out_stalls;
  logic [31:0] bank_waits;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beats_in   <= 32'd0;
      beats_out  <= 32'd0;
      out_stalls <= 32'd0;
      bank_waits <= 32'd0;
    end else begin
      beats_in   <= beats_in + {31'd0, beat_in};
      beats_out  <= beats_out + {31'd0, beat_out};
      out_stalls <= out_stalls + {31'd0, out_stall};
      bank_waits <= bank_waits + {31'd0, bank_wait};
    end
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
      snap_beats_in  <= beats_in;
      snap_beats_out <= beats_out;
      snap_out_stall <= out_stalls;
      snap_bank_wait <= bank_waits;
    end
  end

endmodule
