// ------------------------------------------------------------------
// kit_cells.sv   Black-box declarations of the kit's cells in the top RTL,
// for the equivalence check only (ports as in the cell's Liberty view)
// ------------------------------------------------------------------
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);
endmodule
