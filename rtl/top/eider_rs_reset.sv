// ------------------------------------------------------------------
// eider_rs_reset.sv   Core reset registers and AXI-side sequencer
// ------------------------------------------------------------------
// Copies of the core reset register. Each is a module instance of its
// own, so that synthesis, which merges equal registers inside one
// module, keeps them apart; each copy holds the same value as the core
// reset register in every cycle.
module eider_rs_reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

endmodule

module eider_rs_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              aclk,
  input  logic              rst_n,
  output logic              core_rst_n,
  output logic [COPIES-1:0] core_rst_copy_n,
  output logic              axi_hold,
  output logic              state_rst
);

  logic core_q;
  logic hold_q;
  logic state_q;

  // Core reset register
  always_ff @(posedge clk) begin
    core_q <= rst_n;
  end

  // Its copies, one for each group of loads that stand together (the
  // ready table's rows): a single register reached the 256 ready
  // registers through a buffer tree of about 1.15 ns at SS.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    eider_rs_reset_copy u_copy (
      .clk        (clk),
      .rst_n      (rst_n),
      .core_rst_n (core_rst_copy_n[c])
    );
  end

  // ----------------------------------------------------------------
  // AXI-side sequence
  // ----------------------------------------------------------------
  // Entry lowers the ready outputs first and resets the registers one
  // aclk cycle later. Release runs in the opposite order.
  always_ff @(posedge aclk) begin
    hold_q  <= ~core_q | state_q;
    state_q <= ~core_q & hold_q;
  end

  assign core_rst_n = core_q;
  assign axi_hold   = hold_q;
  assign state_rst  = state_q;

endmodule
