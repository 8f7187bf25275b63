// ------------------------------------------------------------------
// eider_lockup.sv   Scan lock-up latch of the kit
// ------------------------------------------------------------------
module eider_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while clk is low
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
