// ------------------------------------------------------------------
// eider_tb.sv   Eider-RS self-checking top-level testbench
// ------------------------------------------------------------------
module eider_tb;

  import eider_pkg::*;
  import eider_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PLAN      = 256;
  localparam int HISTORY   = 256;
  localparam int RD_LOG    = 64;
  localparam int NEVER     = 32'h3fff_ffff;
  localparam int STALL_MAX = 1500;
  localparam int PRINT_MAX = 40;
  localparam logic [XLEN-1:0] POISON = 64'hbad0_5eed_dead_beef;

  localparam logic [7:0] ADDR_ISSUE_EN = 8'h00;

  // ================================================================
  // Clocks
  // ================================================================

  real  period_ns;
  real  half_ns;
  real  read_delay_ns;
  logic clk;
  logic aclk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns       = period_ns / 2.0;
    read_delay_ns = period_ns * 765.0 / 1176.0;
    clk  = 1'b0;
    aclk = 1'b0;
    #(half_ns);
    forever begin
      clk  = 1'b1;
      aclk = ~aclk;
      #(half_ns);
      clk  = 1'b0;
      #(half_ns);
    end
  end

  // Edge n starts cycle n; aclk rises on even edges
  function automatic int edge_now();
    return $rtoi($floor(($realtime - half_ns) / period_ns + 0.25));
  endfunction

  // ================================================================
  // Design under test
  // ================================================================

  logic                rst_n;
  logic                scan_en;
  logic [6:0]          scan_in;
  logic [6:0]          scan_out;

  logic [SLOTS-1:0]    rn_disp_valid;
  logic [SLOTS-1:0]    rn_disp_kind;
  logic [3*SLOTS-1:0]  rn_disp_port;
  logic [5*SLOTS-1:0]  rn_disp_opcode;
  logic [8*SLOTS-1:0]  rn_disp_src1;
  logic [8*SLOTS-1:0]  rn_disp_src2;
  logic [SLOTS-1:0]    rn_disp_use_imm;
  logic [8*SLOTS-1:0]  rn_disp_dest;
  logic [32*SLOTS-1:0] rn_disp_imm;
  logic [NOTES-1:0]    rn_disp_note_valid;
  logic [8*NOTES-1:0]  rn_disp_note_tag;
  logic [PORTS-1:0]    rn_credit_return;

  logic [2*PORTS-1:0]  rf_rd_en;
  logic [16*PORTS-1:0] rf_rd_addr;
  logic [128*PORTS-1:0] rf_rd_data;
  logic [PORTS-1:0]    rf_wr_valid;
  logic [8*PORTS-1:0]  rf_wr_tag;
  logic [64*PORTS-1:0] rf_wr_data;

  logic [1:0]          ld_wake_valid;
  logic [15:0]         ld_wake_tag;
  logic [1:0]          ld_cancel;
  logic [127:0]        ld_data;

  logic                s_axi_aresetn;
  logic [7:0]          s_axi_awaddr;
  logic                s_axi_awvalid;
  logic                s_axi_awready;
  logic [31:0]         s_axi_wdata;
  logic [3:0]          s_axi_wstrb;
  logic                s_axi_wvalid;
  logic                s_axi_wready;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_bvalid;
  logic                s_axi_bready;
  logic [7:0]          s_axi_araddr;
  logic                s_axi_arvalid;
  logic                s_axi_arready;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                s_axi_rvalid;
  logic                s_axi_rready;

  eider_rs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .aclk               (aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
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
    .rn_credit_return   (rn_credit_return),
    .rf_rd_en           (rf_rd_en),
    .rf_rd_addr         (rf_rd_addr),
    .rf_rd_data         (rf_rd_data),
    .rf_wr_valid        (rf_wr_valid),
    .rf_wr_tag          (rf_wr_tag),
    .rf_wr_data         (rf_wr_data),
    .ld_wake_valid      (ld_wake_valid),
    .ld_wake_tag        (ld_wake_tag),
    .ld_cancel          (ld_cancel),
    .ld_data            (ld_data),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready)
  );

  eider_axi_master u_axi (
    .clk     (clk),
    .aclk    (aclk),
    .aresetn (s_axi_aresetn),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  // ================================================================
  // Bench state
  // ================================================================

  eider_scoreboard sb;

  string test_name;
  int    seed;
  int    max_cycles;
  int    cyc;
  bit    checks_on;
  int    error_count;
  int    printed;

  // Register file and data cache writes
  logic [XLEN-1:0]      file_mem [TAGS];
  logic [128*PORTS-1:0] rd_value;
  bit                   dc_valid [2];
  int                   dc_tag   [2];
  logic [XLEN-1:0]      dc_value [2];

  // Reads seen on the file port, per tile
  int   rd_log_cycle [RD_LOG];
  bit   rd_log_en    [PORTS][RD_LOG][2];
  int   rd_log_addr  [PORTS][RD_LOG][2];

  // Rename credits
  int   credit           [PORTS];
  int   credit_total     [PORTS];
  int   credit_first     [PORTS];
  int   credit_last      [PORTS];
  int   credit_hist      [HISTORY][PORTS];
  int   write_hist       [HISTORY][PORTS];
  int   credit_hold_end;
  bit   credit_exact;
  bit   credit_exact_checked;

  // Core reset
  int   reset_request;
  int   reset_start;
  int   reset_end;
  bit   in_reset;
  bit   hold_after_reset;
  int   resets_seen;

  // Issue enable as the bench expects it
  logic [7:0] issue_en_model;
  int   forbid_from [PORTS];
  int   forbid_to   [PORTS];

  // Load pipes: wakeups of the last eight cycles
  bit   wake_on     [2][8];
  int   wake_cycle  [2][8];
  int   wake_tag    [2][8];
  bit   wake_cancel [2][8];
  int   wake_open   [TAGS];

  // Directed plans, indexed by cycle
  int    plan_cycle      [PLAN];
  bit    plan_slot_on    [PLAN][SLOTS];
  slot_t plan_slot       [PLAN][SLOTS];
  bit    plan_lane_on    [PLAN][NOTES];
  int    plan_lane_tag   [PLAN][NOTES];
  logic [XLEN-1:0] plan_lane_value [PLAN][NOTES];
  bit    plan_wake_on    [PLAN][2];
  int    plan_wake_tag   [PLAN][2];
  bit    plan_wake_cancel[PLAN][2];

  // Random traffic settings
  bit   rand_ops;
  bit   rand_loads;
  bit   new_loads;
  bit   steer;
  int   port_mask;
  int   pct_op;
  int   pct_dep;
  int   pct_load_src;
  int   pct_imm;
  int   pct_lane;
  int   pct_slot_notice;
  int   pct_wake;
  int   pct_cancel;
  int   pct_spurious;
  int   pct_reserved_op;
  int   backlog_max;
  int   replay_max;

  // Random traffic state
  int   recent_dest [16];
  int   recent_load [8];
  int   recent_dest_next;
  int   recent_load_next;
  int   load_queue      [$];
  int   load_queue_from [$];
  int   replay_tag      [$];
  int   replay_from     [$];

  // Statistics
  int   grants_in_cycle [HISTORY];
  int   peak_grants;
  int   peak_cycle;
  int   stall_credit;
  int   stall_tag;
  int   wakes_presented [2];
  int   last_progress;
  int   ops_offered;

  // Tags that the directed cases name (37, 40 and 41)
  bit   fixed_tags;

  // ================================================================
  // Reporting
  // ================================================================

  function automatic void fail(input string text);
    error_count++;
    if (printed < PRINT_MAX) begin
      printed++;
      $display("ERROR cycle %0d: %s", edge_now(), text);
    end
  endfunction

  function automatic void bench_fault(input string text);
    error_count++;
    $display("ERROR cycle %0d bench: %s", edge_now(), text);
  endfunction

  function automatic void drain_model_errors();
    while (sb.errors.size() > 0) begin
      string text;
      text = sb.errors.pop_front();
      error_count++;
      if (printed < PRINT_MAX) begin
        printed++;
        $display("ERROR %s", text);
      end
    end
  endfunction

  function automatic bit chance(input int pct);
    return $urandom_range(99, 0) < pct;
  endfunction

  function automatic logic [XLEN-1:0] random_word();
    logic [XLEN-1:0] v;
    v = {$urandom, $urandom};
    case ($urandom_range(7, 0))
      0: v = {58'b0, v[5:0]};
      1: v = {{32{v[31]}}, v[31:0]};
      2: v = '1;
      default: ;
    endcase
    return v;
  endfunction

  // ================================================================
  // Cycle engine
  // ================================================================
  // Runs at every clk edge: takes the outputs of the cycle that ends,
  // keeps the file, the credits and the scoreboard, and drives the
  // inputs of the cycle that starts.

  always @(posedge clk) begin
    int last;
    last = edge_now() - 1;
    cyc  = last + 1;

    sample_reads(last);
    sample_writes(last);
    apply_writes(last);
    sample_credits(last);
    check_axi_in_reset();
    track_issue_en();
    check_progress();

    step_reset();
    drive_cycle(cyc);
  end

  // Read data is poisoned until 765 ps after the edge. Both changes
  // fall between edges, away from the design's sampling.
  always @(posedge clk) begin
    #(period_ns / 8.0);
    rf_rd_data = {16{POISON}};
    #(read_delay_ns - period_ns / 8.0);
    rf_rd_data = rd_value;
  end

  // ------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------

  // A read presented in cycle c returns the file before the writes of c
  function automatic void sample_reads(input int c);
    int slot;
    slot = c & (RD_LOG - 1);
    rd_log_cycle[slot] = c;
    for (int t = 0; t < PORTS; t++) begin
      for (int s = 0; s < 2; s++) begin
        int tag;
        tag = int'(rf_rd_addr[16*t + 8*s +: 8]);
        rd_log_en[t][slot][s]   = rf_rd_en[2*t + s];
        rd_log_addr[t][slot][s] = tag;
        if (rf_rd_en[2*t + s] === 1'b1)
          rd_value[128*t + 64*s +: 64] = file_mem[tag];
        else
          rd_value[128*t + 64*s +: 64] = ~POISON;
      end
    end
  endfunction

  function automatic bit read_seen(input int port, input int c, input int tag);
    int slot;
    slot = c & (RD_LOG - 1);
    if (rd_log_cycle[slot] != c)
      return 1'b0;
    for (int s = 0; s < 2; s++)
      if (rd_log_en[port][slot][s] && rd_log_addr[port][slot][s] == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void sample_writes(input int c);
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (rf_wr_valid[p] === 1'b1) begin
        int tag;
        logic [XLEN-1:0] data;
        tag  = int'(rf_wr_tag[8*p +: 8]);
        data = rf_wr_data[64*p +: 64];
        count++;
        if (checks_on)
          check_write(p, tag, data, c);
      end else if (checks_on && rf_wr_valid[p] !== 1'b0) begin
        fail($sformatf("rf_wr_valid[%0d] is %b", p, rf_wr_valid[p]));
      end
    end
    grants_in_cycle[(c - WRITE_AFTER_GRANT) & (HISTORY - 1)] = count;
    if (checks_on && !in_reset && count > peak_grants) begin
      peak_grants = count;
      peak_cycle  = c - WRITE_AFTER_GRANT;
    end
    for (int p = 0; p < PORTS; p++)
      write_hist[c & (HISTORY - 1)][p] = sb.writes[p];
  endfunction

  function automatic void check_write(input int p, input int tag, input logic [XLEN-1:0] data, input int c);
    int g;
    g = c - WRITE_AFTER_GRANT;
    last_progress = c;
    if (in_reset || (reset_start >= 0 && c >= reset_start && c < reset_end)) begin
      if (c <= reset_start + 3 && sb.is_expected(p, tag, data))
        void'(sb.write(p, tag, data, c));
      else
        fail($sformatf("port %0d tag %0d: write 0x%016h in cycle %0d of a core reset", p, tag, data, c));
      return;
    end
    if (g >= forbid_from[p] && g <= forbid_to[p])
      fail($sformatf("port %0d tag %0d: granted in cycle %0d while ISSUE_EN[%0d] is clear (from %0d)",
                     p, tag, g, p, forbid_from[p]));
    void'(sb.write(p, tag, data, c));
    drain_model_errors();
  endfunction

  function automatic void apply_writes(input int c);
    for (int p = 0; p < PORTS; p++)
      if (rf_wr_valid[p] === 1'b1)
        file_mem[int'(rf_wr_tag[8*p +: 8])] = rf_wr_data[64*p +: 64];
    for (int q = 0; q < 2; q++) begin
      if (dc_valid[q]) begin
        file_mem[dc_tag[q]] = dc_value[q];
        sb.load_accepted(dc_tag[q], c - 4);
        wake_open[dc_tag[q]] = -1;
        last_progress = c;
        dc_valid[q] = 1'b0;
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------

  function automatic void sample_credits(input int c);
    int h;
    h = c & (HISTORY - 1);
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n !== 1'b1) begin
        credit[p] = 0;
      end else if (rn_credit_return[p] === 1'b1) begin
        credit[p]++;
        credit_total[p]++;
        if (credit_first[p] < 0)
          credit_first[p] = c;
        if (checks_on && credit_exact && credit_last[p] >= 0 && credit_last[p] != c - 1 &&
            credit_total[p] <= ENTRIES)
          fail($sformatf("port %0d: credits after the reset are not one per cycle (gap before cycle %0d)", p, c));
        credit_last[p] = c;
        if (checks_on && credit[p] > ENTRIES)
          fail($sformatf("port %0d: rename holds %0d credits, more than %0d", p, credit[p], ENTRIES));
      end else if (checks_on && rn_credit_return[p] !== 1'b0) begin
        fail($sformatf("rn_credit_return[%0d] is %b", p, rn_credit_return[p]));
      end
      credit_hist[h][p] = credit_total[p];
    end
    if (!checks_on || in_reset || reset_end < 0)
      return;

    // First credits within four cycles of the release
    if (c == reset_end + 4)
      for (int p = 0; p < PORTS; p++)
        if (credit_first[p] < 0)
          fail($sformatf("port %0d: no credit returned by cycle %0d after the reset ending in %0d",
                         p, c, reset_end));

    // Exactly ENTRIES credits while rename holds back
    if (credit_exact && !credit_exact_checked && c == credit_hold_end) begin
      credit_exact_checked = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (credit_total[p] != ENTRIES)
          fail($sformatf("port %0d: %0d credits returned after the reset, expected %0d",
                         p, credit_total[p], ENTRIES));
    end

    // A credit stands for an op whose final write is at most four cycles away
    if (c >= reset_end + 4) begin
      for (int p = 0; p < PORTS; p++) begin
        int early;
        early = credit_hist[(c - 4) & (HISTORY - 1)][p] - ENTRIES;
        if (early > sb.writes[p])
          fail($sformatf("port %0d: %0d credits returned by cycle %0d for %0d ops written by cycle %0d",
                         p, early, c - 4, sb.writes[p], c));
      end
    end
  endfunction

  // ------------------------------------------------------------
  // AXI handshakes while the core reset holds the registers
  // ------------------------------------------------------------

  function automatic void check_axi_in_reset();
    int e;
    bit shake;
    e = cyc;
    if (!checks_on || (e & 1) != 0 || reset_start < 0)
      return;
    shake = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
            (s_axi_arvalid && s_axi_arready);
    if (shake && e >= reset_start + 4 && (in_reset || e <= reset_end + 2))
      fail($sformatf("AXI handshake at edge %0d while the core reset of cycles %0d to %0d holds the registers",
                     e, reset_start, in_reset ? e : reset_end - 1));
  endfunction

  // ------------------------------------------------------------
  // ISSUE_EN as written over AXI
  // ------------------------------------------------------------
  // A write is taken at the edge that completes both of its handshakes.
  // The new enables must hold for grants from four cycles after the
  // response, which rises in the cycle after the write is taken.

  bit         write_aw_taken;
  bit         write_w_taken;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;

  function automatic void track_issue_en();
    int e;
    e = cyc;
    if ((e & 1) != 0)
      return;
    if (s_axi_aresetn !== 1'b1) begin
      write_aw_taken = 1'b0;
      write_w_taken  = 1'b0;
      return;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      write_aw_taken = 1'b1;
      write_addr     = s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_w_taken = 1'b1;
      write_data    = s_axi_wdata;
      write_strb    = s_axi_wstrb;
    end
    if (write_aw_taken && write_w_taken) begin
      write_aw_taken = 1'b0;
      write_w_taken  = 1'b0;
      if (write_addr == ADDR_ISSUE_EN && write_strb[0])
        issue_en_written(write_data[7:0], e, e + 1);
    end
  endfunction

  // ------------------------------------------------------------
  // Watchdogs
  // ------------------------------------------------------------

  function automatic void check_progress();
    if (!checks_on || in_reset)
      return;
    if (sb.ops_pending == 0 && sb.loads_pending == 0)
      last_progress = cyc;
    if (cyc - last_progress > STALL_MAX) begin
      fail($sformatf("no result written for %0d cycles with %0d ops and %0d loads outstanding",
                     STALL_MAX, sb.ops_pending, sb.loads_pending));
      list_outstanding();
      finish_run();
    end
  endfunction

  function automatic void list_outstanding();
    int shown;
    shown = 0;
    for (int t = 0; t < TAGS && shown < 16; t++) begin
      if (sb.state[t] == TAG_OP) begin
        shown++;
        $display("  outstanding op: port %0d tag %0d dispatched %0d sources %0d%s %0d%s",
                 sb.op_port[t], t, sb.op_disp[t],
                 sb.op_src[t][0], sb.state[sb.op_src[t][0]] == TAG_READY ? "" : "(pending)",
                 sb.op_src[t][1], !sb.op_uses[t][1] ? "(imm)" :
                                  sb.state[sb.op_src[t][1]] == TAG_READY ? "" : "(pending)");
      end else if (sb.state[t] == TAG_LOAD) begin
        shown++;
        $display("  outstanding load: tag %0d noticed %0d", t, sb.last_disp[t]);
      end
    end
    for (int p = 0; p < PORTS; p++)
      $display("  port %0d: credits %0d, ISSUE_EN %0d", p, credit[p], issue_en_model[p]);
  endfunction

  initial begin
    max_cycles = 60000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #(1.0);
    forever begin
      @(negedge clk);
      if (cyc > max_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
        list_outstanding();
        finish_run();
      end
    end
  end

  // ------------------------------------------------------------
  // Core reset sequencing
  // ------------------------------------------------------------
  // reset_request: 1 asserts rst_n at the next edge, 2 releases it.

  function automatic void step_reset();
    if (reset_request == 1) begin
      reset_request = 0;
      rst_n <= 1'b0;
      in_reset    = 1'b1;
      reset_start = cyc;
      reset_end   = -1;
      drop_loads();
    end else if (reset_request == 2) begin
      reset_request = 0;
      rst_n <= 1'b1;
      in_reset  = 1'b0;
      reset_end = cyc;
      resets_seen++;
      sb.load_file(file_mem);
      for (int t = 0; t < TAGS; t++)
        wake_open[t] = -1;
      issue_en_model = 8'hff;
      for (int p = 0; p < PORTS; p++) begin
        credit_total[p] = 0;
        credit_first[p] = -1;
        credit_last[p]  = -1;
        forbid_from[p]  = NEVER;
        forbid_to[p]    = NEVER;
      end
      credit_exact         = hold_after_reset;
      credit_exact_checked = 1'b0;
      credit_hold_end      = cyc + ENTRIES + 8;
      last_progress        = cyc;
      checks_on            = 1'b1;
    end
  endfunction

  function automatic void drop_loads();
    load_queue.delete();
    load_queue_from.delete();
    replay_tag.delete();
    replay_from.delete();
    for (int q = 0; q < 2; q++) begin
      dc_valid[q] = 1'b0;
      for (int k = 0; k < 8; k++)
        wake_on[q][k] = 1'b0;
    end
    for (int k = 0; k < PLAN; k++)
      plan_cycle[k] = -1;
  endfunction

  // ================================================================
  // Rename and data cache
  // ================================================================

  function automatic int pick_free_tag();
    int start;
    start = $urandom_range(TAGS - 1, 0);
    for (int k = 0; k < TAGS; k++) begin
      int t;
      t = (start + k) % TAGS;
      if (sb.is_free_for_random(t))
        return t;
    end
    return -1;
  endfunction

  function automatic int pick_port();
    int best;
    int best_credit;
    int start;
    if (!steer) begin
      int p;
      p = $urandom_range(PORTS - 1, 0);
      if (!port_mask[p] || credit[p] == 0)
        return -1;
      return p;
    end
    best = -1;
    best_credit = 0;
    start = $urandom_range(PORTS - 1, 0);
    for (int k = 0; k < PORTS; k++) begin
      int p;
      p = (start + k) % PORTS;
      if (port_mask[p] && credit[p] > best_credit) begin
        best = p;
        best_credit = credit[p];
      end
    end
    return best;
  endfunction

  function automatic int pick_source(input int dest);
    int r;
    int t;
    r = $urandom_range(99, 0);
    if (r < pct_dep)
      t = recent_dest[(recent_dest_next - 1 - $urandom_range(7, 0)) & 15];
    else if (r < pct_dep + pct_load_src)
      t = recent_load[(recent_load_next - 1 - $urandom_range(3, 0)) & 7];
    else
      t = $urandom_range(TAGS - 1, 0);
    while (t == dest || sb.reserved[t])
      t = $urandom_range(TAGS - 1, 0);
    return t;
  endfunction

  function automatic slot_t random_op(input int port, input int dest);
    slot_t s;
    s.valid   = 1'b1;
    s.notice  = 1'b0;
    s.port    = port;
    s.dest    = dest;
    s.opcode  = chance(pct_reserved_op) ? 5'($urandom_range(31, 12)) : 5'($urandom_range(11, 0));
    s.use_imm = chance(pct_imm);
    s.imm     = chance(30) ? 32'($urandom_range(70, 0)) : $urandom;
    s.src1    = pick_source(dest);
    s.src2    = pick_source(dest);
    s.load_value = '0;
    return s;
  endfunction

  function automatic slot_t empty_slot();
    slot_t s;
    s.valid      = 1'b0;
    s.notice     = $urandom_range(1, 0);
    s.port       = $urandom_range(7, 0);
    s.opcode     = 5'($urandom);
    s.src1       = $urandom_range(TAGS - 1, 0);
    s.src2       = $urandom_range(TAGS - 1, 0);
    s.use_imm    = $urandom_range(1, 0);
    s.imm        = $urandom;
    s.dest       = $urandom_range(TAGS - 1, 0);
    s.load_value = '0;
    return s;
  endfunction

  function automatic void commit_notice(input int tag, input logic [XLEN-1:0] value, input int c, input bit random_load);
    if (!sb.is_free(tag)) begin
      bench_fault($sformatf("notice of tag %0d that is not free", tag));
      return;
    end
    sb.notice(tag, value, c);
    recent_load[recent_load_next & 7] = tag;
    recent_load_next++;
    if (random_load) begin
      load_queue.push_back(tag);
      load_queue_from.push_back(c + 1);
    end
  endfunction

  function automatic bit commit_op(input slot_t s, input int c);
    if (credit[s.port] <= 0) begin
      bench_fault($sformatf("op to port %0d with no credit", s.port));
      return 1'b0;
    end
    if (!sb.is_free(s.dest) || s.dest == s.src1 || (!s.use_imm && s.dest == s.src2)) begin
      bench_fault($sformatf("op names tag %0d that is not free or is its own source", s.dest));
      return 1'b0;
    end
    credit[s.port]--;
    sb.dispatch(s, c);
    recent_dest[recent_dest_next & 15] = s.dest;
    recent_dest_next++;
    return 1'b1;
  endfunction

  function automatic void commit_wake(input int q, input int tag, input bit cancel, input int c);
    int k;
    if (sb.state[tag] != TAG_LOAD || sb.last_disp[tag] >= c || wake_open[tag] >= 0) begin
      bench_fault($sformatf("wakeup of tag %0d on pipe %0d that rename has not noticed or that is in flight", tag, q));
      return;
    end
    k = c & 7;
    wake_on[q][k]     = 1'b1;
    wake_cycle[q][k]  = c;
    wake_tag[q][k]    = tag;
    wake_cancel[q][k] = cancel;
    wake_open[tag]    = c;
    wakes_presented[q]++;
  endfunction

  function automatic bit take_random_wake(input int c, output int tag);
    for (int k = 0; k < replay_tag.size(); k++) begin
      if (replay_from[k] <= c) begin
        tag = replay_tag[k];
        replay_tag.delete(k);
        replay_from.delete(k);
        return 1'b1;
      end
    end
    if (load_queue.size() > 0 && load_queue_from[0] <= c) begin
      tag = load_queue.pop_front();
      void'(load_queue_from.pop_front());
      return 1'b1;
    end
    tag = -1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------
  // Inputs of one cycle
  // ------------------------------------------------------------

  function automatic void drive_cycle(input int c);
    slot_t           slots [SLOTS];
    bit              lane_on [NOTES];
    int              lane_tag [NOTES];
    bit              wk_on [2];
    int              wk_tag [2];
    bit              cancel [2];
    logic [XLEN-1:0] data [2];
    int              pc;
    bit              planned;
    bit              garbage;
    bit              holding;
    logic [SLOTS-1:0]    v_valid;
    logic [SLOTS-1:0]    v_kind;
    logic [3*SLOTS-1:0]  v_port;
    logic [5*SLOTS-1:0]  v_opcode;
    logic [8*SLOTS-1:0]  v_src1;
    logic [8*SLOTS-1:0]  v_src2;
    logic [SLOTS-1:0]    v_use_imm;
    logic [8*SLOTS-1:0]  v_dest;
    logic [32*SLOTS-1:0] v_imm;
    logic [NOTES-1:0]    v_note_valid;
    logic [8*NOTES-1:0]  v_note_tag;
    logic [1:0]          v_wake_valid;
    logic [15:0]         v_wake_tag;
    logic [1:0]          v_cancel;
    logic [127:0]        v_data;

    pc      = c & (PLAN - 1);
    planned = plan_cycle[pc] == c;
    garbage = in_reset || c == reset_end;
    holding = credit_exact && !credit_exact_checked;

    for (int i = 0; i < SLOTS; i++)
      slots[i] = empty_slot();
    for (int n = 0; n < NOTES; n++) begin
      lane_on[n]  = 1'b0;
      lane_tag[n] = $urandom_range(TAGS - 1, 0);
    end
    for (int q = 0; q < 2; q++) begin
      wk_on[q]  = 1'b0;
      wk_tag[q] = $urandom_range(TAGS - 1, 0);
      cancel[q] = 1'b0;
      data[q]   = random_word();
    end

    if (garbage) begin
      // Ignored while the core reset is low, and in its first cycle high
      for (int i = 0; i < SLOTS; i++)
        slots[i].valid = chance(50);
      for (int n = 0; n < NOTES; n++)
        lane_on[n] = chance(50);
      if (in_reset)
        for (int q = 0; q < 2; q++) begin
          wk_on[q]  = chance(50);
          cancel[q] = chance(50);
        end
      if (planned)
        bench_fault("plan for a cycle inside a core reset");
    end else begin

      // Notice lanes come first in dispatch order
      for (int n = 0; n < NOTES; n++) begin
        if (planned && plan_lane_on[pc][n]) begin
          lane_on[n]  = 1'b1;
          lane_tag[n] = plan_lane_tag[pc][n];
          commit_notice(lane_tag[n], plan_lane_value[pc][n], c, 1'b0);
        end else if (rand_loads && new_loads && load_queue.size() < backlog_max && chance(pct_lane)) begin
          int t;
          t = pick_free_tag();
          if (t >= 0) begin
            lane_on[n]  = 1'b1;
            lane_tag[n] = t;
            commit_notice(t, random_word(), c, 1'b1);
          end
        end
      end

      // Op slots
      for (int i = 0; i < SLOTS; i++) begin
        if (planned && plan_slot_on[pc][i]) begin
          slots[i] = plan_slot[pc][i];
          if (slots[i].notice)
            commit_notice(slots[i].dest, slots[i].load_value, c, 1'b0);
          else if (holding)
            bench_fault("planned op while the credits after a reset are counted");
          else
            void'(commit_op(slots[i], c));
        end else if (rand_loads && new_loads && pct_slot_notice > 0 && chance(pct_slot_notice) &&
                     load_queue.size() < backlog_max) begin
          int t;
          t = pick_free_tag();
          if (t >= 0) begin
            slots[i].valid  = 1'b1;
            slots[i].notice = 1'b1;
            slots[i].dest   = t;
            commit_notice(t, random_word(), c, 1'b1);
          end
        end else if (rand_ops && !holding && chance(pct_op)) begin
          int p;
          int t;
          ops_offered++;
          p = pick_port();
          t = pick_free_tag();
          if (p < 0)
            stall_credit++;
          else if (t < 0)
            stall_tag++;
          else begin
            slots[i] = random_op(p, t);
            void'(commit_op(slots[i], c));
          end
        end
      end

      // Load results of wakeups four cycles back
      for (int q = 0; q < 2; q++) begin
        int k;
        k = (c - 4) & 7;
        if (wake_on[q][k] && wake_cycle[q][k] == c - 4) begin
          wake_on[q][k] = 1'b0;
          if (wake_cancel[q][k]) begin
            cancel[q] = 1'b1;
            wake_open[wake_tag[q][k]] = -1;
          end else begin
            data[q]     = sb.value[wake_tag[q][k]];
            dc_valid[q] = 1'b1;
            dc_tag[q]   = wake_tag[q][k];
            dc_value[q] = data[q];
          end
        end else begin
          cancel[q] = chance(pct_spurious);
        end
      end

      // New wakeups
      for (int q = 0; q < 2; q++) begin
        if (planned && plan_wake_on[pc][q]) begin
          wk_on[q]  = 1'b1;
          wk_tag[q] = plan_wake_tag[pc][q];
          commit_wake(q, wk_tag[q], plan_wake_cancel[pc][q], c);
        end else if (rand_loads && chance(pct_wake)) begin
          int t;
          if (take_random_wake(c, t)) begin
            bit drop;
            drop = chance(pct_cancel);
            wk_on[q]  = 1'b1;
            wk_tag[q] = t;
            commit_wake(q, t, drop, c);
            if (drop) begin
              replay_tag.push_back(t);
              replay_from.push_back(c + 4 + $urandom_range(replay_max, 0));
            end
          end
        end
      end
    end

    if (planned) begin
      plan_cycle[pc] = -1;
      for (int i = 0; i < SLOTS; i++)
        plan_slot_on[pc][i] = 1'b0;
      for (int n = 0; n < NOTES; n++)
        plan_lane_on[pc][n] = 1'b0;
      for (int q = 0; q < 2; q++)
        plan_wake_on[pc][q] = 1'b0;
    end

    // Pack the group
    for (int i = 0; i < SLOTS; i++) begin
      v_valid[i]           = slots[i].valid;
      v_kind[i]            = slots[i].notice;
      v_port[3*i +: 3]     = 3'(slots[i].port);
      v_opcode[5*i +: 5]   = slots[i].opcode;
      v_src1[8*i +: 8]     = 8'(slots[i].src1);
      v_src2[8*i +: 8]     = 8'(slots[i].src2);
      v_use_imm[i]         = slots[i].use_imm;
      v_dest[8*i +: 8]     = 8'(slots[i].dest);
      v_imm[32*i +: 32]    = slots[i].imm;
    end
    for (int n = 0; n < NOTES; n++) begin
      v_note_valid[n]      = lane_on[n];
      v_note_tag[8*n +: 8] = 8'(lane_tag[n]);
    end
    for (int q = 0; q < 2; q++) begin
      v_wake_valid[q]      = wk_on[q];
      v_wake_tag[8*q +: 8] = 8'(wk_tag[q]);
      v_cancel[q]          = cancel[q];
      v_data[64*q +: 64]   = data[q];
    end

    rn_disp_valid      <= v_valid;
    rn_disp_kind       <= v_kind;
    rn_disp_port       <= v_port;
    rn_disp_opcode     <= v_opcode;
    rn_disp_src1       <= v_src1;
    rn_disp_src2       <= v_src2;
    rn_disp_use_imm    <= v_use_imm;
    rn_disp_dest       <= v_dest;
    rn_disp_imm        <= v_imm;
    rn_disp_note_valid <= v_note_valid;
    rn_disp_note_tag   <= v_note_tag;
    ld_wake_valid      <= v_wake_valid;
    ld_wake_tag        <= v_wake_tag;
    ld_cancel          <= v_cancel;
    ld_data            <= v_data;
  endfunction

  // ================================================================
  // Test helpers
  // ================================================================
  // Test sequences run at falling edges; cyc is then the cycle in
  // progress and plans are made for later cycles.

  task automatic step(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic void open_plan(input int c);
    int pc;
    pc = c & (PLAN - 1);
    if (c <= cyc || c > cyc + PLAN - 8)
      bench_fault($sformatf("plan for cycle %0d made in cycle %0d", c, cyc));
    if (plan_cycle[pc] != c) begin
      plan_cycle[pc] = c;
      for (int i = 0; i < SLOTS; i++)
        plan_slot_on[pc][i] = 1'b0;
      for (int n = 0; n < NOTES; n++)
        plan_lane_on[pc][n] = 1'b0;
      for (int q = 0; q < 2; q++)
        plan_wake_on[pc][q] = 1'b0;
    end
  endfunction

  function automatic void plan_op(input int c, input int slot, input int port, input logic [4:0] opcode,
                                  input int src1, input int src2, input bit use_imm,
                                  input logic [31:0] imm, input int dest);
    int pc;
    pc = c & (PLAN - 1);
    open_plan(c);
    plan_slot_on[pc][slot]        = 1'b1;
    plan_slot[pc][slot].valid     = 1'b1;
    plan_slot[pc][slot].notice    = 1'b0;
    plan_slot[pc][slot].port      = port;
    plan_slot[pc][slot].opcode    = 5'(opcode);
    plan_slot[pc][slot].src1      = src1;
    plan_slot[pc][slot].src2      = src2;
    if (use_imm) begin
      plan_slot[pc][slot].src2 = recent_dest[$urandom_range(15, 0)];
      if (plan_slot[pc][slot].src2 == dest)
        plan_slot[pc][slot].src2 = (dest + 1) % TAGS;
    end
    plan_slot[pc][slot].use_imm   = use_imm;
    plan_slot[pc][slot].imm       = imm;
    plan_slot[pc][slot].dest      = dest;
    plan_slot[pc][slot].load_value = '0;
  endfunction

  function automatic void plan_notice_slot(input int c, input int slot, input int tag, input logic [XLEN-1:0] value);
    int pc;
    pc = c & (PLAN - 1);
    open_plan(c);
    plan_slot_on[pc][slot]         = 1'b1;
    plan_slot[pc][slot]            = empty_slot();
    plan_slot[pc][slot].valid      = 1'b1;
    plan_slot[pc][slot].notice     = 1'b1;
    plan_slot[pc][slot].dest       = tag;
    plan_slot[pc][slot].load_value = value;
  endfunction

  function automatic void plan_notice_lane(input int c, input int lane, input int tag, input logic [XLEN-1:0] value);
    int pc;
    pc = c & (PLAN - 1);
    open_plan(c);
    plan_lane_on[pc][lane]    = 1'b1;
    plan_lane_tag[pc][lane]   = tag;
    plan_lane_value[pc][lane] = value;
  endfunction

  function automatic void plan_wake(input int c, input int pipe, input int tag, input bit cancel_it);
    int pc;
    pc = c & (PLAN - 1);
    open_plan(c);
    plan_wake_on[pc][pipe]     = 1'b1;
    plan_wake_tag[pc][pipe]    = tag;
    plan_wake_cancel[pc][pipe] = cancel_it;
  endfunction

  // A free tag kept away from random traffic
  function automatic int take_tag();
    int start;
    start = $urandom_range(TAGS - 1, 0);
    for (int k = 0; k < TAGS; k++) begin
      int t;
      t = (start + k) % TAGS;
      if (sb.is_free_for_random(t) && t != 37 && t != 40 && t != 41) begin
        sb.reserved[t] = 1'b1;
        return t;
      end
    end
    bench_fault("no free tag to reserve");
    return 0;
  endfunction

  function automatic void release_tags();
    for (int t = 0; t < TAGS; t++)
      sb.reserved[t] = fixed_tags && (t == 37 || t == 40 || t == 41);
  endfunction

  function automatic bit idle();
    if (sb.ops_pending != 0 || sb.loads_pending != 0 || in_reset)
      return 1'b0;
    if (credit_exact && !credit_exact_checked)
      return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (credit[p] != ENTRIES)
        return 1'b0;
    return 1'b1;
  endfunction

  // Waits until every op and load is done and every credit is back
  task automatic wait_idle(input int limit = 3000);
    int waited;
    waited = 0;
    while (!idle()) begin
      step();
      waited++;
      if (waited == limit / 2)
        pct_cancel = 0;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d ops and %0d loads outstanding", limit,
                       sb.ops_pending, sb.loads_pending));
        list_outstanding();
        finish_run();
      end
    end
  endtask

  task automatic traffic_off();
    rand_ops  = 1'b0;
    new_loads = 1'b0;
  endtask

  task automatic drain();
    traffic_off();
    wait_idle();
    rand_loads = 1'b0;
    step(8);
  endtask

  function automatic void traffic_defaults();
    rand_ops        = 1'b0;
    rand_loads      = 1'b0;
    new_loads       = 1'b1;
    steer           = 1'b0;
    port_mask       = 8'hff;
    pct_op          = 50;
    pct_dep         = 50;
    pct_load_src    = 20;
    pct_imm         = 25;
    pct_lane        = 60;
    pct_slot_notice = 0;
    pct_wake        = 80;
    pct_cancel      = 20;
    pct_spurious    = 5;
    pct_reserved_op = 3;
    backlog_max     = 6;
    replay_max      = 4;
  endfunction

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  task automatic core_reset_assert();
    reset_request = 1;
    step();
  endtask

  task automatic core_reset_release();
    reset_request = 2;
    step();
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    step(cycles - 1);
    core_reset_release();
  endtask

  // ------------------------------------------------------------
  // AXI access
  // ------------------------------------------------------------

  // Issue enable bookkeeping after an accepted write of ISSUE_EN
  function automatic void issue_en_written(input logic [7:0] value, input int accepted, input int responded);
    for (int p = 0; p < PORTS; p++) begin
      if (issue_en_model[p] && !value[p]) begin
        forbid_from[p] = responded + 4;
        forbid_to[p]   = NEVER;
      end else if (!issue_en_model[p] && value[p]) begin
        if (forbid_from[p] > accepted - 1)
          forbid_from[p] = NEVER;
        forbid_to[p] = accepted - 1;
      end
    end
    issue_en_model = value;
  endfunction

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [1:0] expect_resp, input int stagger = 0);
    logic [1:0] resp;
    bit aborted;
    u_axi.write(addr, data, strb, stagger, resp, aborted);
    if (aborted) begin
      fail($sformatf("write of 0x%08h to 0x%02h aborted", data, addr));
      return;
    end
    if (resp != expect_resp)
      fail($sformatf("write to 0x%02h: BRESP %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output int accepted,
                          input logic [1:0] expect_resp);
    logic [1:0] resp;
    bit aborted;
    u_axi.read(addr, data, resp, aborted);
    accepted = u_axi.read_accept_edge;
    if (aborted) begin
      fail($sformatf("read of 0x%02h aborted", addr));
      return;
    end
    if (resp != expect_resp)
      fail($sformatf("read of 0x%02h: RRESP %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic set_issue_en(input logic [7:0] value);
    axi_write(ADDR_ISSUE_EN, {24'h0, value}, 4'hf, 2'b00);
  endtask

  task automatic check_issue_en(input logic [7:0] expected);
    logic [31:0] data;
    int accepted;
    axi_read(ADDR_ISSUE_EN, data, accepted, 2'b00);
    if (data !== {24'h0, expected})
      fail($sformatf("ISSUE_EN read 0x%08h, expected 0x%08h", data, {24'h0, expected}));
  endtask

  // Count bounds: every write up to four cycles before the acceptance, none after
  function automatic void check_count(input int port, input logic [63:0] count, input int accepted);
    int low;
    int high;
    high = accepted - 1 >= reset_end ? write_hist[(accepted - 1) & (HISTORY - 1)][port] : 0;
    low  = accepted - 5 >= reset_end ? write_hist[(accepted - 5) & (HISTORY - 1)][port] : 0;
    if (count < 64'(low) || count > 64'(high))
      fail($sformatf("COUNT of port %0d read %0d at edge %0d, expected %0d to %0d",
                     port, count, accepted, low, high));
  endfunction

  task automatic read_count(input int port, output logic [63:0] count, output int accepted);
    logic [31:0] low_word;
    logic [31:0] high_word;
    int dummy;
    axi_read(8'(8'h10 + 8 * port), low_word, accepted, 2'b00);
    axi_read(8'(8'h14 + 8 * port), high_word, dummy, 2'b00);
    count = {high_word, low_word};
  endtask

  task automatic check_counts_now(input int port);
    logic [63:0] count;
    int accepted;
    read_count(port, count, accepted);
    check_count(port, count, accepted);
  endtask

  task automatic check_counts_exact();
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] count;
      int accepted;
      read_count(p, count, accepted);
      if (count !== 64'(sb.writes[p]))
        fail($sformatf("COUNT of port %0d read %0d, expected %0d results written", p, count, sb.writes[p]));
    end
  endtask

  // ================================================================
  // Start and end of a run
  // ================================================================

  function automatic void finish_run();
    drain_model_errors();
    error_count += u_axi.errors;
    $display("FIGURE cycles %0d", cyc);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    rn_disp_valid = '0;
    rn_disp_kind  = '0;
    rn_disp_port  = '0;
    rn_disp_opcode = '0;
    rn_disp_src1  = '0;
    rn_disp_src2  = '0;
    rn_disp_use_imm = '0;
    rn_disp_dest  = '0;
    rn_disp_imm   = '0;
    rn_disp_note_valid = '0;
    rn_disp_note_tag   = '0;
    ld_wake_valid = '0;
    ld_wake_tag   = '0;
    ld_cancel     = '0;
    ld_data       = '0;
    rd_value      = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    sb = new();
    for (int t = 0; t < TAGS; t++) begin
      file_mem[t]  = random_word();
      wake_open[t] = -1;
    end
    for (int k = 0; k < RD_LOG; k++)
      rd_log_cycle[k] = -1;
    for (int k = 0; k < PLAN; k++)
      plan_cycle[k] = -1;
    for (int k = 0; k < HISTORY; k++) begin
      grants_in_cycle[k] = 0;
      for (int p = 0; p < PORTS; p++) begin
        credit_hist[k][p] = 0;
        write_hist[k][p]  = 0;
      end
    end
    for (int q = 0; q < 2; q++) begin
      dc_valid[q] = 1'b0;
      dc_tag[q]   = 0;
      dc_value[q] = '0;
      wakes_presented[q] = 0;
      for (int k = 0; k < 8; k++) begin
        wake_on[q][k]     = 1'b0;
        wake_cycle[q][k]  = -100;
        wake_tag[q][k]    = 0;
        wake_cancel[q][k] = 1'b0;
      end
    end
    for (int k = 0; k < 16; k++)
      recent_dest[k] = k;
    for (int k = 0; k < 8; k++)
      recent_load[k] = 16 + k;
    for (int p = 0; p < PORTS; p++) begin
      credit[p]       = 0;
      credit_total[p] = 0;
      credit_first[p] = -1;
      credit_last[p]  = -1;
      forbid_from[p]  = NEVER;
      forbid_to[p]    = NEVER;
    end
    recent_dest_next     = 0;
    recent_load_next     = 0;
    cyc                  = -1;
    checks_on            = 1'b0;
    error_count          = 0;
    printed              = 0;
    reset_request        = 0;
    reset_start          = 0;
    reset_end            = -1;
    in_reset             = 1'b1;
    hold_after_reset     = 1'b1;
    resets_seen          = 0;
    credit_hold_end      = 0;
    credit_exact         = 1'b0;
    credit_exact_checked = 1'b0;
    issue_en_model       = 8'hff;
    peak_grants          = 0;
    peak_cycle           = -1;
    stall_credit         = 0;
    stall_tag            = 0;
    last_progress        = 0;
    ops_offered          = 0;
    write_aw_taken       = 1'b0;
    write_w_taken        = 1'b0;
    write_addr           = '0;
    write_data           = '0;
    write_strb           = '0;
    fixed_tags           = test_name == "dispatch_cases" || test_name == "load_cases";
    traffic_defaults();
    release_tags();

    // Both resets from the start
    step(12);
    u_axi.release_reset();
    core_reset_release();
    u_axi.checks_on = 1'b1;
    step(2);

    case (test_name)
      "workload":       test_workload();
      "burst":          test_burst();
      "latency":        test_latency();
      "dispatch_cases": test_dispatch_cases();
      "load_cases":     test_load_cases();
      "loads":          test_loads();
      // The sign-off bench allows twelve runs, so the outputs test
      // also runs after the axi test
      "axi": begin
        test_axi();
        test_axi_outputs();
      end
      "axi_outputs":    test_axi_outputs();
      "credits":        test_credits();
      "reset_core":     test_reset_core();
      "reset_axi":      test_reset_axi();
      "reset_both":     test_reset_both();
      "entries":        test_entries();
      default:          bench_fault($sformatf("unknown test %s", test_name));
    endcase

    drain();
    for (int p = 0; p < PORTS; p++)
      if (credit[p] != ENTRIES)
        fail($sformatf("port %0d: rename holds %0d credits after draining, expected %0d", p, credit[p], ENTRIES));
    check_issue_en(issue_en_model);
    check_counts_exact();
    step(4);
    finish_run();
  end

  // ================================================================
  // Shared test steps
  // ================================================================

  // First cycle that a plan made now can use
  function automatic int next_cycle(input int ahead = 2);
    return cyc + ahead;
  endfunction

  task automatic step_to(input int c);
    while (cyc < c)
      step();
  endtask

  task automatic wait_credits(input int port, input int value, input int limit);
    int waited;
    waited = 0;
    while (credit[port] != value && waited < limit) begin
      step();
      waited++;
    end
    if (credit[port] != value)
      fail($sformatf("port %0d: credits stayed at %0d, expected %0d", port, credit[port], value));
  endtask

  // Light background traffic of ops and loads
  function automatic void traffic_on(input int op_pct, input bit loads);
    rand_ops   = 1'b1;
    rand_loads = loads;
    new_loads  = 1'b1;
    pct_op     = op_pct;
  endfunction

  function automatic int other_port(input int port);
    return (port + 1 + $urandom_range(PORTS - 2, 0)) % PORTS;
  endfunction

  function automatic logic [4:0] random_alu();
    return 5'($urandom_range(11, 0));
  endfunction

  // ================================================================
  // workload: sustained issue rate
  // ================================================================

  task automatic test_workload();
    int window;
    int first;
    int ops_before;
    int wakes_before;
    int ops;
    real start_ns;
    real end_ns;
    traffic_defaults();
    rand_ops     = 1'b1;
    rand_loads   = 1'b1;
    steer        = 1'b1;
    pct_op       = 100;
    pct_dep      = 55;
    pct_load_src = 25;
    pct_imm      = 20;
    pct_lane     = 100;
    pct_wake     = 100;
    pct_cancel   = 15;
    backlog_max  = 8;
    replay_max   = 3;
    window = 3000;
    void'($value$plusargs("window=%d", window));

    step(300);
    first        = cyc;
    ops_before   = sb.ops_dispatched;
    wakes_before = wakes_presented[0] + wakes_presented[1];
    start_ns     = half_ns + real'(first + 1) * period_ns;
    while (cyc < first + window) begin
      step(100);
      check_counts_now($urandom_range(PORTS - 1, 0));
    end
    step_to(first + window);
    ops    = sb.ops_dispatched - ops_before;
    end_ns = half_ns + real'(cyc + 1) * period_ns;
    $display("workload: %0d ops in %0d cycles, %0d slots held for credits, %0d for tags, load pipes busy %0.1f%%",
             ops, cyc - first, stall_credit, stall_tag,
             100.0 * real'(wakes_presented[0] + wakes_presented[1] - wakes_before) / real'(2 * (cyc - first)));
    $display("FIGURE sustained_ipc %0.3f", real'(ops) / real'(cyc - first));
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
  endtask

  // ================================================================
  // burst: all eight tiles grant in one cycle
  // ================================================================

  task automatic burst_on_load(input bit cancel_first);
    int load;
    int old;
    int dest [PORTS];
    int s;
    int w;
    int final_wake;
    wait_idle();
    load = take_tag();
    old  = take_tag();
    for (int p = 0; p < PORTS; p++)
      dest[p] = take_tag();
    s = next_cycle();
    plan_notice_lane(s, 0, load, random_word());
    for (int p = 0; p < PORTS; p++)
      plan_op(s + 1 + p / 4, p % 4, p, random_alu(), load, old, p[0], 32'(p * 3), dest[p]);
    w = s + 8;
    plan_wake(w, 0, load, cancel_first);
    final_wake = w;
    if (cancel_first) begin
      final_wake = w + 4;
      plan_wake(final_wake, 1, load, 1'b0);
    end
    step_to(final_wake + 3 + WRITE_AFTER_GRANT + 1);
    if (grants_in_cycle[(final_wake + 3) & (HISTORY - 1)] != PORTS)
      fail($sformatf("burst: %0d grants in cycle %0d, expected %0d (eight ops woken by the load of cycle %0d)",
                     grants_in_cycle[(final_wake + 3) & (HISTORY - 1)], final_wake + 3, PORTS, final_wake));
    wait_idle();
    release_tags();
  endtask

  task automatic test_burst();
    int old [4];
    int s;
    burst_on_load(1'b0);
    burst_on_load(1'b1);

    // Ports held off, then enabled together
    wait_idle();
    for (int k = 0; k < 4; k++)
      old[k] = take_tag();
    set_issue_en(8'h00);
    s = next_cycle();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < SLOTS; i++)
        plan_op(s + k, i, (4 * k + i) % PORTS, random_alu(), old[i], old[(i + k) % 4], k[0], $urandom, take_tag());
    step(12);
    set_issue_en(8'hff);
    wait_idle();
    release_tags();

    // Full-rate traffic
    traffic_defaults();
    rand_ops   = 1'b1;
    rand_loads = 1'b1;
    steer      = 1'b1;
    pct_op     = 100;
    pct_dep    = 30;
    step(500);
    drain();
    $display("FIGURE peak_issue %0d", peak_grants);
  endtask

  // ================================================================
  // latency: presentation to grant of a ready op
  // ================================================================

  int lat_tag   [$];
  int lat_disp  [$];
  int lat_after [$];

  function automatic void measure(input int tag, input int disp, input int after);
    lat_tag.push_back(tag);
    lat_disp.push_back(disp);
    lat_after.push_back(after);
  endfunction

  // Called when idle, before the tags are used again
  function automatic int settle_latency();
    int worst;
    worst = 0;
    for (int k = 0; k < lat_tag.size(); k++) begin
      int latency;
      latency = sb.last_grant[lat_tag[k]] - lat_disp[k];
      if (lat_after[k] >= 0 && sb.last_grant[lat_after[k]] >= lat_disp[k] + FIRST_GRANT)
        continue;
      if (latency > worst)
        worst = latency;
      if (latency > FIRST_GRANT + 1)
        fail($sformatf("ready op tag %0d presented in %0d granted in %0d, %0d cycles later (at most 5)",
                       lat_tag[k], lat_disp[k], sb.last_grant[lat_tag[k]], latency));
    end
    lat_tag.delete();
    lat_disp.delete();
    lat_after.delete();
    return worst;
  endfunction

  task automatic test_latency();
    int worst;
    int old [8];
    int s;
    int last_in_tile [PORTS];
    worst = 0;
    wait_idle();
    for (int k = 0; k < 8; k++)
      old[k] = take_tag();

    // Four ready ops per cycle, each tile fed every other cycle
    for (int p = 0; p < PORTS; p++)
      last_in_tile[p] = -1;
    s = next_cycle();
    for (int j = 0; j < 24; j++) begin
      for (int i = 0; i < SLOTS; i++) begin
        int p;
        int d;
        p = (j[0] ? 4 : 0) + (i + j) % 4;
        d = take_tag();
        plan_op(s + j, i, p, random_alu(), old[(i + j) % 8], old[(i + 3 * j + 1) % 8], (i + j) % 3 == 0,
                $urandom, d);
        measure(d, s + j, last_in_tile[p]);
        last_in_tile[p] = d;
      end
    end
    step_to(s + 24);
    wait_idle();
    worst = settle_latency();
    release_tags();
    for (int k = 0; k < 8; k++)
      old[k] = take_tag();

    // Older ops of the tile wait on a load
    for (int p = 0; p < PORTS; p++) begin
      int load;
      int d;
      load = take_tag();
      s = next_cycle();
      plan_notice_lane(s, 0, load, random_word());
      for (int i = 0; i < 3; i++)
        plan_op(s + 1, i, p, random_alu(), load, old[i], 1'b0, 0, take_tag());
      d = take_tag();
      plan_op(s + 2, p % 4, p, random_alu(), old[3], old[4], 1'b0, 0, d);
      measure(d, s + 2, -1);
      plan_wake(s + 12, p % 2, load, 1'b0);
      step_to(s + 14);
      wait_idle();
      worst = max_of(worst, settle_latency());
    end

    // Four ops of one group on one port: slot 0 first, then in slot order
    s = next_cycle();
    for (int p = 0; p < PORTS; p++) begin
      int d [SLOTS];
      for (int i = 0; i < SLOTS; i++) begin
        d[i] = take_tag();
        plan_op(s + p, i, p, random_alu(), old[i], old[i + 4], 1'b0, 0, d[i]);
      end
      measure(d[0], s + p, -1);
    end
    step_to(s + PORTS);
    wait_idle();
    worst = max_of(worst, settle_latency());
    release_tags();
    for (int k = 0; k < 8; k++)
      old[k] = take_tag();

    // Slot order within a tile
    begin
      int d [SLOTS];
      int p;
      p = $urandom_range(PORTS - 1, 0);
      s = next_cycle();
      for (int i = 0; i < SLOTS; i++) begin
        d[i] = take_tag();
        plan_op(s, i, p, random_alu(), old[i], old[7 - i], 1'b0, 0, d[i]);
      end
      step_to(s + 1);
      wait_idle();
      for (int i = 1; i < SLOTS; i++)
        if (sb.last_grant[d[i]] != sb.last_grant[d[0]] + i)
          fail($sformatf("port %0d: slot %0d of the group of cycle %0d granted in %0d, expected %0d (slot order)",
                         p, i, s, sb.last_grant[d[i]], sb.last_grant[d[0]] + i));
    end

    // Sources written just before presentation
    for (int same = 0; same < 2; same++) begin
      for (int gap = 1; gap <= 6; gap++) begin
        int q;
        int p;
        int x;
        int d;
        if (gap == 3 || (same == 1 && gap == 2) || (same == 0 && gap == 1))
          continue;
        q = $urandom_range(PORTS - 1, 0);
        p = same ? q : other_port(q);
        x = take_tag();
        d = take_tag();
        s = next_cycle();
        plan_op(s, 0, q, random_alu(), old[0], old[1], 1'b0, 0, x);
        plan_op(s + gap, $urandom_range(3, 0), p, random_alu(), x, old[2], 1'b0, 0, d);
        measure(x, s, -1);
        measure(d, s + gap, -1);
        step_to(s + gap + 1);
        wait_idle();
        worst = max_of(worst, settle_latency());
      end
    end
    release_tags();
    $display("FIGURE ready_issue_cycles %0d", worst);
  endtask

  function automatic int max_of(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // ================================================================
  // dispatch_cases: notices, groups and grant offsets
  // ================================================================

  // A ready register noticed for a load, then read
  task automatic case_notice_then_read(input bit by_slot, input int wake_after, input int read_after);
    logic [XLEN-1:0] value;
    int n;
    int d1;
    int d2;
    int old;
    int p;
    int slot;
    bit cancel_it;
    wait_idle();
    value = random_word();
    while (value == sb.value[37])
      value = random_word();
    old = take_tag();
    d1  = take_tag();
    d2  = take_tag();
    n   = next_cycle();
    if (by_slot)
      plan_notice_slot(n, 0, 37, value);
    else
      plan_notice_lane(n, read_after % 2, 37, value);
    p    = (wake_after + read_after) % PORTS;
    slot = read_after == 0 ? (by_slot ? 1 + wake_after % 3 : wake_after % 4) : wake_after % 4;
    plan_op(n + read_after, slot, p, OP_ADD, 37, 0, 1'b1, 32'(wake_after), d1);
    if (slot < 3)
      plan_op(n + read_after, 3, other_port(p), OP_XOR, old, 37, 1'b0, 0, d2);
    cancel_it = by_slot && wake_after == 2;
    plan_wake(n + wake_after, wake_after % 2, 37, cancel_it);
    if (cancel_it)
      plan_wake(n + wake_after + 4, (wake_after + 1) % 2, 37, 1'b0);
    step_to(n + 6);
    wait_idle();
    release_tags();
  endtask

  // Producer and consumer in one group
  task automatic case_group_pair(input int producer, input int consumer, input bit same_port);
    int old [2];
    int dest [SLOTS];
    int c;
    int pa;
    int pb;
    wait_idle();
    old[0] = take_tag();
    old[1] = take_tag();
    for (int i = 0; i < SLOTS; i++)
      dest[i] = take_tag();
    pa = $urandom_range(PORTS - 1, 0);
    pb = same_port ? pa : other_port(pa);
    c  = next_cycle();
    for (int i = 0; i < SLOTS; i++) begin
      if (i == producer)
        plan_op(c, i, pa, random_alu(), old[0], old[1], 1'b0, 0, dest[i]);
      else if (i == consumer)
        plan_op(c, i, pb, OP_SUB, dest[producer], old[1], 1'b0, 0, dest[i]);
      else if (chance(50))
        plan_op(c, i, $urandom_range(PORTS - 1, 0), random_alu(), old[1], old[0], chance(50), $urandom, dest[i]);
    end
    step_to(c + 1);
    wait_idle();
    release_tags();
  endtask

  // Chains through a whole group
  task automatic case_group_chain(input int port_step);
    int old;
    int dest [SLOTS];
    int c;
    int p;
    wait_idle();
    old = take_tag();
    for (int i = 0; i < SLOTS; i++)
      dest[i] = take_tag();
    p = $urandom_range(PORTS - 1, 0);
    c = next_cycle();
    plan_op(c, 0, p, OP_ADD, old, 0, 1'b1, 32'h1234_5678, dest[0]);
    plan_op(c, 1, (p + port_step) % PORTS, OP_SLL, dest[0], 0, 1'b1, 32'd3, dest[1]);
    plan_op(c, 2, (p + 2 * port_step) % PORTS, OP_XOR, dest[1], dest[0], 1'b0, 0, dest[2]);
    plan_op(c, 3, (p + 3 * port_step) % PORTS, OP_SUB, dest[2], dest[1], 1'b0, 0, dest[3]);
    step_to(c + 1);
    wait_idle();
    release_tags();
  endtask

  // Consumer presented from six cycles before to six after the
  // producer's grant. A same-port chain in one group puts the producer's
  // grant seven cycles after presentation, so that consumers can be
  // presented before it.
  bit swept [2][13];

  task automatic case_grant_offset(input int offset, input bit same_tile);
    int old;
    int dest [SLOTS];
    int d;
    int c;
    int pa;
    int pb;
    int seen;
    wait_idle();
    old = take_tag();
    for (int i = 0; i < SLOTS; i++)
      dest[i] = take_tag();
    d  = take_tag();
    pa = $urandom_range(PORTS - 1, 0);
    pb = same_tile ? pa : other_port(pa);
    c  = next_cycle();
    plan_op(c, 0, pa, OP_ADD, old, 0, 1'b1, 32'(offset + 100), dest[0]);
    for (int i = 1; i < SLOTS; i++)
      plan_op(c, i, pa, i == 3 ? OP_XOR : OP_ADD, dest[i - 1], old, 1'b0, 0, dest[i]);
    if (offset + 7 >= 1) begin
      if (offset[0])
        plan_op(c + 7 + offset, $urandom_range(3, 0), pb, OP_SUB, dest[3], old, 1'b0, 0, d);
      else
        plan_op(c + 7 + offset, $urandom_range(3, 0), pb, OP_SUB, old, dest[3], 1'b0, 0, d);
    end
    step_to(c + 8 + offset);
    wait_idle();
    seen = c + 7 + offset - sb.last_grant[dest[3]];
    if (seen >= -6 && seen <= 6)
      swept[same_tile][seen + 6] = 1'b1;
    release_tags();
  endtask

  task automatic test_dispatch_cases();
    // Notice, then read
    for (int by_slot = 0; by_slot < 2; by_slot++)
      for (int w = 1; w <= 5; w++)
        for (int r = 0; r <= 4; r++)
          case_notice_then_read(by_slot, w, r);

    // Producer and consumer in one group
    for (int same = 0; same < 2; same++)
      for (int i = 0; i < SLOTS - 1; i++)
        for (int j = i + 1; j < SLOTS; j++)
          case_group_pair(i, j, same);
    case_group_chain(0);
    case_group_chain(1);
    case_group_chain(3);

    // Grant offsets
    for (int same = 0; same < 2; same++)
      for (int k = 0; k < 13; k++)
        swept[same][k] = 1'b0;
    for (int same = 0; same < 2; same++)
      for (int offset = -6; offset <= 7; offset++)
        case_grant_offset(offset, same);
    for (int same = 0; same < 2; same++)
      for (int k = 0; k < 13; k++)
        if (!swept[same][k])
          fail($sformatf("offset sweep: no consumer presented %0d cycles from the producer's grant (%s tile)",
                         k - 6, same ? "same" : "other"));
  endtask

  // ================================================================
  // load_cases: cancels, replays and fan-out
  // ================================================================

  // An op granted on a load wakeup that is then cancelled
  task automatic case_cancel_after_grant(input int pipe, input bit other_pipe, input int replay_delay);
    int old;
    int s;
    int w;
    int pa;
    wait_idle();
    old = take_tag();
    s   = next_cycle();
    pa  = $urandom_range(PORTS - 1, 0);
    plan_notice_lane(s, 0, 40, random_word());
    plan_op(s + 1, 0, pa, OP_ADD, 40, old, 1'b0, 0, 41);
    w = s + 6;
    plan_wake(w, pipe, 40, 1'b1);
    plan_wake(w + 4 + replay_delay, other_pipe ? 1 - pipe : pipe, 40, 1'b0);
    for (int k = 0; k <= 6; k++)
      plan_op(w + k, k % 4, (pa + k) % PORTS, k[0] ? OP_SUB : OP_SRA, 41, old, k == 5, 32'(k), take_tag());
    step_to(w + 5);
    if (!read_seen(pa, w + 4, old))
      fail($sformatf("cancel after grant: op 40 -> 41 on port %0d not granted in cycle %0d (W+3)", pa, w + 3));
    wait_idle();
    release_tags();
  endtask

  // Several consumers of one load, both pipes busy
  task automatic case_load_fanout(input int consumers, input int spread, input int cancels);
    int load;
    int old;
    int s;
    int w;
    int base;
    int first;
    wait_idle();
    rand_loads = 1'b1;
    new_loads  = 1'b1;
    pct_wake   = 100;
    pct_lane   = 100;
    pct_cancel = 25;
    load = take_tag();
    old  = take_tag();
    step(6);
    s    = next_cycle();
    base = $urandom_range(PORTS - 1, 0);
    plan_notice_lane(s, 0, load, random_word());
    first = -1;
    for (int k = 0; k < consumers; k++) begin
      int p;
      int d;
      p = spread == 0 ? base : spread == 1 ? (base + k) % PORTS : (base + k / 2) % PORTS;
      d = take_tag();
      if (first < 0)
        first = d;
      plan_op(s + 1 + k / 4, k % 4, p, random_alu(), load, k[0] ? load : old, 1'b0, 0, d);
    end
    if (consumers > 2)
      plan_op(s + 3, 0, (base + 3) % PORTS, OP_ADD, first, load, 1'b0, 0, take_tag());
    w = s + 4;
    for (int k = 0; k <= cancels; k++)
      plan_wake(w + 4 * k + (k > 0 ? k - 1 : 0), k[0], load, k < cancels);
    step_to(w + 4 * cancels + 20);
    new_loads = 1'b0;
    wait_idle();
    rand_loads = 1'b0;
    new_loads  = 1'b1;
    release_tags();
  endtask

  // Cancel met by ops granted in the cancel cycle and after it
  task automatic case_cancel_in_grant(input int z_place, input int replay_delay);
    int load;
    int old [2];
    int x;
    int y;
    int z;
    int s;
    int px;
    int py;
    int pz;
    wait_idle();
    load   = take_tag();
    old[0] = take_tag();
    old[1] = take_tag();
    x = take_tag();
    y = take_tag();
    z = take_tag();
    px = $urandom_range(PORTS - 1, 0);
    py = other_port(px);
    pz = z_place == 0 ? px : z_place == 1 ? py : (py + 1) % PORTS == px ? (py + 2) % PORTS : (py + 1) % PORTS;
    s  = next_cycle(4);
    plan_notice_lane(s - 2, 0, load, random_word());
    plan_op(s, 0, px, OP_ADD, load, old[0], 1'b0, 0, x);
    plan_op(s + 1, 0, py, OP_XOR, load, old[1], 1'b0, 0, y);
    plan_wake(s, 0, load, 1'b1);
    plan_wake(s + 4 + replay_delay, 1, load, 1'b0);
    plan_op(s + 6, 0, pz, OP_SUB, x, 0, 1'b1, 32'h7, z);
    step_to(s + 7);
    if (!read_seen(px, s + 5, old[0]))
      fail($sformatf("cancel in the grant cycle: first reader on port %0d not granted in cycle %0d", px, s + 4));
    if (!read_seen(py, s + 6, old[1]))
      fail($sformatf("cancel in the grant cycle: second reader on port %0d not granted in cycle %0d", py, s + 5));
    wait_idle();
    release_tags();
  endtask

  // Two loads on one pipe, the consumer of the second presented
  // in the cycle of its wakeup
  task automatic case_two_loads(input int pipe, input bit cancel_a, input int b_after);
    int a;
    int b;
    int old;
    int s;
    int ca;
    int cb;
    wait_idle();
    a   = take_tag();
    b   = take_tag();
    old = take_tag();
    ca  = take_tag();
    cb  = take_tag();
    s   = next_cycle(4);
    plan_notice_lane(s - 2, 0, a, random_word());
    plan_notice_lane(s - 2, 1, b, random_word());
    plan_op(s + 1, 0, $urandom_range(PORTS - 1, 0), OP_OR, a, old, 1'b0, 0, ca);
    plan_op(s + b_after, 0, $urandom_range(PORTS - 1, 0), OP_ADD, b, old, 1'b0, 0, cb);
    plan_wake(s, pipe, a, cancel_a);
    if (cancel_a)
      plan_wake(s + 6, 1 - pipe, a, 1'b0);
    plan_wake(s + b_after, pipe, b, !cancel_a);
    if (!cancel_a)
      plan_wake(s + b_after + 4, pipe, b, 1'b0);
    step_to(s + b_after + 6);
    wait_idle();
    release_tags();
  endtask

  // Every tile full, the e-th op of each tile reading load e. One load
  // wakes per cycle, so every tile grants one op per cycle on a
  // wakeup that is not yet resolved. Wakeups start on a multiple of
  // eight cycles and rotate with the round, so that each entry meets
  // every mask bit of both pipes over sixteen rounds.
  task automatic case_full_tiles(input int round);
    int load [ENTRIES];
    int old;
    int s;
    int w;
    int pipe;
    wait_idle();
    for (int e = 0; e < ENTRIES; e++)
      load[e] = take_tag();
    old  = take_tag();
    pipe = (round / 8) % 2;
    s    = next_cycle();
    for (int e = 0; e < ENTRIES; e++)
      plan_notice_lane(s + e / 2, e % 2, load[e], random_word());
    for (int j = 0; j < ENTRIES * PORTS / SLOTS; j++)
      for (int i = 0; i < SLOTS; i++) begin
        int p;
        int e;
        p = (SLOTS * j + i) % PORTS;
        e = (SLOTS * j + i) / PORTS;
        plan_op(s + ENTRIES / 2 + j, i, p, random_alu(), load[e], old, e[0], 32'(e), take_tag());
      end
    w = s + ENTRIES / 2 + ENTRIES * PORTS / SLOTS + 2;
    w = w + (8 - w % 8) % 8;
    for (int e = 0; e < ENTRIES; e++) begin
      bit cancel_it;
      int at;
      at = w + (e + round) % ENTRIES;
      cancel_it = (e + round) % 5 == 0;
      plan_wake(at, pipe, load[e], cancel_it);
      if (cancel_it)
        plan_wake(at + 4 + e % 3, 1 - pipe, load[e], 1'b0);
    end
    step_to(w + ENTRIES + 12);
    wait_idle();
    release_tags();
  endtask

  // Every tile full of ops woken early by load A and held back by load
  // B. Meanwhile the same pipe presents ten cancelled wakeups of other
  // loads, so that the mask bit of A is reused and cancelled while the
  // ops wait. None of them depends on those loads.
  task automatic case_mask_reuse(input int round);
    int a;
    int b;
    int other [10];
    int s;
    int w;
    int pipe;
    wait_idle();
    a = take_tag();
    b = take_tag();
    for (int k = 0; k < 10; k++)
      other[k] = take_tag();
    pipe = round % 2;
    s    = next_cycle();
    plan_notice_lane(s, 0, a, random_word());
    plan_notice_lane(s, 1, b, random_word());
    for (int k = 0; k < 10; k++)
      plan_notice_lane(s + 1 + k / 2, k % 2, other[k], random_word());
    for (int j = 0; j < ENTRIES * PORTS / SLOTS; j++)
      for (int i = 0; i < SLOTS; i++)
        plan_op(s + 1 + j, i, (SLOTS * j + i) % PORTS, random_alu(), j[0] ? a : b, j[0] ? b : a,
                1'b0, 0, take_tag());
    w = s + 2 + ENTRIES * PORTS / SLOTS;
    w = w + (8 - w % 8) % 8 + round / 2;
    plan_wake(w, pipe, a, 1'b0);
    for (int k = 0; k < 10; k++) begin
      plan_wake(w + 1 + k, pipe, other[k], 1'b1);
      plan_wake(w + 5 + k, 1 - pipe, other[k], 1'b0);
    end
    plan_wake(w + 14, pipe, b, 1'b0);
    step_to(w + 20);
    wait_idle();
    release_tags();
  endtask

  task automatic test_load_cases();
    // Cancel after a grant
    for (int pipe = 0; pipe < 2; pipe++)
      for (int other = 0; other < 2; other++)
        for (int delay = 0; delay <= 2; delay += 2)
          case_cancel_after_grant(pipe, other, delay);

    // Fan-out of one load
    case_load_fanout(2, 0, 0);
    case_load_fanout(2, 1, 1);
    case_load_fanout(3, 0, 1);
    case_load_fanout(4, 2, 2);
    case_load_fanout(6, 1, 1);
    case_load_fanout(8, 2, 0);
    case_load_fanout(5, 0, 2);
    for (int round = 0; round < 16; round++)
      case_full_tiles(round);
    for (int round = 0; round < 16; round++)
      case_mask_reuse(round);

    // Cancel in the grant cycle
    for (int place = 0; place < 3; place++)
      for (int delay = 0; delay <= 3; delay += 3)
        case_cancel_in_grant(place, delay);

    // Two loads on one pipe
    for (int pipe = 0; pipe < 2; pipe++) begin
      case_two_loads(pipe, 1'b1, 4);
      case_two_loads(pipe, 1'b0, 4);
      case_two_loads(pipe, 1'b1, 8);
      case_two_loads(pipe, 1'b0, 8);
    end
  endtask

  // ================================================================
  // entries: every entry position of every tile
  // ================================================================
  // Older ops that wait on a held load take the lowest entries of each
  // tile, so that the ops under test are allocated to the entry above them.

  int held [PORTS];
  int group_cycle;
  int group_slot;

  function automatic void group_start(input int c);
    group_cycle = c;
    group_slot  = 0;
  endfunction

  function automatic void group_advance();
    group_slot++;
    if (group_slot == SLOTS) begin
      group_slot = 0;
      group_cycle++;
    end
  endfunction

  // First cycle after the planned groups
  function automatic int group_end();
    return group_slot == 0 ? group_cycle : group_cycle + 1;
  endfunction

  function automatic void plan_next(input int port, input logic [4:0] opcode, input int src1, input int src2,
                                    input int dest);
    plan_op(group_cycle, group_slot, port, opcode, src1, src2, 1'b0, 0, dest);
    group_advance();
  endfunction

  // Immediate op whose unused second field names a chosen tag
  function automatic void plan_next_imm(input int port, input logic [4:0] opcode, input int src1, input int field,
                                        input logic [31:0] imm, input int dest);
    plan_op(group_cycle, group_slot, port, opcode, src1, 0, 1'b1, imm, dest);
    plan_slot[group_cycle & (PLAN - 1)][group_slot].src2 = field;
    group_advance();
  endfunction

  task automatic hold_entries(input int load);
    int old;
    int left [PORTS];
    int total;
    int c;
    old   = take_tag();
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      left[p] = held[p];
      total  += held[p];
    end
    c = next_cycle();
    plan_notice_lane(c, 0, load, random_word());
    group_start(c + 1);
    while (total > 0) begin
      for (int p = 0; p < PORTS; p++) begin
        if (left[p] > 0) begin
          plan_next(p, random_alu(), load, old, take_tag());
          left[p]--;
          total--;
        end
      end
    end
    step_to(group_end() + 1);
  endtask

  task automatic release_entries(input int load);
    int w;
    w = next_cycle();
    plan_wake(w, 0, load, 1'b0);
    step_to(w + 1);
    wait_idle();
    release_tags();
  endtask

  // Only the held ops and their load are left, with every other credit back
  function automatic bit settled();
    int ops;
    ops = 0;
    for (int p = 0; p < PORTS; p++) begin
      ops += held[p];
      if (credit[p] != ENTRIES - held[p])
        return 1'b0;
    end
    return sb.ops_pending == ops && sb.loads_pending == 1;
  endfunction

  task automatic wait_settled(input string what);
    int waited;
    waited = 0;
    while (!settled()) begin
      step();
      waited++;
      if (waited > 300) begin
        fail($sformatf("%s: ops, loads or credits still out %0d cycles after the last wakeup", what, waited));
        for (int p = 0; p < PORTS; p++)
          if (credit[p] != ENTRIES - held[p])
            $display("  port %0d: rename holds %0d credits, expected %0d with %0d entries held",
                     p, credit[p], ENTRIES - held[p], held[p]);
        list_outstanding();
        finish_run();
      end
    end
  endtask

  // Op X of port p holds a load source in FILE and is selected in the
  // cycle in which that load resolves, when a second load wakes its other
  // source. Consumer Y on port p+1 is woken by the grant of X. The wakeup
  // eight cycles after the first, on the same pipe, is cancelled: it reuses
  // the mask bit of the first load and must not touch Y. The wakeup of
  // cycle W is aligned to W mod 8 = phase.
  task automatic case_resolve_in_select(input logic [7:0] test_ports, input int pipe, input int phase, input bit swap);
    int l;
    int lb;
    int m;
    int old;
    int x [PORTS];
    int y [PORTS];
    int c;
    int w;
    l   = take_tag();
    lb  = take_tag();
    m   = take_tag();
    old = take_tag();
    c   = next_cycle();
    plan_notice_lane(c, 0, l, random_word());
    plan_notice_lane(c, 1, lb, random_word());
    plan_notice_lane(c + 1, 0, m, random_word());
    group_start(c + 1);
    for (int p = 0; p < PORTS; p++) begin
      if (test_ports[p]) begin
        x[p] = take_tag();
        plan_next(p, random_alu(), swap ? lb : l, swap ? l : lb, x[p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (test_ports[p]) begin
        y[p] = take_tag();
        plan_next((p + 1) % PORTS, p[0] ? OP_SUB : OP_XOR, x[p], old, y[p]);
      end
    end
    c = group_end();
    w = c + (phase - c % 8 + 8) % 8;
    plan_wake(w, pipe, l, 1'b0);
    plan_wake(w + 4, 1 - pipe, lb, 1'b0);
    plan_wake(w + 8, pipe, m, 1'b1);
    plan_wake(w + 12, 1 - pipe, m, 1'b0);
    step_to(w + 13);
    wait_settled($sformatf("select in the resolve cycle of the load of cycle %0d on pipe %0d", w, pipe));
    for (int p = 0; p < PORTS; p++) begin
      if (!test_ports[p])
        continue;
      if (sb.last_grant[x[p]] != w + 7)
        fail($sformatf("port %0d: op tag %0d, ready from cycle %0d on loads of cycles %0d and %0d, granted in %0d",
                       p, x[p], w + 7, w, w + 4, sb.last_grant[x[p]]));
      if (sb.last_grant[y[p]] != w + 9)
        fail($sformatf("port %0d: op tag %0d, ready from cycle %0d on tag %0d of port %0d, granted in %0d",
                       (p + 1) % PORTS, y[p], w + 9, x[p], p, sb.last_grant[y[p]]));
    end
    release_tags();
  endtask

  // Immediate ops whose unused second field names the load that wakes
  // their first source
  task automatic case_imm_field_load(input logic [7:0] test_ports, input int pipe);
    int la;
    int x [PORTS];
    int c;
    int w;
    la = take_tag();
    c  = next_cycle();
    plan_notice_lane(c, pipe, la, random_word());
    group_start(c + 1);
    for (int p = 0; p < PORTS; p++) begin
      if (test_ports[p]) begin
        x[p] = take_tag();
        plan_next_imm(p, p[0] ? OP_SUB : OP_XOR, la, la, $urandom, x[p]);
      end
    end
    w = group_end();
    plan_wake(w, pipe, la, 1'b0);
    step_to(w + 4);
    wait_settled($sformatf("immediate ops on the load of cycle %0d", w));
    for (int p = 0; p < PORTS; p++)
      if (test_ports[p] && sb.last_grant[x[p]] != w + 3)
        fail($sformatf("port %0d: immediate op tag %0d, ready from cycle %0d on load tag %0d, granted in %0d",
                       p, x[p], w + 3, la, sb.last_grant[x[p]]));
    release_tags();
  endtask

  // Immediate ops on port p whose first source and unused second field
  // both name the result of an op on port p+distance, which arrives on
  // remote lane distance-1
  task automatic case_imm_field_remote(input logic [7:0] test_ports, input int distance);
    int old [2];
    int z [PORTS];
    int x [PORTS];
    old[0] = take_tag();
    old[1] = take_tag();
    group_start(next_cycle());
    for (int p = 0; p < PORTS; p++) begin
      if (test_ports[p]) begin
        z[p] = take_tag();
        plan_next((p + distance) % PORTS, random_alu(), old[0], old[1], z[p]);
      end
    end
    group_start(group_end());
    for (int p = 0; p < PORTS; p++) begin
      if (test_ports[p]) begin
        x[p] = take_tag();
        plan_next_imm(p, p[0] ? OP_XOR : OP_SUB, z[p], z[p], $urandom, x[p]);
      end
    end
    step_to(group_end() + 1);
    wait_settled($sformatf("immediate ops on results from %0d ports on", distance));
    for (int p = 0; p < PORTS; p++)
      if (test_ports[p] && sb.last_grant[x[p]] != sb.last_grant[z[p]] + 2)
        fail($sformatf("port %0d: immediate op tag %0d granted in %0d, expected %0d (tag %0d of port %0d granted in %0d)",
                       p, x[p], sb.last_grant[x[p]], sb.last_grant[z[p]] + 2, z[p], (p + distance) % PORTS,
                       sb.last_grant[z[p]]));
    release_tags();
  endtask

  // Immediate op X woken by a load in the cycle in which op Z of the same
  // tile, named by the unused second field of X, holds the grant register.
  // X is allocated before Z, or after it when z_first is set.
  task automatic case_imm_field_own(input logic [7:0] test_ports, input bit z_first);
    int la;
    int lz;
    int old [2];
    int z [PORTS];
    int x [PORTS];
    int c;
    int w;
    la     = take_tag();
    lz     = take_tag();
    old[0] = take_tag();
    old[1] = take_tag();
    for (int p = 0; p < PORTS; p++) begin
      z[p] = take_tag();
      x[p] = take_tag();
    end
    c = next_cycle();
    plan_notice_lane(c, 0, la, random_word());
    plan_notice_lane(c, 1, lz, random_word());
    group_start(c + 1);
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!test_ports[p])
          continue;
        if (k == int'(z_first))
          plan_next_imm(p, p[0] ? OP_SUB : OP_XOR, la, z[p], $urandom, x[p]);
        else
          plan_next(p, random_alu(), lz, old[p % 2], z[p]);
      end
    end
    w = group_end() + 1;
    plan_wake(w - 1, 1, lz, 1'b0);
    plan_wake(w, 0, la, 1'b0);
    step_to(w + 4);
    wait_settled($sformatf("immediate ops on the load of cycle %0d beside an own grant", w));
    for (int p = 0; p < PORTS; p++) begin
      if (!test_ports[p])
        continue;
      if (sb.last_grant[z[p]] != w + 2)
        fail($sformatf("port %0d: op tag %0d, ready from cycle %0d on load tag %0d, granted in %0d",
                       p, z[p], w + 2, lz, sb.last_grant[z[p]]));
      if (sb.last_grant[x[p]] != w + 3)
        fail($sformatf("port %0d: immediate op tag %0d, ready from cycle %0d on load tag %0d, granted in %0d",
                       p, x[p], w + 3, la, sb.last_grant[x[p]]));
    end
    release_tags();
  endtask

  localparam int WAKE_REMOTE = 0;
  localparam int WAKE_OWN    = 1;
  localparam int WAKE_LOAD   = 2;

  // Consumer C of port p has one source woken by a broadcast with a clear
  // mask: a grant of port p+distance (remote lane distance-1), a grant of
  // its own tile, or a load whose own bit is the only one. Every other
  // wakeup of the eight cycles around it, on both pipes, is cancelled, so
  // that each mask bit is cancelled once while C still holds its entry.
  // None of these cancels may touch C.
  task automatic case_clean_wake(input logic [7:0] test_ports, input int kind, input int distance, input bit swap);
    int dummy [2][8];
    int old [2];
    int prod [PORTS];
    int cons [PORTS];
    int c;
    int latest;
    int w;
    for (int q = 0; q < 2; q++)
      for (int j = 0; j < 8; j++)
        dummy[q][j] = take_tag();
    old[0] = take_tag();
    old[1] = take_tag();
    c = next_cycle();
    for (int j = 0; j < 8; j++) begin
      plan_notice_lane(c + j, 0, dummy[0][j], random_word());
      plan_notice_lane(c + j, 1, dummy[1][j], random_word());
    end

    // Latest wakeup of a consumer, and the first wakeup of the window
    latest = c;
    group_start(c + 1);
    if (kind == WAKE_LOAD) begin
      for (int p = 0; p < PORTS; p++) begin
        if (test_ports[p]) begin
          cons[p] = take_tag();
          plan_next(p, random_alu(), swap ? old[0] : dummy[distance][0], swap ? dummy[distance][0] : old[0], cons[p]);
        end
      end
      w = group_end() > c + 1 ? group_end() : c + 1;
    end else begin
      for (int half = 0; half < 2; half++) begin
        int first;
        first = group_end();
        for (int p = 4 * half; p < 4 * half + 4; p++) begin
          if (test_ports[p]) begin
            prod[p] = take_tag();
            plan_next(kind == WAKE_OWN ? p : (p + distance) % PORTS, random_alu(), old[0], old[1], prod[p]);
          end
        end
        if (group_end() == first)
          continue;
        latest = first + (kind == WAKE_OWN ? 4 : 5);
        group_start(group_end());
        for (int p = 4 * half; p < 4 * half + 4; p++) begin
          if (test_ports[p]) begin
            cons[p] = take_tag();
            plan_next(p, random_alu(), swap ? old[1] : prod[p], swap ? prod[p] : old[1], cons[p]);
          end
        end
        group_start(group_end());
      end
      w = latest - 2;
    end

    for (int q = 0; q < 2; q++) begin
      for (int j = 0; j < 8; j++) begin
        if (kind == WAKE_LOAD && q == distance && j == 0) begin
          plan_wake(w, q, dummy[q][j], 1'b0);
        end else begin
          plan_wake(w + j, q, dummy[q][j], 1'b1);
          plan_wake(w + 8 + j, q, dummy[q][j], 1'b0);
        end
      end
    end
    step_to(w + 16);
    wait_settled($sformatf("clean wakeup of kind %0d, distance %0d, before the cancels of cycles %0d to %0d",
                           kind, distance, w, w + 7));
    for (int p = 0; p < PORTS; p++) begin
      int expected;
      if (!test_ports[p])
        continue;
      expected = kind == WAKE_LOAD ? w + 3 :
                 kind == WAKE_OWN  ? sb.last_grant[prod[p]] + 1 : sb.last_grant[prod[p]] + 2;
      if (sb.last_grant[cons[p]] != expected)
        fail($sformatf("port %0d: op tag %0d granted in %0d, expected %0d on its wakeup of kind %0d",
                       p, cons[p], sb.last_grant[cons[p]], expected, kind));
    end
    release_tags();
  endtask

  function automatic logic [7:0] rotate(input logic [7:0] ports, input int distance);
    logic [15:0] both;
    both = {ports, ports} << distance;
    return both[15:8];
  endfunction

  // Up to the last entry but one, every tile holds the ops under test and
  // the entries they need beside them. The last entry is run in halves:
  // one half of the tiles holds the ops under test at that entry, the
  // other half one entry less, for the ops on which they depend.
  task automatic test_entries();
    logic [7:0] halves [6];
    halves = '{8'h55, 8'haa, 8'h33, 8'hcc, 8'h0f, 8'hf0};
    wait_idle();
    for (int e = 0; e < ENTRIES; e++) begin
      bit room;
      int passes;
      room   = e < ENTRIES - 1;
      passes = room ? 1 : 6;
      for (int pass = 0; pass < passes; pass++) begin
        logic [7:0] test_ports;
        int f;
        test_ports = room ? 8'hff : halves[pass];
        for (int p = 0; p < PORTS; p++)
          held[p] = test_ports[p] ? e : e - 1;
        f = take_tag();
        hold_entries(f);

        // Load source resolved in the select cycle
        if (room || (rotate(test_ports, 1) & test_ports) == 8'h00)
          for (int swap = 0; swap < 2; swap++)
            for (int pipe = 0; pipe < 2; pipe++)
              for (int phase = 0; phase < 8; phase++)
                case_resolve_in_select(test_ports, pipe, phase, swap);

        // Unused second field of immediate ops, on every lane
        for (int pipe = 0; pipe < 2; pipe++)
          case_imm_field_load(test_ports, pipe);
        for (int distance = 1; distance < PORTS; distance++)
          for (int k = 0; k < 6; k++)
            if ((halves[k] & ~test_ports) == 8'h00 && (rotate(halves[k], distance) & halves[k]) == 8'h00)
              case_imm_field_remote(halves[k], distance);
        if (room)
          case_imm_field_own(test_ports, 1'b0);
        else
          case_imm_field_own(~test_ports, 1'b1);

        // Clean wakeups on every lane, then every mask bit cancelled
        for (int swap = 0; swap < 2; swap++) begin
          for (int distance = 1; distance < PORTS; distance++)
            for (int k = 0; k < 6; k++)
              if ((halves[k] & ~test_ports) == 8'h00 && (rotate(halves[k], distance) & halves[k]) == 8'h00)
                case_clean_wake(halves[k], WAKE_REMOTE, distance, swap);
          case_clean_wake(room ? test_ports : ~test_ports, WAKE_OWN, 0, swap);
          for (int pipe = 0; pipe < 2; pipe++)
            case_clean_wake(test_ports, WAKE_LOAD, pipe, swap);
        end

        for (int p = 0; p < PORTS; p++)
          held[p] = 0;
        release_entries(f);
      end
    end
  endtask

  // ================================================================
  // loads: random loads with cancels and replays
  // ================================================================

  task automatic test_loads();
    traffic_defaults();
    rand_ops        = 1'b1;
    rand_loads      = 1'b1;
    pct_op          = 70;
    pct_dep         = 40;
    pct_load_src    = 45;
    pct_lane        = 80;
    pct_slot_notice = 8;
    pct_wake        = 90;
    pct_cancel      = 35;
    pct_spurious    = 15;
    backlog_max     = 6;
    replay_max      = 6;
    for (int k = 0; k < 30; k++) begin
      step(100);
      if (k % 5 == 0)
        check_counts_now($urandom_range(PORTS - 1, 0));
    end

    // Slow loads and long replays keep the tiles nearly full
    pct_op       = 100;
    pct_load_src = 60;
    pct_wake     = 50;
    replay_max   = 12;
    for (int k = 0; k < 15; k++) begin
      step(100);
      if (k % 5 == 0)
        check_counts_now($urandom_range(PORTS - 1, 0));
    end
  endtask

  // ================================================================
  // axi: register map, responses and order
  // ================================================================

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          aborted;
    int          accepted;

    check_issue_en(8'hff);

    // Counts under traffic
    traffic_on(60, 1'b1);
    for (int k = 0; k < 16; k++) begin
      step($urandom_range(20, 0));
      check_counts_now(k % PORTS);
    end

    // ISSUE_EN bytes and strobes
    axi_write(ADDR_ISSUE_EN, 32'hffff_ff5a, 4'hf, 2'b00);
    check_issue_en(8'h5a);
    axi_write(ADDR_ISSUE_EN, 32'h0000_00a5, 4'he, 2'b00);
    check_issue_en(8'h5a);
    axi_write(ADDR_ISSUE_EN, 32'h0000_00c3, 4'h0, 2'b00);
    check_issue_en(8'h5a);
    axi_write(ADDR_ISSUE_EN, 32'h1234_56e7, 4'h1, 2'b00);
    check_issue_en(8'he7);
    set_issue_en(8'hff);

    // Writes elsewhere respond SLVERR and change nothing
    for (int a = 4; a < 256; a += 4)
      axi_write(8'(a), 32'h0, 4'hf, 2'b10);
    check_issue_en(8'hff);
    for (int p = 0; p < PORTS; p++)
      check_counts_now(p);

    // Reads of unlisted offsets respond SLVERR with zero data
    for (int a = 4; a < 256; a += 4) begin
      if (a >= 8'h10 && a < 8'h50)
        continue;
      axi_read(8'(a), data, accepted, 2'b10);
      if (data !== 32'h0)
        fail($sformatf("SLVERR read of 0x%02h returned 0x%08h", a, data));
    end

    // Write and read presented together: the write goes first
    for (int k = 0; k < 4; k++) begin
      logic [7:0] value;
      value = k[0] ? 8'hff : 8'(8'h3c + 8'(k));
      u_axi.write_and_read(ADDR_ISSUE_EN, {24'h0, value}, ADDR_ISSUE_EN, write_resp, data, read_resp, aborted);
      if (aborted || write_resp != 2'b00 || read_resp != 2'b00)
        fail($sformatf("write and read together: aborted %0d BRESP %0d RRESP %0d", aborted, write_resp, read_resp));
      if (data !== {24'h0, value})
        fail($sformatf("read presented with a write of ISSUE_EN returned 0x%08h, expected 0x%08h", data, value));
    end
    u_axi.write_and_read(8'h08, 32'h0, ADDR_ISSUE_EN, write_resp, data, read_resp, aborted);
    if (write_resp != 2'b10 || data !== {24'h0, issue_en_model})
      fail($sformatf("SLVERR write with a read of ISSUE_EN: BRESP %0d data 0x%08h", write_resp, data));
    u_axi.write_and_read(ADDR_ISSUE_EN, 32'h0000_0077, 8'h0c, write_resp, data, read_resp, aborted);
    if (read_resp != 2'b10 || data !== 32'h0)
      fail($sformatf("read of 0x0c with a write: RRESP %0d data 0x%08h", read_resp, data));

    // Address and data on separate cycles
    for (int stagger = -3; stagger <= 3; stagger++) begin
      logic [7:0] value;
      value = 8'(8'h81 + 8'(stagger * 5));
      axi_write(ADDR_ISSUE_EN, {24'h0, value}, 4'hf, 2'b00, stagger);
      check_issue_en(value);
    end

    // Slow response ready
    u_axi.ready_delay_max = 6;
    for (int k = 0; k < 6; k++) begin
      set_issue_en(8'(8'hf0 | 8'(k)));
      check_issue_en(8'(8'hf0 | 8'(k)));
      check_counts_now(k);
    end
    u_axi.ready_delay_max = 2;
    set_issue_en(8'hff);

    // Counts of a port held off stay still
    set_issue_en(8'hfd);
    step(20);
    begin
      logic [63:0] first_count;
      logic [63:0] second_count;
      int a1;
      int a2;
      read_count(1, first_count, a1);
      step(40);
      read_count(1, second_count, a2);
      if (first_count != second_count)
        fail($sformatf("COUNT of disabled port 1 moved from %0d to %0d", first_count, second_count));
    end
    set_issue_en(8'hff);

    // COUNT_HI returns the high word captured with COUNT_LO
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] high_word;
      axi_read(8'(8'h14 + 8 * p), high_word, accepted, 2'b00);
      if (high_word !== 32'h0)
        fail($sformatf("COUNT_HI of port %0d read 0x%08h, expected 0", p, high_word));
    end
  endtask

  // ================================================================
  // axi_outputs: AXI outputs change only at aclk edges
  // ================================================================

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } axi_out_t;

  // Channels, in the order of the arrays below
  localparam int AXI_AW = 0;
  localparam int AXI_W  = 1;
  localparam int AXI_B  = 2;
  localparam int AXI_AR = 3;
  localparam int AXI_R  = 4;

  // Input phases as fractions of the aclk cycle
  localparam real PHASE_EARLY = 0.05;
  localparam real PHASE_DELAY = 0.4;     // s_axi_* external delay, 940.8 ps
  localparam real PHASE_MID   = 0.65;
  localparam real PHASE_READY = 0.85;
  localparam real PHASE_LATE  = 0.93;
  localparam int  HOLD_WAIT   = 40;

  bit          outputs_watched;
  bit          inside_cycle;
  bit          output_moved;
  real         output_moved_ns;
  real         last_aclk_ns;
  axi_out_t    first_sample;
  int          cycles_compared;
  bit          took          [5];
  logic [1:0]  took_resp     [5];
  logic [31:0] took_data;
  int          accepted_edge [5];
  int          responses     [5];
  int          input_moves   [5];
  int          bus_moves;
  int          late_moves;
  logic [4:0]  handshake_inputs;
  logic [51:0] bus_inputs;

  initial begin
    outputs_watched = 1'b0;
    inside_cycle    = 1'b0;
    output_moved    = 1'b0;
    last_aclk_ns    = 0.0;
  end

  function automatic string channel_name(input int channel);
    case (channel)
      AXI_AW:  return "AW";
      AXI_W:   return "W";
      AXI_B:   return "B";
      AXI_AR:  return "AR";
      default: return "R";
    endcase
  endfunction

  function automatic string input_name(input int channel);
    case (channel)
      AXI_AW:  return "awvalid";
      AXI_W:   return "wvalid";
      AXI_B:   return "bready";
      AXI_AR:  return "arvalid";
      default: return "rready";
    endcase
  endfunction

  function automatic axi_out_t axi_out_now();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
            s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  function automatic string axi_out_diff(input axi_out_t first, input axi_out_t last);
    string text;
    text = "";
    if (last.awready !== first.awready) text = {text, $sformatf(" awready %b->%b", first.awready, last.awready)};
    if (last.wready  !== first.wready)  text = {text, $sformatf(" wready %b->%b", first.wready, last.wready)};
    if (last.bvalid  !== first.bvalid)  text = {text, $sformatf(" bvalid %b->%b", first.bvalid, last.bvalid)};
    if (last.bresp   !== first.bresp)   text = {text, $sformatf(" bresp %b->%b", first.bresp, last.bresp)};
    if (last.arready !== first.arready) text = {text, $sformatf(" arready %b->%b", first.arready, last.arready)};
    if (last.rvalid  !== first.rvalid)  text = {text, $sformatf(" rvalid %b->%b", first.rvalid, last.rvalid)};
    if (last.rresp   !== first.rresp)   text = {text, $sformatf(" rresp %b->%b", first.rresp, last.rresp)};
    if (last.rdata   !== first.rdata)   text = {text, $sformatf(" rdata %h->%h", first.rdata, last.rdata)};
    return text;
  endfunction

  // Outputs sampled 1 ps after each aclk edge and 1 ps before the next
  always @(posedge aclk) begin
    axi_out_t last_sample;
    last_aclk_ns = $realtime;
    if (outputs_watched) begin
      #(0.001);
      first_sample = axi_out_now();
      output_moved = 1'b0;
      inside_cycle = 1'b1;
      #(2.0 * period_ns - 0.002);
      inside_cycle = 1'b0;
      last_sample = axi_out_now();
      cycles_compared++;
      if (last_sample !== first_sample)
        fail($sformatf("AXI output changed between the aclk edges of cycles %0d and %0d, first at %0.1f ps:%s",
                       edge_now() - 2, edge_now(), output_moved_ns * 1000.0,
                       axi_out_diff(first_sample, last_sample)));
      else if (output_moved)
        fail($sformatf("AXI output moved at %0.1f ps after the aclk edge of cycle %0d and returned",
                       output_moved_ns * 1000.0, edge_now() - 2));

      // Handshakes at the coming edge
      took[AXI_AW]      = s_axi_awvalid && s_axi_awready;
      took[AXI_W]       = s_axi_wvalid && s_axi_wready;
      took[AXI_B]       = s_axi_bvalid && s_axi_bready;
      took[AXI_AR]      = s_axi_arvalid && s_axi_arready;
      took[AXI_R]       = s_axi_rvalid && s_axi_rready;
      took_resp[AXI_B]  = s_axi_bresp;
      took_resp[AXI_R]  = s_axi_rresp;
      took_data         = s_axi_rdata;
      responses[AXI_B] += int'(took[AXI_B]);
      responses[AXI_R] += int'(took[AXI_R]);
    end
  end

  // Any move inside the cycle, even one that returns
  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or
           s_axi_arready or s_axi_rvalid or s_axi_rresp or s_axi_rdata) begin
    if (inside_cycle && !output_moved && axi_out_now() !== first_sample) begin
      output_moved    = 1'b1;
      output_moved_ns = $realtime - last_aclk_ns;
    end
  end

  // Input moves inside the cycle
  always @(s_axi_awvalid or s_axi_wvalid or s_axi_bready or s_axi_arvalid or s_axi_rready or
           s_axi_awaddr or s_axi_wdata or s_axi_wstrb or s_axi_araddr) begin
    logic [4:0]  handshake_now;
    logic [51:0] bus_now;
    handshake_now = {s_axi_rready, s_axi_arvalid, s_axi_bready, s_axi_wvalid, s_axi_awvalid};
    bus_now       = {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr};
    if (inside_cycle && {handshake_now, bus_now} !== {handshake_inputs, bus_inputs}) begin
      for (int k = 0; k < 5; k++)
        input_moves[k] += int'(handshake_now[k] !== handshake_inputs[k]);
      bus_moves  += int'(bus_now !== bus_inputs);
      late_moves += int'($realtime - last_aclk_ns > 0.75 * 2.0 * period_ns);
    end
    handshake_inputs = handshake_now;
    bus_inputs       = bus_now;
  end

  // ------------------------------------------------------------
  // Master with inputs between edges
  // ------------------------------------------------------------

  task automatic wait_phase(input real edge_ns, input real phase);
    real delay_ns;
    delay_ns = edge_ns + phase * 2.0 * period_ns - $realtime;
    if (delay_ns > 0.0)
      #(delay_ns);
  endtask

  task automatic wait_aclk(output real edge_ns);
    @(posedge aclk);
    edge_ns = $realtime;
  endtask

  // Raises a request channel's valid at a phase after edge_ns and waits
  // for its handshake. The valid falls at the input delay after it, or
  // stays high for a request that follows at once.
  task automatic present(input int channel, input logic [31:0] payload, input logic [3:0] strobe,
                         inout real edge_ns, input real phase, input bit keep);
    int waited;
    wait_phase(edge_ns, phase);
    case (channel)
      AXI_AW: begin
        u_axi.awaddr  = payload[7:0];
        u_axi.awvalid = 1'b1;
      end
      AXI_W: begin
        u_axi.wdata  = payload;
        u_axi.wstrb  = strobe;
        u_axi.wvalid = 1'b1;
      end
      default: begin
        u_axi.araddr  = payload[7:0];
        u_axi.arvalid = 1'b1;
      end
    endcase
    waited = 0;
    do begin
      wait_aclk(edge_ns);
      waited++;
    end while (!took[channel] && waited < HOLD_WAIT);
    accepted_edge[channel] = edge_now();
    if (!took[channel])
      fail($sformatf("%s request 0x%08h not accepted in %0d aclk cycles", channel_name(channel), payload, HOLD_WAIT));
    if (keep && took[channel])
      return;
    wait_phase(edge_ns, PHASE_DELAY);
    case (channel)
      AXI_AW:  u_axi.awvalid = 1'b0;
      AXI_W:   u_axi.wvalid  = 1'b0;
      default: u_axi.arvalid = 1'b0;
    endcase
  endtask

  // Takes one response. The ready falls early in every cycle and rises
  // late, so it is high at the edge from ready_wait cycles on.
  task automatic take_response(input int channel, inout real edge_ns, input int ready_wait,
                               output logic [1:0] resp, output logic [31:0] data);
    int waited;
    waited = 0;
    resp   = 2'b11;
    data   = 'x;
    forever begin
      wait_phase(edge_ns, PHASE_EARLY);
      if (channel == AXI_B)
        u_axi.bready = 1'b0;
      else
        u_axi.rready = 1'b0;
      wait_phase(edge_ns, PHASE_READY);
      if (waited >= ready_wait) begin
        if (channel == AXI_B)
          u_axi.bready = 1'b1;
        else
          u_axi.rready = 1'b1;
      end
      wait_aclk(edge_ns);
      waited++;
      if (took[channel]) begin
        resp = took_resp[channel];
        data = took_data;
        return;
      end
      if (waited > HOLD_WAIT) begin
        fail($sformatf("no %s response in %0d aclk cycles", channel_name(channel), HOLD_WAIT));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------

  int          writes_sent;
  int          reads_sent;
  logic [7:0]  issue_en_value;
  logic [1:0]  hold_write_resp;
  logic [1:0]  hold_read_resp;
  logic [31:0] hold_read_data;
  int          hold_read_edge;

  function automatic logic [1:0] read_resp_of(input logic [7:0] addr);
    return addr == ADDR_ISSUE_EN || (addr >= 8'h10 && addr < 8'h50 && addr[1:0] == 2'b00) ? 2'b00 : 2'b10;
  endfunction

  // A write, a read, or both presented in the same cycle
  task automatic hold_transfer(input bit do_write, input logic [7:0] write_address, input logic [31:0] data,
                               input real address_phase, input real data_phase,
                               input bit do_read, input logic [7:0] read_address, input real read_phase,
                               input int ready_wait);
    real edge_ns;
    wait_aclk(edge_ns);
    writes_sent += int'(do_write);
    reads_sent  += int'(do_read);
    hold_read_edge = -1;
    fork
      if (do_write) begin
        real own_edge_ns = edge_ns;
        present(AXI_AW, 32'(write_address), 4'h0, own_edge_ns, address_phase, 1'b0);
      end
      if (do_write) begin
        real own_edge_ns = edge_ns;
        present(AXI_W, data, 4'hf, own_edge_ns, data_phase, 1'b0);
      end
      if (do_write) begin
        real own_edge_ns = edge_ns;
        logic [31:0] unused;
        take_response(AXI_B, own_edge_ns, ready_wait, hold_write_resp, unused);
      end
      if (do_read) begin
        real own_edge_ns = edge_ns;
        present(AXI_AR, 32'(read_address), 4'h0, own_edge_ns, read_phase, 1'b0);
        hold_read_edge = accepted_edge[AXI_AR];
      end
      if (do_read) begin
        real own_edge_ns = edge_ns;
        take_response(AXI_R, own_edge_ns, ready_wait, hold_read_resp, hold_read_data);
      end
    join

    if (do_write) begin
      if (hold_write_resp !== (write_address == ADDR_ISSUE_EN ? 2'b00 : 2'b10))
        fail($sformatf("write to 0x%02h: BRESP %b", write_address, hold_write_resp));
      if (write_address == ADDR_ISSUE_EN)
        issue_en_value = data[7:0];
    end
    if (do_read && hold_read_resp !== read_resp_of(read_address))
      fail($sformatf("read of 0x%02h: RRESP %b", read_address, hold_read_resp));
  endtask

  task automatic hold_write(input logic [7:0] addr, input logic [31:0] data, input real address_phase,
                            input real data_phase, input int ready_wait);
    hold_transfer(1'b1, addr, data, address_phase, data_phase, 1'b0, 8'h0, 0.0, ready_wait);
  endtask

  task automatic hold_read(input logic [7:0] addr, input real phase, input int ready_wait);
    hold_transfer(1'b0, 8'h0, 32'h0, 0.0, 0.0, 1'b1, addr, phase, ready_wait);
  endtask

  task automatic check_held_issue_en(input string what);
    if (hold_read_data !== {24'h0, issue_en_value})
      fail($sformatf("%s: ISSUE_EN read 0x%08h, expected 0x%08h", what, hold_read_data, {24'h0, issue_en_value}));
  endtask

  task automatic hold_read_count(input int port, input real phase);
    logic [31:0] low_word;
    int accepted;
    hold_read(8'(8'h10 + 8 * port), phase, 0);
    low_word = hold_read_data;
    accepted = hold_read_edge;
    hold_read(8'(8'h14 + 8 * port), PHASE_DELAY, 1);
    check_count(port, {hold_read_data, low_word}, accepted);
  endtask

  // Requests back to back: each valid stays high and the next address
  // and data follow at the input delay after the handshake.
  logic [7:0]  stream_addr [8];
  logic [31:0] stream_data [8];
  logic [1:0]  stream_resp [8];
  int          stream_edge [8];

  task automatic hold_stream(input bit is_write, input int length, input real phase);
    real edge_ns;
    wait_aclk(edge_ns);
    if (is_write)
      writes_sent += length;
    else
      reads_sent += length;
    fork
      begin
        real own_edge_ns = edge_ns;
        for (int k = 0; k < length; k++) begin
          if (is_write) begin
            fork
              begin
                real aw_edge_ns = own_edge_ns;
                present(AXI_AW, 32'(stream_addr[k]), 4'h0, aw_edge_ns, k == 0 ? phase : PHASE_DELAY, k < length - 1);
              end
              present(AXI_W, stream_data[k], 4'hf, own_edge_ns, k == 0 ? phase : PHASE_DELAY, k < length - 1);
            join
          end else begin
            present(AXI_AR, 32'(stream_addr[k]), 4'h0, own_edge_ns, k == 0 ? phase : PHASE_DELAY, k < length - 1);
          end
          stream_edge[k] = accepted_edge[is_write ? AXI_W : AXI_AR];
        end
      end
      begin
        real own_edge_ns = edge_ns;
        logic [31:0] data;
        for (int k = 0; k < length; k++) begin
          take_response(is_write ? AXI_B : AXI_R, own_edge_ns, 0, stream_resp[k], data);
          if (!is_write)
            stream_data[k] = data;
        end
      end
    join
  endtask

  // Idle cycles with the buses and response readies moving
  task automatic hold_idle(input int cycles);
    real edge_ns;
    repeat (cycles) begin
      wait_aclk(edge_ns);
      wait_phase(edge_ns, PHASE_EARLY);
      u_axi.awaddr = 8'($urandom);
      u_axi.wdata  = $urandom;
      u_axi.bready = 1'b1;
      wait_phase(edge_ns, PHASE_DELAY);
      u_axi.araddr = 8'($urandom);
      u_axi.wstrb  = 4'($urandom);
      u_axi.rready = 1'b1;
      wait_phase(edge_ns, PHASE_LATE);
      u_axi.awaddr = 8'($urandom);
      u_axi.araddr = 8'($urandom);
      u_axi.bready = 1'b0;
      u_axi.rready = 1'b0;
    end
  endtask

  task automatic test_axi_outputs();
    traffic_on(40, 1'b1);
    writes_sent      = 0;
    reads_sent       = 0;
    issue_en_value   = issue_en_model;
    cycles_compared  = 0;
    bus_moves        = 0;
    late_moves       = 0;
    for (int k = 0; k < 5; k++) begin
      took[k]        = 1'b0;
      responses[k]   = 0;
      input_moves[k] = 0;
    end
    handshake_inputs = {s_axi_rready, s_axi_arvalid, s_axi_bready, s_axi_wvalid, s_axi_awvalid};
    bus_inputs       = {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr};
    outputs_watched  = 1'b1;
    hold_idle(4);

    // ISSUE_EN written and read back, requests at several phases
    hold_write(ADDR_ISSUE_EN, 32'h0000_005a, PHASE_DELAY, PHASE_DELAY, 0);
    hold_read(ADDR_ISSUE_EN, PHASE_DELAY, 0);
    check_held_issue_en("after a write at the input delay");
    hold_write(ADDR_ISSUE_EN, 32'h1234_56a5, PHASE_EARLY, PHASE_LATE, 2);
    hold_read(ADDR_ISSUE_EN, PHASE_LATE, 0);
    check_held_issue_en("after a write with data late in the cycle");
    hold_idle(3);
    hold_write(ADDR_ISSUE_EN, 32'h0000_00c3, PHASE_DELAY, 1.0 + PHASE_MID, 1);
    hold_read(ADDR_ISSUE_EN, PHASE_MID, 3);
    check_held_issue_en("after a write with data a cycle later");
    hold_write(ADDR_ISSUE_EN, 32'h0000_00e7, 1.0 + PHASE_LATE, PHASE_EARLY, 0);
    hold_read(ADDR_ISSUE_EN, PHASE_EARLY, 1);
    check_held_issue_en("after a write with the address a cycle later");

    // Counts and unlisted offsets
    for (int p = 0; p < PORTS; p++)
      hold_read_count(p, p % 4 == 0 ? PHASE_DELAY : p % 4 == 1 ? PHASE_LATE : p % 4 == 2 ? PHASE_EARLY : PHASE_MID);
    hold_idle(2);
    hold_read(8'h08, PHASE_DELAY, 2);
    if (hold_read_data !== 32'h0)
      fail($sformatf("SLVERR read of 0x08 returned 0x%08h", hold_read_data));
    hold_write(8'h04, 32'hffff_ffff, PHASE_MID, PHASE_DELAY, 1);
    hold_read(ADDR_ISSUE_EN, PHASE_DELAY, 0);
    check_held_issue_en("after a write to 0x04");

    // Write and read in the same cycle: the write goes first
    hold_transfer(1'b1, ADDR_ISSUE_EN, 32'h0000_003c, PHASE_DELAY, PHASE_DELAY,
                  1'b1, ADDR_ISSUE_EN, PHASE_DELAY, 0);
    check_held_issue_en("read presented with a write at the input delay");
    hold_transfer(1'b1, ADDR_ISSUE_EN, 32'h0000_00b4, PHASE_MID, PHASE_LATE,
                  1'b1, ADDR_ISSUE_EN, PHASE_EARLY, 1);
    check_held_issue_en("read raised before the write in the same cycle");
    hold_idle(2);

    // Back to back
    stream_addr[0] = ADDR_ISSUE_EN;
    stream_addr[1] = 8'h18;
    stream_addr[2] = 8'h1c;
    stream_addr[3] = ADDR_ISSUE_EN;
    stream_addr[4] = 8'h40;
    stream_addr[5] = 8'h0c;
    hold_stream(1'b0, 6, PHASE_DELAY);
    check_count(1, {stream_data[2], stream_data[1]}, stream_edge[1]);
    for (int k = 0; k < 6; k++) begin
      if (stream_resp[k] !== read_resp_of(stream_addr[k]))
        fail($sformatf("back-to-back read %0d of 0x%02h: RRESP %b", k, stream_addr[k], stream_resp[k]));
      if (stream_addr[k] == ADDR_ISSUE_EN && stream_data[k] !== {24'h0, issue_en_value})
        fail($sformatf("back-to-back read %0d: ISSUE_EN 0x%08h, expected 0x%08h",
                       k, stream_data[k], {24'h0, issue_en_value}));
      if (stream_resp[k] == 2'b10 && stream_data[k] !== 32'h0)
        fail($sformatf("back-to-back SLVERR read of 0x%02h returned 0x%08h", stream_addr[k], stream_data[k]));
    end
    for (int k = 0; k < 4; k++) begin
      stream_addr[k] = ADDR_ISSUE_EN;
      stream_data[k] = {24'h0, 8'(8'h71 + 8'(k * 37))};
    end
    hold_stream(1'b1, 4, PHASE_LATE);
    for (int k = 0; k < 4; k++)
      if (stream_resp[k] !== 2'b00)
        fail($sformatf("back-to-back write %0d: BRESP %b", k, stream_resp[k]));
    issue_en_value = stream_data[3][7:0];
    hold_read(ADDR_ISSUE_EN, PHASE_LATE, 0);
    check_held_issue_en("after back-to-back writes");

    hold_write(ADDR_ISSUE_EN, 32'h0000_00ff, PHASE_DELAY, PHASE_EARLY, 0);
    hold_read(ADDR_ISSUE_EN, PHASE_MID, 0);
    check_held_issue_en("after the last write");
    hold_idle(4);
    outputs_watched = 1'b0;
    u_axi.bready = 1'b0;
    u_axi.rready = 1'b0;

    // The run must have done what it claims
    $display("axi_outputs: %0d aclk cycles compared, %0d of %0d writes and %0d of %0d reads answered",
             cycles_compared, responses[AXI_B], writes_sent, responses[AXI_R], reads_sent);
    $display("axi_outputs: input moves between edges: awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d, buses %0d, late %0d",
             input_moves[AXI_AW], input_moves[AXI_W], input_moves[AXI_B], input_moves[AXI_AR],
             input_moves[AXI_R], bus_moves, late_moves);
    if (responses[AXI_B] != writes_sent || responses[AXI_R] != reads_sent || writes_sent == 0 || reads_sent == 0)
      fail($sformatf("axi_outputs: %0d of %0d writes and %0d of %0d reads answered",
                     responses[AXI_B], writes_sent, responses[AXI_R], reads_sent));
    if (cycles_compared < 100)
      fail($sformatf("axi_outputs: only %0d aclk cycles compared", cycles_compared));
    for (int k = 0; k < 5; k++)
      if (input_moves[k] == 0)
        fail($sformatf("axi_outputs: %s never moved between edges", input_name(k)));
    if (bus_moves == 0 || late_moves == 0)
      fail($sformatf("axi_outputs: %0d bus moves and %0d late moves between edges", bus_moves, late_moves));
  endtask

  // ================================================================
  // credits: credit return and issue enables
  // ================================================================

  task automatic test_credits();
    int old [2];
    int s;
    int count;

    // Random traffic with enables toggled
    traffic_on(70, 1'b1);
    for (int k = 0; k < 12; k++) begin
      logic [7:0] value;
      value = 8'($urandom);
      set_issue_en(value);
      step($urandom_range(60, 10));
      set_issue_en(8'hff);
      step($urandom_range(20, 0));
    end
    drain();

    // A held-off port fills and returns nothing until enabled
    for (int k = 0; k < 3; k++) begin
      int p;
      int q;
      int returned;
      p = $urandom_range(PORTS - 1, 0);
      q = other_port(p);
      wait_idle();
      old[0] = take_tag();
      old[1] = take_tag();
      set_issue_en(~(8'(1 << p) | 8'(1 << q)));
      step(6);
      s = next_cycle();
      for (int j = 0; j < ENTRIES; j++) begin
        plan_op(s + j / 2, (2 * j) % 4, p, random_alu(), old[0], old[1], j[0], $urandom, take_tag());
        plan_op(s + j / 2, (2 * j + 1) % 4, q, random_alu(), old[1], old[0], 1'b0, 0, take_tag());
      end
      step_to(s + ENTRIES / 2);
      if (credit[p] != 0 || credit[q] != 0)
        fail($sformatf("ports %0d and %0d hold %0d and %0d credits after %0d ops each", p, q, credit[p], credit[q], ENTRIES));
      returned = credit_total[p] + credit_total[q];
      step(60);
      if (credit_total[p] + credit_total[q] != returned)
        fail($sformatf("ports %0d and %0d returned credits while disabled", p, q));
      if (sb.ops_pending != 2 * ENTRIES)
        fail($sformatf("%0d ops outstanding on disabled ports %0d and %0d, expected %0d",
                       sb.ops_pending, p, q, 2 * ENTRIES));
      if (k == 1) begin
        set_issue_en(~8'(1 << q));
        wait_credits(p, ENTRIES, 200);
        step(8);
        if (sb.ops_pending != ENTRIES)
          fail($sformatf("port %0d: %0d ops outstanding, expected %0d on port %0d", p, sb.ops_pending, ENTRIES, q));
      end
      set_issue_en(8'hff);
      wait_idle();
      release_tags();
    end

    // Every tile full, then all enabled at once
    wait_idle();
    old[0] = take_tag();
    old[1] = take_tag();
    set_issue_en(8'h00);
    step(6);
    s = next_cycle();
    count = 0;
    for (int j = 0; j < ENTRIES * PORTS / SLOTS; j++)
      for (int i = 0; i < SLOTS; i++) begin
        plan_op(s + j, i, (SLOTS * j + i) % PORTS, random_alu(), old[i % 2], old[1 - i % 2], 1'b0, 0, take_tag());
        count++;
      end
    step_to(s + ENTRIES * PORTS / SLOTS + 10);
    for (int p = 0; p < PORTS; p++)
      if (credit[p] != 0)
        fail($sformatf("port %0d holds %0d credits with its tile full", p, credit[p]));
    set_issue_en(8'hff);
    wait_idle();
    release_tags();

    // Enables toggled under full-rate traffic
    traffic_defaults();
    traffic_on(100, 1'b1);
    steer = 1'b1;
    for (int k = 0; k < 8; k++) begin
      set_issue_en(8'($urandom) | 8'h11);
      step($urandom_range(40, 5));
    end
    set_issue_en(8'hff);
  endtask

  // ================================================================
  // Resets
  // ================================================================

  logic [31:0] transfer_data;
  logic [1:0]  transfer_resp;
  bit          transfer_aborted;
  bit          transfer_done;
  int          transfer_accept;

  task automatic start_transfer(input bit is_write, input logic [7:0] value);
    transfer_done    = 1'b0;
    transfer_aborted = 1'b0;
    u_axi.write_accept_edge = -1;
    u_axi.read_accept_edge  = -1;
    fork
      begin
        if (is_write)
          u_axi.write(ADDR_ISSUE_EN, {24'h0, value}, 4'hf, 0, transfer_resp, transfer_aborted);
        else
          u_axi.read(ADDR_ISSUE_EN, transfer_data, transfer_resp, transfer_aborted);
        transfer_accept = is_write ? u_axi.write_accept_edge : u_axi.read_accept_edge;
        transfer_done   = 1'b1;
      end
    join_none
  endtask

  task automatic wait_transfer();
    int waited;
    waited = 0;
    while (!transfer_done && waited < 1000) begin
      step();
      waited++;
    end
    if (!transfer_done)
      fail("AXI transfer did not finish");
  endtask

  // The first aclk edge at or after the next clk edge
  function automatic int next_aclk_edge();
    return (cyc + 1) + ((cyc + 1) & 1);
  endfunction

  // Checks of a transfer that a core reset may have met
  task automatic judge_transfer(input bit is_write, input logic [7:0] old_value, input bit core, input bit axi);
    int accepted;
    accepted = transfer_accept;
    if (transfer_aborted && !axi) begin
      fail("AXI transfer lost in a core reset");
      return;
    end
    if (!transfer_aborted && transfer_resp != 2'b00)
      fail($sformatf("AXI transfer met by a reset responded %0d", transfer_resp));
    if (!is_write && !transfer_aborted) begin
      logic [7:0] expected;
      expected = core && accepted >= reset_start + 4 ? 8'hff : old_value;
      if (!core)
        expected = old_value;
      if (transfer_data !== {24'h0, expected})
        fail($sformatf("ISSUE_EN read accepted at edge %0d around a reset returned 0x%08h, expected 0x%02h",
                       accepted, transfer_data, expected));
    end
  endtask

  // Core reset asserted `offset` clk cycles after the transfer starts
  task automatic core_reset_in_transfer(input bit is_write, input int offset, input int length);
    logic [7:0] old_value;
    logic [7:0] value;
    int e0;
    set_issue_en(8'hff ^ 8'(1 << $urandom_range(PORTS - 1, 0)));
    old_value = issue_en_model;
    value  = 8'hff ^ 8'(1 << $urandom_range(PORTS - 1, 0));
    step($urandom_range(1, 0));
    e0 = next_aclk_edge();
    start_transfer(is_write, value);
    step_to(e0 + offset - 1);
    core_reset_assert();
    step(length - 1);
    core_reset_release();
    if (transfer_done || transfer_aborted) begin
      // An access in the first cycle after the reset
      check_issue_en(8'hff);
    end else begin
      wait_transfer();
    end
    wait_transfer();
    judge_transfer(is_write, old_value, 1'b1, 1'b0);
    check_issue_en(issue_en_model);
    check_counts_now($urandom_range(PORTS - 1, 0));
    set_issue_en(8'hff);
  endtask

  // AXI reset asserted at the aclk edge `offset` clk cycles after the transfer starts
  task automatic axi_reset_in_transfer(input bit is_write, input int offset, input int length);
    logic [7:0] old_value;
    logic [7:0] value;
    int e0;
    set_issue_en(8'hff ^ 8'(1 << $urandom_range(PORTS - 1, 0)));
    old_value = issue_en_model;
    value  = 8'hff ^ 8'(1 << $urandom_range(PORTS - 1, 0));
    e0 = next_aclk_edge();
    start_transfer(is_write, value);
    step_to(e0 + offset - 1);
    u_axi.assert_reset();
    repeat (length - 1)
      u_axi.after_edge();
    u_axi.release_reset();
    // An access in the first cycle after the reset
    check_issue_en(issue_en_model);
    wait_transfer();
    judge_transfer(is_write, old_value, 1'b0, 1'b1);
    check_issue_en(issue_en_model);
    check_counts_now($urandom_range(PORTS - 1, 0));
    set_issue_en(8'hff);
  endtask

  // Both resets; axi_lead is the AXI assertion's lead in clk cycles
  task automatic both_resets_in_transfer(input bit is_write, input int offset, input int axi_lead,
                                         input int core_length, input int axi_length);
    logic [7:0] old_value;
    logic [7:0] value;
    int e0;
    int core_at;
    int axi_at;
    int axi_end;
    int core_end;
    set_issue_en(8'hff ^ 8'(1 << $urandom_range(PORTS - 1, 0)));
    old_value = issue_en_model;
    value  = 8'hff ^ 8'(1 << $urandom_range(PORTS - 1, 0));
    e0 = next_aclk_edge();
    start_transfer(is_write, value);
    core_at  = e0 + offset;
    axi_at   = core_at - axi_lead;
    axi_at   = axi_at + (axi_at & 1);
    axi_end  = axi_at + 2 * axi_length;
    core_end = core_at + core_length;
    fork
      begin
        step_to(core_at - 1);
        core_reset_assert();
        step_to(core_end - 1);
        core_reset_release();
      end
      begin
        step_to(axi_at - 1);
        u_axi.assert_reset();
        while (edge_now() < axi_end - 2)
          u_axi.after_edge();
        u_axi.release_reset();
      end
    join
    step_to(max_of(core_end, axi_end));
    wait_transfer();
    // An access in the first cycle after both resets
    check_issue_en(issue_en_model);
    judge_transfer(is_write, old_value, 1'b1, 1'b1);
    check_counts_now($urandom_range(PORTS - 1, 0));
    set_issue_en(8'hff);
  endtask

  // Core reset with one tile full
  task automatic case_full_tile_reset(input bit with_axi);
    int port;
    port = 3;
    traffic_defaults();
    traffic_on(100, 1'b1);
    steer = 1'b1;
    set_issue_en(~8'(1 << port));
    wait_credits(port, 0, 600);
    step(20);
    if (credit[port] != 0)
      fail($sformatf("reset with a full tile: port %0d holds %0d credits before the reset", port, credit[port]));
    if (with_axi) begin
      fork
        u_axi.hold_reset(3);
        core_reset(8);
      join
    end else begin
      core_reset(8);
    end
    check_issue_en(8'hff);
    step_to(credit_hold_end);
    for (int p = 0; p < PORTS; p++)
      if (credit[p] != ENTRIES)
        fail($sformatf("reset with a full tile: port %0d holds %0d credits after the reset, expected %0d", p, credit[p], ENTRIES));
    step(200);
    if (sb.dispatched[port] == 0)
      fail($sformatf("reset with a full tile: no op dispatched to port %0d after the reset", port));
    traffic_defaults();
  endtask

  task automatic test_reset_core();
    traffic_on(40, 1'b1);
    step(100);

    // Mid-traffic resets of several lengths
    for (int k = 0; k < 4; k++) begin
      core_reset(k == 0 ? 8 : $urandom_range(20, 8));
      check_issue_en(8'hff);
      step($urandom_range(80, 30));
    end

    // A core reset in each cycle of a read and a write
    for (int is_write = 0; is_write < 2; is_write++)
      for (int offset = -2; offset <= 6; offset++)
        core_reset_in_transfer(is_write, offset, 8);

    // One tile full
    case_full_tile_reset(1'b0);
    traffic_on(40, 1'b1);
    step(100);
  endtask

  task automatic test_reset_axi();
    logic [63:0] count;
    int accepted;
    traffic_on(50, 1'b1);
    step(50);

    // ISSUE_EN and the counts keep running through an AXI reset
    set_issue_en(8'hbf);
    u_axi.hold_reset(2);
    check_issue_en(8'hbf);
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] high_word;
      axi_read(8'(8'h14 + 8 * p), high_word, accepted, 2'b00);
      if (high_word !== 32'h0)
        fail($sformatf("COUNT_HI of port %0d after the AXI reset read 0x%08h", p, high_word));
    end
    read_count(2, count, accepted);
    check_count(2, count, accepted);
    set_issue_en(8'hff);

    // An AXI reset at each edge of a read and a write
    for (int is_write = 0; is_write < 2; is_write++)
      for (int offset = -2; offset <= 8; offset += 2)
        axi_reset_in_transfer(is_write, offset, 2);
    for (int k = 0; k < 4; k++)
      axi_reset_in_transfer(k[0], 2 * $urandom_range(3, 0), $urandom_range(6, 2));
    step(50);
  endtask

  task automatic test_reset_both();
    traffic_on(40, 1'b1);
    step(60);

    // Together, at each edge of a read and a write
    for (int is_write = 0; is_write < 2; is_write++)
      for (int offset = 0; offset <= 6; offset += 2)
        both_resets_in_transfer(is_write, offset, 0, 8, 2);

    // In either order, and released in either order
    for (int is_write = 0; is_write < 2; is_write++) begin
      both_resets_in_transfer(is_write, 1, 3, 8, 2);
      both_resets_in_transfer(is_write, 3, -4, 8, 2);
      both_resets_in_transfer(is_write, 2, 6, 8, 6);
      both_resets_in_transfer(is_write, 5, -2, 12, 2);
    end

    // Rename dispatching while the first credits come back
    hold_after_reset = 1'b0;
    for (int k = 0; k < 3; k++) begin
      both_resets_in_transfer(k[0], 2 * k, 0, 8, 2);
      step(40);
    end
    hold_after_reset = 1'b1;

    // One tile full, both resets
    case_full_tile_reset(1'b1);
    traffic_on(40, 1'b1);
    step(100);
  endtask

endmodule
