// ============================================================================
// pac_clock_mux.sv: static clock select on one kit cell
// ============================================================================

module pac_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = !select;

  AO22x2_ASAP7_75t_R u_mux_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
