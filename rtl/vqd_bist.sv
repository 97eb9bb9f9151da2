// March C- memory test of the twelve macros, run in parallel through their wrappers.
module vqd_bist (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  output logic        root_en,

  // START AND DRAIN
  input  logic        bist_run,       // asynchronous pin
  input  logic        start,          // BIST.START from control
  input  logic        pipe_empty,
  output logic        bist_hold,      // intake takes no beats
  output logic        bist_clock_on,  // units with macros keep their clocks

  // WRAPPER BROADCAST
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_bit,
  input  logic [11:0] bist_err,

  // RESULT
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [11:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLOCKS,
    MARCH,
    FLUSH,
    RELEASE
  } state_t;

  state_t state;

  // START
  // The pin's synchronizer and edge flop run on the free clock, and a start
  // is held until the gated test logic takes it.
  logic run_sync;
  logic run_q;
  logic start_req;
  logic start_pending;

  vqd_sync #(.STAGES(2)) u_run_sync (
    .clk (core_clk),
    .d   (bist_run),
    .q   (run_sync)
  );

  assign start_req = start | (run_sync & ~run_q);

  always_ff @(posedge core_clk) begin
    run_q <= run_sync;
    if (rst_early || rst) begin
      start_pending <= 1'b0;
      root_en       <= 1'b1;
    end else begin
      start_pending <= (start_req | start_pending) & (state == IDLE);
      root_en       <= start_req | start_pending | (state != IDLE) | bist_hold;
    end
  end

  // MARCH SEQUENCE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic [3:0] wait_count;
  logic       two_ops;
  logic       op_write;
  logic       op_bit;
  logic       last_op;

  assign two_ops  = (element != 3'd0) & (element != 3'd5);
  assign op_write = (element == 3'd0) | second;
  assign op_bit   = second ? ((element == 3'd1) | (element == 3'd3))
                           : ((element == 3'd2) | (element == 3'd4));
  assign last_op  = (element == 3'd5) & (count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      element    <= 3'd0;
      count      <= 8'd0;
      second     <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_pending) begin
            state      <= DRAIN;
            wait_count <= 4'd0;
          end
        end
        // Beats accepted just before the hold reach the drain count a few
        // cycles late, so the drain is judged only after a fixed wait.
        DRAIN: begin
          if (wait_count != 4'd7) begin
            wait_count <= wait_count + 4'd1;
          end else if (pipe_empty) begin
            state      <= CLOCKS;
            wait_count <= 4'd0;
          end
        end
        CLOCKS: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state   <= MARCH;
            element <= 3'd0;
            count   <= 8'd0;
            second  <= 1'b0;
          end
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count  <= count + 8'd1;
            if (count == 8'd255) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state      <= FLUSH;
            wait_count <= 4'd0;
          end
        end
        // Read results return four cycles after the command.
        FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd7) begin
            state      <= RELEASE;
            wait_count <= 4'd0;
          end
        end
        default: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COMMANDS
  logic down;

  assign down = (element == 3'd3) | (element == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel      <= 1'b0;
      bist_ce       <= 1'b0;
      bist_clock_on <= 1'b0;
    end else begin
      bist_sel      <= (state == MARCH) | (state == FLUSH);
      bist_ce       <= (state == MARCH);
      bist_clock_on <= (state == CLOCKS) | (state == MARCH) | (state == FLUSH) | (state == RELEASE);
    end
  end

  always_ff @(posedge clk) begin
    bist_we   <= op_write;
    bist_bit  <= op_bit;
    bist_addr <= down ? ~count : count;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 12'd0;
    end else if (state == IDLE) begin
      if (start_pending) begin
        busy <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        fail <= 12'd0;
      end
    end else begin
      fail <= fail | bist_err;
      if (state == RELEASE && wait_count == 4'd3) begin
        busy <= 1'b0;
        done <= 1'b1;
        pass <= ~|fail;
      end
    end
  end

  // INTAKE HOLD
  // The hold outlasts the test by two cycles, so that intake sees both sets
  // freed before it may take a beat again.
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      busy_q    <= 1'b0;
      bist_hold <= 1'b0;
    end else begin
      busy_q    <= busy;
      bist_hold <= ((state == IDLE) & start_pending) | busy | busy_q;
    end
  end

endmodule
