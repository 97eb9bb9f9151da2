module vqd_stream_driver #(
  parameter int DEPTH = 4096
) (
  input  logic         core_clk,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tlast
);


  localparam int EVERY_CYCLE = 0;
  localparam int INTERVAL    = 1;
  localparam int RANDOM_GAPS = 2;

  // BEATS
  logic [128:0] beats [DEPTH];   // {tlast, tdata}
  longint       accept_cycle [DEPTH];
  int           first;
  int           last;            // one past the final beat to send
  int           next;            // next beat to offer
  int           stop_at;         // no beat from this index on is offered
  int           accepted;

  // SETTINGS
  int     mode        = EVERY_CYCLE;
  int     interval    = 1;
  int     gap_percent = 0;
  bit     running     = 1'b0;
  bit     hold        = 1'b0;    // offer nothing new
  longint cycle       = 0;
  longint last_accept = -1000;

  bit     offering    = 1'b0;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    first    = 0;
    last     = 0;
    next     = 0;
    stop_at  = 0;
    accepted = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  // Offers beats from index start to stop - 1.
  task automatic start(input int start_index, input int stop_index);
    first    = start_index;
    last     = stop_index;
    next     = start_index;
    stop_at  = stop_index;
    accepted = 0;
    offering = 1'b0;
    running  = 1'b1;
  endtask

  // Stops at once, as a source reset with the block would.
  task automatic stop();
    running  = 1'b0;
    offering = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  function automatic bit done();
    return accepted == last - first;
  endfunction

  function automatic bit may_offer();
    case (mode)
      INTERVAL:    return cycle + 1 >= last_accept + interval;
      RANDOM_GAPS: return $urandom_range(99) >= gap_percent;
      default:     return 1'b1;
    endcase
  endfunction

  // A beat stays offered until it is taken; idle data is random.
  always @(negedge core_clk) begin
    if (running && !offering && !hold && next < last && next < stop_at && may_offer()) begin
      offering = 1'b1;
    end
    if (offering) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = beats[next];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'($urandom_range(1));
      s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
    end
    if (offering && s_axis_tready === 1'b1) begin
      accept_cycle[next] = cycle + 1;
      last_accept = cycle + 1;
      next++;
      accepted++;
      offering = 1'b0;
    end
  end

endmodule
