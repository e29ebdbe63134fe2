// ============================================================================
// OR2x2_ASAP7_75t_R.sv: behavioral model of the kit OR gate
// ============================================================================

module OR2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A | B;

endmodule
