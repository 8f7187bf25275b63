// ------------------------------------------------------------------
// eider_rs_ready_table.sv   Ready bits and ALU broadcast list
// ------------------------------------------------------------------
module eider_rs_ready_table
  import eider_pkg::*;
#(
  parameter int BITS  = MASK_W / LOAD_PIPES,
  parameter int DESTS = SLOTS + NOTES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Copies of the core reset, one for each row of 16 ready bits
  input  logic [TAGS/16-1:0]            rst_row_n,

  // Grant broadcasts of the tiles
  input  logic [PORTS-1:0]              grant_valid,
  input  logic [PORTS*TAG_W-1:0]        grant_tag,
  input  logic [PORTS*MASK_W-1:0]       grant_mask,

  // Load wakeups that resolve in this cycle
  input  logic [LOAD_PIPES-1:0]         old_live,
  input  logic [LOAD_PIPES-1:0]         old_cancel,
  input  logic [LOAD_PIPES*TAG_W-1:0]   old_tag,

  // Cancel vector of this cycle and of the next, and the bit of the
  // wakeups that resolve next
  input  logic [MASK_W-1:0]             cancel,
  input  logic [MASK_W-1:0]             cancel_next,
  input  logic [BITS-1:0]               next_bit,

  // Destinations of the dispatch group
  input  logic [DESTS-1:0]              dest_valid,
  input  logic [DESTS*TAG_W-1:0]        dest_tag,

  // Ready bits
  output logic [TAGS-1:0]               ready,

  // ALU broadcasts of this cycle and the cycle before
  output logic [PORTS-1:0]              now_live,
  output logic [PORTS*TAG_W-1:0]        now_tag,
  output logic [PORTS*LOAD_PIPES-1:0]   now_depend,
  output logic [PORTS-1:0]              prev_live,
  output logic [PORTS*TAG_W-1:0]        prev_tag
);

  localparam int ROW  = 16;
  localparam int ROWS = TAGS / ROW;
  localparam int SETS = PORTS + LOAD_PIPES;

  logic [PORTS-1:0]        now_valid_q;
  logic [TAG_W-1:0]        now_tag_q     [PORTS];
  logic [MASK_W-1:0]       now_mask_q    [PORTS];
  logic [PORTS-1:0]        prev_valid_q;
  logic [TAG_W-1:0]        prev_tag_q    [PORTS];
  logic [LOAD_PIPES-1:0]   prev_depend_q [PORTS];
  logic [MASK_W-1:0]       cancel_q      [1];
  logic [MASK_W-1:0]       cancel_late_q;
  logic [TAGS-1:0]         ready_q;

  logic [LOAD_PIPES-1:0]   depend        [PORTS];
  logic [SETS-1:0]         set_valid;
  logic [TAG_W-1:0]        set_tag       [SETS];
  logic [ROWS-1:0]         set_row       [SETS];
  logic [ROW-1:0]          set_col       [SETS];
  logic [ROWS-1:0]         clear_row     [DESTS];
  logic [ROW-1:0]          clear_col     [DESTS];
  logic [TAGS-1:0]         set_bits;
  logic [TAGS-1:0]         clear_bits;

  // ----------------------------------------------------------------
  // Top tag registers and the cycle before
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_valid_q  <= '0;
      prev_valid_q <= '0;
    end else begin
      now_valid_q  <= grant_valid;
      prev_valid_q <= now_live;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      now_tag_q[k]     <= grant_tag[k*TAG_W +: TAG_W];
      now_mask_q[k]    <= grant_mask[k*MASK_W +: MASK_W];
      prev_tag_q[k]    <= now_tag_q[k];
      prev_depend_q[k] <= depend[k];
    end
  end

  // Cancels of this cycle and the two before. The union is registered
  // from the next cycle's cancel vector, this cycle's and the one
  // before, so that the broadcasts' cancel check starts at a register;
  // it equals the union of the three cycles' cancel vectors.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_q[0]   <= '0;
      cancel_late_q <= '0;
    end else begin
      cancel_q[0]   <= cancel;
      cancel_late_q <= cancel_next | cancel | cancel_q[0];
    end
  end

  // ----------------------------------------------------------------
  // Outcomes
  // ----------------------------------------------------------------
  // A grant comes at least three cycles after the wakeups it depends
  // on, and the tiles drop resolved bits, so a broadcast here can only
  // hold bits of the wakeups that resolve in this cycle, the two before
  // or the next. A cancel among the first three drops the broadcast.
  // The bit of the next wakeups, one per pipe, is all that is kept.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      now_live[k] = now_valid_q[k] & ~|(now_mask_q[k] & cancel_late_q);
      for (int p = 0; p < LOAD_PIPES; p++) begin
        depend[k][p] = now_live[k] & |(now_mask_q[k][p*BITS +: BITS] & next_bit);
      end
    end
  end

  // A broadcast of the cycle before resolves with the oldest wakeups
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      prev_live[k] = prev_valid_q[k] & ~|(prev_depend_q[k] & old_cancel);
    end
  end

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      now_tag[k*TAG_W +: TAG_W]              = now_tag_q[k];
      now_depend[k*LOAD_PIPES +: LOAD_PIPES] = depend[k];
      prev_tag[k*TAG_W +: TAG_W]             = prev_tag_q[k];
    end
  end

  // ----------------------------------------------------------------
  // Table writes
  // ----------------------------------------------------------------
  // A broadcast is written when it leaves the list resolved, so a
  // cancel never has to clear a register. Until then the lookup finds
  // it in the list.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      set_valid[k] = prev_live[k];
      set_tag[k]   = prev_tag_q[k];
    end
    for (int p = 0; p < LOAD_PIPES; p++) begin
      set_valid[PORTS+p] = old_live[p];
      set_tag[PORTS+p]   = old_tag[p*TAG_W +: TAG_W];
    end
  end

  // Row and column decode
  always_comb begin
    for (int w = 0; w < SETS; w++) begin
      set_row[w]                        = '0;
      set_col[w]                        = '0;
      set_row[w][set_tag[w][TAG_W-1:4]] = set_valid[w];
      set_col[w][set_tag[w][3:0]]       = 1'b1;
    end
    for (int d = 0; d < DESTS; d++) begin
      clear_row[d]                                 = '0;
      clear_col[d]                                 = '0;
      clear_row[d][dest_tag[d*TAG_W+4 +: TAG_W-4]] = dest_valid[d];
      clear_col[d][dest_tag[d*TAG_W +: 4]]         = 1'b1;
    end
  end

  for (genvar i = 0; i < TAGS; i++) begin : g_bit
    logic [SETS-1:0]  set_hit;
    logic [DESTS-1:0] clear_hit;

    always_comb begin
      for (int w = 0; w < SETS; w++) begin
        set_hit[w] = set_row[w][i/ROW] & set_col[w][i%ROW];
      end
      for (int d = 0; d < DESTS; d++) begin
        clear_hit[d] = clear_row[d][i/ROW] & clear_col[d][i%ROW];
      end
    end

    assign set_bits[i]   = |set_hit;
    assign clear_bits[i] = |clear_hit;
  end

  // ----------------------------------------------------------------
  // Ready bits
  // ----------------------------------------------------------------
  // A set wins over a clear of the same register. Each row takes its
  // own copy of the core reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (!rst_row_n[i/ROW]) begin
        ready_q[i] <= 1'b1;
      end else begin
        ready_q[i] <= set_bits[i] | (ready_q[i] & ~clear_bits[i]);
      end
    end
  end

  assign ready = ready_q;

endmodule
