// ------------------------------------------------------------------
// eider_axi_master.sv   AXI4-Lite master and protocol monitor
// ------------------------------------------------------------------
module eider_axi_master (
  input  logic        clk,
  input  logic        aclk,
  output logic        aresetn,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 400;

  real period_ns;
  real half_ns;

  // Settings
  int  ready_delay_max;
  bit  checks_on;

  // Results of the last transfer, as clk edge numbers
  int  accept_edge;
  int  response_edge;
  int  write_accept_edge;
  int  read_accept_edge;
  int  errors;

  // Cancels every transfer in progress
  int  reset_generation;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    ready_delay_max   = 2;
    checks_on         = 1'b0;
    accept_edge       = 0;
    response_edge     = 0;
    write_accept_edge = 0;
    read_accept_edge  = 0;
    errors            = 0;
    reset_generation  = 0;
    aresetn = 1'b0;
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  function automatic int edge_now();
    return $rtoi($floor(($realtime - half_ns) / period_ns + 0.25));
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d axi: %s", edge_now(), text);
  endfunction

  function automatic int ready_delay();
    return ready_delay_max == 0 ? 0 : $urandom_range(ready_delay_max, 0);
  endfunction

  // ================================================================
  // Timing points
  // ================================================================
  // Outputs change only at the clk falling edge that follows an aclk
  // edge, and handshakes are judged at the falling edge before one,
  // where every signal already holds what the next aclk edge samples.

  task automatic before_edge();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  task automatic after_edge();
    do
      @(negedge clk);
    while (aclk !== 1'b1);
  endtask

  // ================================================================
  // Reset
  // ================================================================

  task automatic assert_reset();
    after_edge();
    reset_generation++;
    aresetn = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic release_reset();
    after_edge();
    aresetn = 1'b1;
  endtask

  task automatic hold_reset(input int cycles);
    assert_reset();
    repeat (cycles - 1)
      after_edge();
    release_reset();
  endtask

  // ================================================================
  // Transfers
  // ================================================================
  // Each channel holds its valid until its own handshake. A reset of
  // the port ends the transfer with aborted set.

  task automatic write(input  logic [7:0]  addr,
                       input  logic [31:0] data,
                       input  logic [3:0]  strb,
                       input  int          stagger,
                       output logic [1:0]  resp,
                       output bit          aborted);
    int  generation;
    bit  aw_done;
    bit  w_done;
    bit  aw_shake;
    bit  w_shake;
    bit  b_shake;
    int  wait_cycles;
    int  delay;
    generation = reset_generation;
    aborted = 1'b0;
    resp    = 2'b11;
    write_accept_edge = -1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    after_edge();
    if (generation != reset_generation || !aresetn) begin
      aborted = 1'b1;
      return;
    end
    awaddr = addr;
    wdata  = data;
    wstrb  = strb;
    if (stagger >= 0)
      awvalid = 1'b1;
    if (stagger <= 0)
      wvalid = 1'b1;
    wait_cycles = 0;
    while (!(aw_done && w_done)) begin
      before_edge();
      aw_shake = awvalid && awready;
      w_shake  = wvalid && wready;
      after_edge();
      if (generation != reset_generation) begin
        aborted = 1'b1;
        return;
      end
      if (aw_shake) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_shake) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      wait_cycles++;
      if (wait_cycles == (stagger < 0 ? -stagger : stagger)) begin
        if (!aw_done)
          awvalid = 1'b1;
        if (!w_done)
          wvalid = 1'b1;
      end
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("write to 0x%02h not accepted", addr));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    accept_edge = edge_now();
    write_accept_edge = accept_edge;
    delay = ready_delay();
    if (delay == 0)
      bready = 1'b1;
    wait_cycles = 0;
    response_edge = -1;
    forever begin
      before_edge();
      if (bvalid && response_edge < 0)
        response_edge = edge_now() + 1;
      b_shake = bvalid && bready;
      if (b_shake)
        resp = bresp;
      after_edge();
      if (generation != reset_generation) begin
        aborted = 1'b1;
        return;
      end
      if (b_shake) begin
        bready = 1'b0;
        break;
      end
      wait_cycles++;
      if (wait_cycles >= delay)
        bready = 1'b1;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("no write response for 0x%02h", addr));
        bready  = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic read(input  logic [7:0]  addr,
                      output logic [31:0] data,
                      output logic [1:0]  resp,
                      output bit          aborted);
    int  generation;
    int  wait_cycles;
    int  delay;
    bit  ar_shake;
    bit  r_shake;
    generation = reset_generation;
    aborted = 1'b0;
    read_accept_edge = -1;
    data    = '0;
    resp    = 2'b11;
    after_edge();
    if (generation != reset_generation || !aresetn) begin
      aborted = 1'b1;
      return;
    end
    araddr  = addr;
    arvalid = 1'b1;
    wait_cycles = 0;
    forever begin
      before_edge();
      ar_shake = arvalid && arready;
      after_edge();
      if (generation != reset_generation) begin
        aborted = 1'b1;
        return;
      end
      if (ar_shake) begin
        arvalid = 1'b0;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("read of 0x%02h not accepted", addr));
        arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    accept_edge = edge_now();
    read_accept_edge = accept_edge;
    delay = ready_delay();
    if (delay == 0)
      rready = 1'b1;
    wait_cycles = 0;
    response_edge = -1;
    forever begin
      before_edge();
      if (rvalid && response_edge < 0)
        response_edge = edge_now() + 1;
      r_shake = rvalid && rready;
      if (r_shake) begin
        data = rdata;
        resp = rresp;
      end
      after_edge();
      if (generation != reset_generation) begin
        aborted = 1'b1;
        return;
      end
      if (r_shake) begin
        rready = 1'b0;
        break;
      end
      wait_cycles++;
      if (wait_cycles >= delay)
        rready = 1'b1;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("no read response for 0x%02h", addr));
        rready  = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
  endtask

  // Write and read presented in the same cycle
  task automatic write_and_read(input  logic [7:0]  write_addr,
                                input  logic [31:0] data,
                                input  logic [7:0]  read_addr,
                                output logic [1:0]  write_resp,
                                output logic [31:0] read_data,
                                output logic [1:0]  read_resp,
                                output bit          aborted);
    int  generation;
    int  wait_cycles;
    bit  aw_done;
    bit  w_done;
    bit  b_done;
    bit  r_done;
    bit  aw_shake;
    bit  w_shake;
    bit  ar_shake;
    bit  b_shake;
    bit  r_shake;
    generation = reset_generation;
    aborted    = 1'b0;
    write_resp = 2'b11;
    read_resp  = 2'b11;
    read_data  = '0;
    write_accept_edge = -1;
    read_accept_edge  = -1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_done  = 1'b0;
    r_done  = 1'b0;
    after_edge();
    awaddr  = write_addr;
    wdata   = data;
    wstrb   = 4'hf;
    araddr  = read_addr;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    bready  = 1'b1;
    rready  = 1'b1;
    wait_cycles = 0;
    while (!(b_done && r_done)) begin
      before_edge();
      aw_shake = awvalid && awready;
      w_shake  = wvalid && wready;
      ar_shake = arvalid && arready;
      b_shake  = bvalid && bready;
      r_shake  = rvalid && rready;
      if (b_shake)
        write_resp = bresp;
      if (r_shake) begin
        read_resp = rresp;
        read_data = rdata;
      end
      after_edge();
      if (generation != reset_generation) begin
        aborted = 1'b1;
        return;
      end
      if (aw_shake) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_shake) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (aw_done && w_done && write_accept_edge < 0)
        write_accept_edge = edge_now();
      if (ar_shake) begin
        arvalid = 1'b0;
        read_accept_edge = edge_now();
        if (!(aw_done && w_done))
          fail("read accepted while the write presented with it was waiting");
      end
      if (b_shake) begin
        b_done = 1'b1;
        bready = 1'b0;
      end
      if (r_shake) begin
        r_done = 1'b1;
        rready = 1'b0;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail("write and read presented together did not complete");
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b0;
        rready  = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
  endtask

  // ================================================================
  // Protocol monitor
  // ================================================================

  logic        reset_sampled;
  logic        write_open;
  logic        read_open;
  logic        aw_taken;
  logic        w_taken;
  logic        b_hold;
  logic [1:0]  b_hold_resp;
  logic        r_hold;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;
  int          b_due;
  int          r_due;
  int          monitor_edge;

  initial begin
    reset_sampled = 1'b1;
    write_open    = 1'b0;
    read_open     = 1'b0;
    aw_taken      = 1'b0;
    w_taken       = 1'b0;
    b_hold        = 1'b0;
    b_hold_resp   = '0;
    r_hold        = 1'b0;
    r_hold_resp   = '0;
    r_hold_data   = '0;
    b_due         = -1;
    r_due         = -1;
  end

  always @(posedge aclk) begin
    logic write_done;
    monitor_edge = edge_now();
    write_done = (aw_taken || (awvalid && awready)) && (w_taken || (wvalid && wready));
    // The valids are low while the reset is low, and the readies, being
    // registers, from the edge after the first that samples it low.
    if (checks_on && (reset_sampled || !aresetn) && (bvalid || rvalid))
      fail($sformatf("valid high during the port reset (bvalid %b rvalid %b)", bvalid, rvalid));
    if (checks_on && reset_sampled && (awready || wready || arready))
      fail($sformatf("ready high after an edge that sampled the port reset (awready %b wready %b arready %b)",
                     awready, wready, arready));
    if (checks_on && !reset_sampled && aresetn) begin
      if (b_hold && !(bvalid && bresp == b_hold_resp))
        fail("BVALID or BRESP changed before BREADY");
      if (r_hold && !(rvalid && rresp == r_hold_resp && rdata == r_hold_data))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      if (bvalid && !write_open)
        fail("BVALID with no write accepted");
      if (rvalid && !read_open)
        fail("RVALID with no read accepted");
      if (b_due == monitor_edge && !bvalid)
        fail("BVALID not high in the cycle after the write was accepted");
      if (r_due == monitor_edge && !rvalid)
        fail("RVALID not high in the cycle after the read was accepted");
      if (((write_open && !(bvalid && bready)) || (read_open && !(rvalid && rready))) &&
          ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)))
        fail("a transfer was accepted while another one was in progress");
      if (write_done && arvalid && arready)
        fail("a write and a read were accepted in the same cycle");
    end

    // Transfer tracking
    if (!aresetn) begin
      write_open = 1'b0;
      read_open  = 1'b0;
      aw_taken   = 1'b0;
      w_taken    = 1'b0;
      b_due      = -1;
      r_due      = -1;
      b_hold     = 1'b0;
      r_hold     = 1'b0;
    end else begin
      if (bvalid && bready)
        write_open = 1'b0;
      if (rvalid && rready)
        read_open = 1'b0;
      if (awvalid && awready)
        aw_taken = 1'b1;
      if (wvalid && wready)
        w_taken = 1'b1;
      if (aw_taken && w_taken) begin
        write_open = 1'b1;
        aw_taken   = 1'b0;
        w_taken    = 1'b0;
        b_due      = monitor_edge + 2;
      end
      if (arvalid && arready) begin
        read_open = 1'b1;
        r_due     = monitor_edge + 2;
      end
      b_hold      = bvalid && !bready;
      b_hold_resp = bresp;
      r_hold      = rvalid && !rready;
      r_hold_resp = rresp;
      r_hold_data = rdata;
    end
    reset_sampled = !aresetn;
  end

endmodule
