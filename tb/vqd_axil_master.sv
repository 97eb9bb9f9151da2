module vqd_axil_master (
  input  logic        core_clk,
  input  logic        cfg_phase,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);


  localparam int TIMEOUT_CYCLES = 4000;

  // Signals are driven and sampled at the falling edge of core_clk, half a
  // cycle away from every edge the block samples on. The next rising edge is
  // a cfg_clk edge when cfg_phase is low in the current cycle. The monitor
  // looks a quarter cycle later, once this cycle's requests are driven.

  // SETTINGS
  bit     parity       = 1'b0;   // 1: raise requests one core cycle earlier
  int     ready_delay  = 0;      // cfg cycles a response is left waiting
  bit     abort        = 1'b0;   // set while the master is held in cfg reset
  longint cycle        = 0;
  real    monitor_delay = 0.25;

  // RESULTS OF THE LAST ACCESS
  int     raises       = 0;      // accesses started
  int     requests     = 0;      // addresses taken
  longint raise_cycle;           // cycle in which the request was raised
  longint request_cycle;         // edge at which the address was taken
  longint response_cycle;        // edge at which the response was taken
  bit     aborted;

  // MONITOR STATE
  int     failures     = 0;
  int     writes_open  = 0;
  int     reads_open   = 0;
  bit     lock         = 1'b0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL control port at cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  // ACCESS SEQUENCING

  task automatic acquire();
    while (lock) begin
      @(negedge core_clk);
    end
    lock = 1'b1;
  endtask

  task automatic release_lock();
    lock = 1'b0;
  endtask

  function automatic bit before_cfg_edge();
    return cfg_phase == 1'b0;
  endfunction

  task automatic drop_all();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  endtask

  // Write with separate delays (in cfg cycles) for the address and the data.
  task automatic write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int address_delay, input int data_delay, output logic [1:0] resp);
    bit     address_done;
    bit     data_done;
    bit     response_done;
    int     edges;
    int     waited;
    longint start;

    aborted = 1'b0;
    resp    = 2'bxx;
    start = cycle;
    raise_cycle = cycle;
    raises++;
    awaddr = addr;
    wdata  = data;
    wstrb  = strb;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    edges  = 0;
    waited = 0;
    while (!response_done) begin
      if (abort) begin
        drop_all();
        aborted = 1'b1;
        return;
      end
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("write to 0x%04h got no response", addr));
        drop_all();
        return;
      end
      awvalid = !address_done && edges >= address_delay;
      wvalid  = !data_done && edges >= data_delay;
      bready  = address_done && data_done && waited >= ready_delay;
      if (before_cfg_edge()) begin
        if (awvalid && awready) begin
          address_done  = 1'b1;
          request_cycle = cycle + 1;
          requests++;
        end
        if (wvalid && wready) begin
          data_done = 1'b1;
        end
        if (bready && bvalid) begin
          resp           = bresp;
          response_done  = 1'b1;
          response_cycle = cycle + 1;
        end
        if (address_done && data_done && bvalid === 1'b1) begin
          waited++;
        end
        edges++;
      end
      @(negedge core_clk);
    end
    drop_all();
  endtask

  task automatic read_raw(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit     address_done;
    bit     response_done;
    int     waited;
    longint start;

    aborted = 1'b0;
    resp    = 2'bxx;
    data    = 'x;
    start = cycle;
    raise_cycle = cycle;
    raises++;
    araddr = addr;
    address_done  = 1'b0;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      if (abort) begin
        drop_all();
        aborted = 1'b1;
        return;
      end
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("read of 0x%04h got no response", addr));
        drop_all();
        return;
      end
      arvalid = !address_done;
      rready  = address_done && waited >= ready_delay;
      if (before_cfg_edge()) begin
        if (arvalid && arready) begin
          address_done  = 1'b1;
          request_cycle = cycle + 1;
          requests++;
        end
        if (rready && rvalid) begin
          data           = rdata;
          resp           = rresp;
          response_done  = 1'b1;
          response_cycle = cycle + 1;
        end
        if (address_done && rvalid === 1'b1) begin
          waited++;
        end
      end
      @(negedge core_clk);
    end
    drop_all();
  endtask

  // ACCESS SERVER
  // One process runs and checks every access, so that each call site of the
  // tasks below stays small.
  int          request_kind = 0;     // 0 write, 1 read, 2 write and read together
  bit          request      = 1'b0;
  bit          finished     = 1'b0;
  logic [15:0] request_addr;
  logic [15:0] request_read_addr;
  logic [31:0] request_data;
  logic [3:0]  request_strb;
  int          request_address_delay;
  int          request_data_delay;
  bit          check_resp;
  bit          check_data;
  logic [1:0]  want_resp;
  logic [31:0] want_data;
  string       label;
  logic [1:0]  result_resp;
  logic [1:0]  result_read_resp;
  logic [31:0] result_data;
  longint      write_taken;
  longint      read_taken;

  initial begin
    forever begin
      @(negedge core_clk);
      if (request && cfg_phase == parity) begin
        case (request_kind)
          0: begin
            write_raw(request_addr, request_data, request_strb, request_address_delay, request_data_delay,
                      result_resp);
          end
          1: begin
            read_raw(request_addr, result_data, result_resp);
          end
          default: begin
            fork
              begin
                write_raw(request_addr, request_data, 4'hF, 0, 0, result_resp);
                write_taken = response_cycle;
              end
              begin
                read_raw(request_read_addr, result_data, result_read_resp);
                read_taken = response_cycle;
              end
            join
          end
        endcase
        if (check_resp) begin
          if (aborted) begin
            fail($sformatf("%s: access to 0x%04h cut by a reset", label, request_addr));
          end else if (result_resp !== want_resp) begin
            fail($sformatf("%s: %s 0x%04h response %0d, expected %0d", label, request_kind == 1 ? "read" : "write",
                           request_addr, result_resp, want_resp));
          end else if (check_data && result_data !== want_data) begin
            fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", label, request_addr, result_data,
                           want_data));
          end
        end
        request  = 1'b0;
        finished = 1'b1;
      end
    end
  end

  task automatic submit(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                        input bit resp_checked, input logic [1:0] resp_wanted, input bit data_checked,
                        input logic [31:0] data_wanted, input string what);
    acquire();
    request_kind          = kind;
    request_addr          = addr;
    request_data          = data;
    request_strb          = strb;
    request_address_delay = 0;
    request_data_delay    = 0;
    check_resp            = resp_checked;
    want_resp             = resp_wanted;
    check_data            = data_checked;
    want_data             = data_wanted;
    label                 = what;
    finished = 1'b0;
    request  = 1'b1;
    while (!finished) begin
      @(negedge core_clk);
    end
    release_lock();
  endtask

  // UNCHECKED ACCESSES
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp);
    submit(0, addr, data, strb, 1'b0, 2'b00, 1'b0, '0, "");
    resp = result_resp;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    submit(1, addr, '0, 4'h0, 1'b0, 2'b00, 1'b0, '0, "");
    data = result_data;
    resp = result_resp;
  endtask

  // CHECKED ACCESSES
  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want,
                             input string what);
    submit(0, addr, data, 4'hF, 1'b1, want, 1'b0, '0, what);
  endtask

  task automatic write_strobe_check(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                    input logic [1:0] want, input string what);
    submit(0, addr, data, strb, 1'b1, want, 1'b0, '0, what);
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want,
                            input string what);
    submit(1, addr, '0, 4'h0, 1'b1, want, 1'b1, data, what);
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    submit(1, addr, '0, 4'h0, 1'b1, 2'b00, 1'b0, '0, "read");
    data = result_data;
  endtask

  task automatic write_delayed(input logic [15:0] addr, input logic [31:0] data, input int address_delay,
                               input int data_delay, output logic [1:0] resp);
    acquire();
    request_kind          = 0;
    request_addr          = addr;
    request_data          = data;
    request_strb          = 4'hF;
    request_address_delay = address_delay;
    request_data_delay    = data_delay;
    check_resp            = 1'b0;
    finished = 1'b0;
    request  = 1'b1;
    while (!finished) begin
      @(negedge core_clk);
    end
    resp = result_resp;
    release_lock();
  endtask

  // A write and a read raised at the same edge; the write must be served first.
  task automatic write_and_read(input logic [15:0] write_addr, input logic [31:0] write_data,
                                input logic [15:0] read_addr, output logic [1:0] write_resp,
                                output logic [31:0] read_data, output logic [1:0] read_resp,
                                output longint write_cycle, output longint read_cycle);
    acquire();
    request_kind      = 2;
    request_addr      = write_addr;
    request_data      = write_data;
    request_read_addr = read_addr;
    check_resp        = 1'b0;
    finished = 1'b0;
    request  = 1'b1;
    while (!finished) begin
      @(negedge core_clk);
    end
    write_resp  = result_resp;
    read_data   = result_data;
    read_resp   = result_read_resp;
    write_cycle = write_taken;
    read_cycle  = read_taken;
    release_lock();
  endtask

  // PROTOCOL MONITOR
  // Checked at every cfg_clk edge: the write readies move together, one
  // access at a time, responses held until taken, and no response without
  // its request.
  logic        hold_b;
  logic [1:0]  held_bresp;
  logic        hold_r;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  initial begin
    hold_b = 1'b0;
    hold_r = 1'b0;
  end

  always @(negedge core_clk) begin
    #(monitor_delay);
    if (before_cfg_edge() && !abort) begin
      if (awready !== wready) begin
        fail($sformatf("awready %b and wready %b differ", awready, wready));
      end
      if (bvalid === 1'b1 && rvalid === 1'b1) begin
        fail("write and read responses at once");
      end
      if (hold_b && (bvalid !== 1'b1 || bresp !== held_bresp)) begin
        fail("write response dropped or changed before bready");
      end
      if (hold_r && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata)) begin
        fail("read response dropped or changed before rready");
      end
      if (bvalid === 1'b1 && writes_open == 0) begin
        fail("write response without a write");
      end
      if (rvalid === 1'b1 && reads_open == 0) begin
        fail("read response without a read");
      end
      if (awvalid && awready === 1'b1) begin
        writes_open++;
      end
      if (arvalid && arready === 1'b1) begin
        reads_open++;
      end
      if (bready && bvalid === 1'b1) begin
        writes_open--;
      end
      if (rready && rvalid === 1'b1) begin
        reads_open--;
      end
      hold_b     = bvalid === 1'b1 && !bready;
      held_bresp = bresp;
      hold_r     = rvalid === 1'b1 && !rready;
      held_rresp = rresp;
      held_rdata = rdata;
    end
  end

  // A cfg reset cancels whatever was open.
  task automatic forget();
    writes_open = 0;
    reads_open  = 0;
    hold_b      = 1'b0;
    hold_r      = 1'b0;
  endtask

endmodule
