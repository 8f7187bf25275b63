// ------------------------------------------------------------------
// eider_rs.sv   Eider-RS integer reservation-station scheduler, top
// ------------------------------------------------------------------
module eider_rs
  import eider_pkg::*;
(
  // Clocks, resets and test
  input  logic           clk,
  input  logic           rst_n,
  input  logic           aclk,
  input  logic           s_axi_aresetn,
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]     scan_out,

  // Dispatch from rename
  input  logic [3:0]     rn_disp_valid,
  input  logic [3:0]     rn_disp_kind,
  input  logic [11:0]    rn_disp_port,
  input  logic [19:0]    rn_disp_opcode,
  input  logic [31:0]    rn_disp_src1,
  input  logic [31:0]    rn_disp_src2,
  input  logic [3:0]     rn_disp_use_imm,
  input  logic [31:0]    rn_disp_dest,
  input  logic [127:0]   rn_disp_imm,
  input  logic [1:0]     rn_disp_note_valid,
  input  logic [15:0]    rn_disp_note_tag,
  output logic [7:0]     rn_credit_return,

  // Register file
  output logic [15:0]    rf_rd_en,
  output logic [127:0]   rf_rd_addr,
  input  logic [1023:0]  rf_rd_data,
  output logic [7:0]     rf_wr_valid,
  output logic [63:0]    rf_wr_tag,
  output logic [511:0]   rf_wr_data,

  // Data cache
  input  logic [1:0]     ld_wake_valid,
  input  logic [15:0]    ld_wake_tag,
  input  logic [1:0]     ld_cancel,
  input  logic [127:0]   ld_data,

  // AXI4-Lite slave
  input  logic [7:0]     s_axi_awaddr,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  output logic [1:0]     s_axi_bresp,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  input  logic [7:0]     s_axi_araddr,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready
);

  localparam int CHAINS = 4;
  localparam int AGES   = 4;
  localparam int BITS   = MASK_W / LOAD_PIPES;
  localparam int DESTS  = SLOTS + NOTES;

  // Resets
  logic                                  core_rst_n;
  logic [TAGS/16-1:0]                    core_rst_row_n;
  logic                                  axi_hold;
  logic                                  state_rst;

  // Dispatch
  logic [PORTS*SLOTS-1:0]                disp_valid;
  logic [SLOTS*OPC_W-1:0]                disp_opcode;
  logic [SLOTS-1:0]                      disp_use_imm;
  logic [SLOTS*IMM_W-1:0]                disp_imm;
  logic [SLOTS*TAG_W-1:0]                disp_dest;
  logic [2*SLOTS*TAG_W-1:0]              disp_src_tag;
  logic [2*SLOTS-1:0]                    disp_src_ready;
  logic [2*SLOTS*MASK_W-1:0]             disp_src_mask;
  logic [DESTS-1:0]                      dest_valid;
  logic [DESTS*TAG_W-1:0]                dest_tag;

  // Ready table and ALU broadcasts
  logic [TAGS-1:0]                       ready;
  logic [PORTS-1:0]                      now_live;
  logic [PORTS*TAG_W-1:0]                now_tag;
  logic [PORTS*LOAD_PIPES-1:0]           now_depend;
  logic [PORTS-1:0]                      prev_live;
  logic [PORTS*TAG_W-1:0]                prev_tag;

  // Loads
  logic [LOAD_PIPES-1:0]                 wake_valid;
  logic [LOAD_PIPES*TAG_W-1:0]           wake_tag;
  logic [LOAD_PIPES*MASK_W-1:0]          wake_mask;
  logic [(AGES+1)*LOAD_PIPES-1:0]        held_valid;
  logic [(AGES+1)*LOAD_PIPES*TAG_W-1:0]  held_tag;
  logic [AGES*BITS-1:0]                  age_bits;
  logic [LOAD_PIPES-1:0]                 old_cancel;
  logic [MASK_W-1:0]                     load_cancel;
  logic [MASK_W-1:0]                     load_cancel_next;
  logic [MASK_W-1:0]                     load_resolve;
  logic [LOAD_PIPES*XLEN-1:0]            load_data;

  // Tiles
  logic [PORTS-1:0]                      grant_valid;
  logic [PORTS*TAG_W-1:0]                grant_tag;
  logic [PORTS*MASK_W-1:0]               grant_mask;
  logic [PORTS*XLEN-1:0]                 result_data;
  logic [PORTS-1:0]                      credit;
  logic [PORTS-1:0]                      credit_q;
  logic [CHAINS-1:0]                     chain [PORTS+1];
  logic [CHAINS-1:0]                     chain_entry [PORTS];

  // Control
  logic [PORTS-1:0]                      issue_en;
  logic [PORTS*64-1:0]                   count;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  eider_rs_reset #(
    .COPIES (TAGS/16)
  ) u_reset (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .core_rst_copy_n (core_rst_row_n),
    .axi_hold        (axi_hold),
    .state_rst       (state_rst)
  );

  // ----------------------------------------------------------------
  // Dispatch and ready table
  // ----------------------------------------------------------------
  eider_rs_dispatch #(
    .AGES  (AGES),
    .BITS  (BITS),
    .DESTS (DESTS)
  ) u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rn_disp_valid      (rn_disp_valid),
    .rn_disp_kind       (rn_disp_kind),
    .rn_disp_port       (rn_disp_port),
    .rn_disp_opcode     (rn_disp_opcode),
    .rn_disp_src1       (rn_disp_src1),
    .rn_disp_src2       (rn_disp_src2),
    .rn_disp_use_imm    (rn_disp_use_imm),
    .rn_disp_dest       (rn_disp_dest),
    .rn_disp_imm        (rn_disp_imm),
    .rn_disp_note_valid (rn_disp_note_valid),
    .rn_disp_note_tag   (rn_disp_note_tag),
    .ready              (ready),
    .now_live           (now_live),
    .now_tag            (now_tag),
    .now_depend         (now_depend),
    .prev_live          (prev_live),
    .prev_tag           (prev_tag),
    .held_valid         (held_valid),
    .held_tag           (held_tag),
    .age_bits           (age_bits),
    .dest_valid         (dest_valid),
    .dest_tag           (dest_tag),
    .disp_valid         (disp_valid),
    .disp_opcode        (disp_opcode),
    .disp_use_imm       (disp_use_imm),
    .disp_imm           (disp_imm),
    .disp_dest          (disp_dest),
    .disp_src_tag       (disp_src_tag),
    .disp_src_ready     (disp_src_ready),
    .disp_src_mask      (disp_src_mask)
  );

  eider_rs_ready_table #(
    .BITS  (BITS),
    .DESTS (DESTS)
  ) u_ready_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_row_n   (core_rst_row_n),
    .grant_valid (grant_valid),
    .grant_tag   (grant_tag),
    .grant_mask  (grant_mask),
    .old_live    (held_valid[AGES*LOAD_PIPES +: LOAD_PIPES]),
    .old_cancel  (old_cancel),
    .old_tag     (held_tag[AGES*LOAD_PIPES*TAG_W +: LOAD_PIPES*TAG_W]),
    .cancel      (load_cancel),
    .cancel_next (load_cancel_next),
    .next_bit    (age_bits[(AGES-1)*BITS +: BITS]),
    .dest_valid  (dest_valid),
    .dest_tag    (dest_tag),
    .ready       (ready),
    .now_live    (now_live),
    .now_tag     (now_tag),
    .now_depend  (now_depend),
    .prev_live   (prev_live),
    .prev_tag    (prev_tag)
  );

  // ----------------------------------------------------------------
  // Loads
  // ----------------------------------------------------------------
  eider_rs_load #(
    .AGES (AGES),
    .BITS (BITS)
  ) u_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ld_wake_valid (ld_wake_valid),
    .ld_wake_tag   (ld_wake_tag),
    .ld_cancel     (ld_cancel),
    .ld_data       (ld_data),
    .wake_valid    (wake_valid),
    .wake_tag      (wake_tag),
    .wake_mask     (wake_mask),
    .held_valid    (held_valid),
    .held_tag      (held_tag),
    .age_bits      (age_bits),
    .old_cancel    (old_cancel),
    .cancel        (load_cancel),
    .cancel_next   (load_cancel_next),
    .resolve       (load_resolve),
    .data          (load_data)
  );

  // ----------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------
  assign chain[0]       = scan_in[CHAINS-1:0];
  assign chain_entry[0] = chain[0];

  // Lock-up latches
  // Tile chains begin on falling-edge flops and end on rising-edge
  // flops. Each latch closes at the rising edge, so the next tile's
  // first flop takes the bit of the cycle before, not the one launched
  // at that edge.
  for (genvar t = 1; t < PORTS; t++) begin : g_lockup
    for (genvar c = 0; c < CHAINS; c++) begin : g_chain
      eider_lockup u_lockup (
        .clk (clk),
        .d   (chain[t][c]),
        .q   (chain_entry[t][c])
      );
    end
  end

  for (genvar t = 0; t < PORTS; t++) begin : g_tile
    logic [REMOTES-1:0]        remote_valid;
    logic [REMOTES*TAG_W-1:0]  remote_tag;
    logic [REMOTES*MASK_W-1:0] remote_mask;
    logic [REMOTES*XLEN-1:0]   remote_data;

    // Remote lanes
    for (genvar k = 0; k < REMOTES; k++) begin : g_remote
      localparam int SOURCE = (t + 1 + k) % PORTS;

      assign remote_valid[k]                 = grant_valid[SOURCE];
      assign remote_tag[k*TAG_W +: TAG_W]    = grant_tag[SOURCE*TAG_W +: TAG_W];
      assign remote_mask[k*MASK_W +: MASK_W] = grant_mask[SOURCE*MASK_W +: MASK_W];
      assign remote_data[k*XLEN +: XLEN]     = result_data[SOURCE*XLEN +: XLEN];
    end

    eider_tile u_tile (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .scan_in        (chain_entry[t]),
      .scan_out       (chain[t+1]),
      .issue_en       (issue_en[t]),
      .disp_valid     (disp_valid[t*SLOTS +: SLOTS]),
      .disp_opcode    (disp_opcode),
      .disp_use_imm   (disp_use_imm),
      .disp_imm       (disp_imm),
      .disp_dest      (disp_dest),
      .disp_src_tag   (disp_src_tag),
      .disp_src_ready (disp_src_ready),
      .disp_src_mask  (disp_src_mask),
      .credit         (credit[t]),
      .grant_valid    (grant_valid[t]),
      .grant_tag      (grant_tag[t*TAG_W +: TAG_W]),
      .grant_mask     (grant_mask[t*MASK_W +: MASK_W]),
      .remote_valid   (remote_valid),
      .remote_tag     (remote_tag),
      .remote_mask    (remote_mask),
      .load_valid     (wake_valid),
      .load_tag       (wake_tag),
      .load_mask      (wake_mask),
      .load_cancel    (load_cancel),
      .load_resolve   (load_resolve),
      .load_data      (load_data),
      .result_data    (result_data[t*XLEN +: XLEN]),
      .remote_data    (remote_data),
      .rf_rd_en       (rf_rd_en[t*2 +: 2]),
      .rf_rd_addr     (rf_rd_addr[t*2*TAG_W +: 2*TAG_W]),
      .rf_rd_data     (rf_rd_data[t*2*XLEN +: 2*XLEN]),
      .rf_wr_valid    (rf_wr_valid[t]),
      .rf_wr_tag      (rf_wr_tag[t*TAG_W +: TAG_W]),
      .rf_wr_data     (rf_wr_data[t*XLEN +: XLEN])
    );
  end

  // Chains 4 to 6 are tied off until the flow stitches them
  assign scan_out = {3'b000, chain[PORTS]};

  // ----------------------------------------------------------------
  // Credit return
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit;
    end
  end

  assign rn_credit_return = credit_q;

  // ----------------------------------------------------------------
  // Counters and AXI4-Lite slave
  // ----------------------------------------------------------------
  eider_rs_counters u_counters (
    .clk         (clk),
    .state_rst   (state_rst),
    .rf_wr_valid (rf_wr_valid),
    .count       (count)
  );

  eider_rs_axi u_axi (
    .clk           (clk),
    .aclk          (aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .axi_hold      (axi_hold),
    .state_rst     (state_rst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .count         (count),
    .issue_en      (issue_en)
  );

endmodule
