// ------------------------------------------------------------------
// eider_rs_axi.sv   AXI4-Lite slave and issue enable register
// ------------------------------------------------------------------
module eider_rs_axi
  import eider_pkg::*;
(
  input  logic                  clk,
  input  logic                  aclk,
  input  logic                  s_axi_aresetn,
  input  logic                  scan_en,

  // Reset sequencer
  input  logic                  axi_hold,
  input  logic                  state_rst,

  // Slave port
  input  logic [7:0]            s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  // Only byte 0 of ISSUE_EN is writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [7:0]            s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // Core side
  input  logic [PORTS*64-1:0]   count,
  output logic [PORTS-1:0]      issue_en
);

  localparam logic [7:0] ISSUE_EN_ADDR = 8'h00;
  localparam logic [7:0] COUNT_BASE    = 8'h10;
  localparam logic [1:0] RESP_OKAY     = 2'b00;
  localparam logic [1:0] RESP_SLVERR   = 2'b10;

  logic                 write_ready_q;
  logic                 read_ready_q;
  logic                 bvalid_q;
  logic                 write_error_q;
  logic                 rvalid_q;
  logic                 read_error_q;
  logic [31:0]          rdata_q;
  logic                 write_q;
  logic [PORTS-1:0]     write_data_q;
  logic [31:0]          high_q     [PORTS];
  logic [PORTS-1:0]     high_valid_q;
  logic [PORTS-1:0]     issue_en_q;

  logic                 read_clk;
  logic [PORTS-1:0]     high_clk;

  logic                 write_ready;
  logic                 read_ready;
  logic                 free;
  logic                 write_go;
  logic                 read_go;
  logic                 write_hit;
  logic [PORTS-1:0]     read_low;
  logic [PORTS-1:0]     read_high;
  logic                 read_hit;
  logic [31:0]          read_data;

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------
  // The readies are registered. A request seen at an edge while no
  // transfer is open raises its ready at that edge, and the handshake
  // follows at the next one. The write wins when both are seen, and a
  // write waiting on either channel holds off a read.
  assign free = ~(bvalid_q & ~s_axi_bready) & ~(rvalid_q & ~s_axi_rready) &
                ~write_go & ~read_go;

  always_ff @(posedge aclk) begin
    if (!s_axi_aresetn) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= free & s_axi_awvalid & s_axi_wvalid;
      read_ready_q  <= free & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;
    end
  end

  // The core-reset hold masks a raised ready rather than clearing it,
  // so the readies fall at the edge that raises axi_hold and rise at
  // the edge that lowers it. Both are registers, so no input reaches a
  // ready between edges. The AXI reset clears the ready registers at the
  // first edge that samples it, and no transfer is taken while it is low.
  assign write_ready = write_ready_q & ~axi_hold;
  assign read_ready  = read_ready_q & ~axi_hold;

  assign write_go = write_ready & s_axi_awvalid & s_axi_wvalid & s_axi_aresetn;
  assign read_go  = read_ready & s_axi_arvalid & s_axi_aresetn;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------
  assign write_hit = (s_axi_awaddr == ISSUE_EN_ADDR);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_low[p]  = (s_axi_araddr == COUNT_BASE + 8'(8 * p));
      read_high[p] = (s_axi_araddr == COUNT_BASE + 8'(8 * p + 4));
    end
  end

  assign read_hit = (s_axi_araddr == ISSUE_EN_ADDR) | (|read_low) | (|read_high);

  always_comb begin
    read_data = '0;
    if (s_axi_araddr == ISSUE_EN_ADDR) begin
      read_data = 32'(issue_en_q);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (read_low[p]) begin
        read_data = count[p*64 +: 32];
      end
      if (read_high[p] && high_valid_q[p]) begin
        read_data = high_q[p];
      end
    end
  end

  // ----------------------------------------------------------------
  // Write channel
  // ----------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (!s_axi_aresetn) begin
      bvalid_q  <= 1'b0;
      write_error_q <= 1'b0;
      write_q   <= 1'b0;
    end else begin
      write_q <= write_go & write_hit & s_axi_wstrb[0];
      if (write_go) begin
        bvalid_q  <= 1'b1;
        write_error_q <= ~write_hit;
      end else if (s_axi_bready) begin
        bvalid_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (write_go) begin
      write_data_q <= s_axi_wdata[PORTS-1:0];
    end
  end

  // ----------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (!s_axi_aresetn) begin
      rvalid_q  <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      if (read_go) begin
        rvalid_q  <= 1'b1;
        read_error_q <= ~read_hit;
      end else if (s_axi_rready) begin
        rvalid_q  <= 1'b0;
      end
    end
  end

  eider_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= read_data;
  end

  // The high word is taken from the same count as the low word. Its
  // reset value of 0 comes from a flag per port, so that the word
  // itself needs no reset.
  always_ff @(posedge aclk) begin
    if (!s_axi_aresetn) begin
      high_valid_q <= '0;
    end else if (read_go) begin
      high_valid_q <= high_valid_q | read_low;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_high
    eider_clock_gate u_gate (
      .clk         (aclk),
      .enable      (read_go & read_low[p]),
      .test_enable (scan_en),
      .gated_clk   (high_clk[p])
    );

    logic [31:0] word_q;

    always_ff @(posedge high_clk[p]) begin
      word_q <= count[p*64+32 +: 32];
    end

    assign high_q[p] = word_q;
  end

  assign s_axi_bvalid = bvalid_q & s_axi_aresetn;
  assign s_axi_bresp  = write_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rvalid = rvalid_q & s_axi_aresetn;
  assign s_axi_rresp  = read_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata  = rdata_q;

  // ----------------------------------------------------------------
  // Issue enable
  // ----------------------------------------------------------------
  // Written in the clk domain from aclk registers that hold for both
  // clk edges of the aclk cycle, so the same value is taken twice.
  always_ff @(posedge clk) begin
    if (state_rst) begin
      issue_en_q <= '1;
    end else if (write_q) begin
      issue_en_q <= write_data_q;
    end
  end

  assign issue_en = issue_en_q;

endmodule
